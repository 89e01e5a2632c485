Global route of the placed design
=================================

Run ``build/mcs_top`` (flow settings as committed, with an uncommitted
placement density of 0.55 and one timing-driven pass, not in main),
``make groute`` limited to 15 congestion iterations, 1,267 s. The router
left 98,936 overflow, nearly all in the central columns, and WNS in ``func``
at SS fell to -792.5 ps from congestion detours. East-west use at the macro
columns (``5_1_grt_columns.txt``):

.. code-block:: text

   macro    band    layer      nets   tracks    use
   3        below   M4         1110     1010   110%
   3        macros  M6          466      525    89%
   4        below   M4         1012     1010   100%
   4        macros  M6          447      525    85%

With the committed density (run3 settings) the same step gave 261,177
overflow, WNS -1,244 ps and 126% and 132% on M6 over macros 3 and 4, in
8,145 s. The centre does not route: the match unit grew to about 3,100 um2
and pulls the banks' logic and wires to it. The outline, the utilization or
the match unit's structure needs another look before detailed routing.
