Placement of the precedence-matrix RTL: scan enable and readback pop
====================================================================

Run ``build/run2``, RTL of commit d21b5d3, flow SDC ``constraints/flow.sdc``.
After repair_design and detailed placement the flow reported:

.. code-block:: text

   cells                  93265
   buffers                7644
   cell area              13552.7 um2
   SLVT share             23.1%
   central quarter        50.8% (4152.7 um2 of cells in 8172.2 um2)
   setup WNS at SS        -79.9 ps
   setup TNS at SS        -73340.4 ps

The free-mask loop no longer appeared among the failing paths. Grouping the
failing paths of the global placement database by start and end register
(``flow/reports.tcl``) showed where the slack went:

.. code-block:: text

    slack ps  paths  depth  from -> to
    -81.6      1259      7  scan_en -> g_bank.u_bank.g_queue.u_window.g_move.desc
    -76.8        21      6  scan_en -> u_output.rel_ptr
    -69.2        97      6  scan_en -> u_match.ahead_q
    -51.7       243      7  scan_en -> u_match.request_q

The flow SDC leaves ``scan_en`` free, so that hold repair sees the shift
paths, and gave it the scan budget of 40% of the func period. Its 15,000
scan-enable pins cannot be reached in 444 ps, and these are not functional
paths: the pin is held by case analysis in ``func`` and ``capture`` and
changes only in shift at 100 MHz. The flow SDC now bounds paths from
``scan_en`` at 6 ns (the shift period less its 4 ns input delay).

With that change the same database read:

.. code-block:: text

   wns max -21.73
   tns max -353.63
    slack ps  paths  depth  from -> to
    -21.7         1     17  g_bank.u_bank.g_queue.u_window.release_valid -> u_enqueue.ready_q
    -18.4        29     16  g_bank.u_bank.g_queue.u_window.release_valid -> u_config.queue_entry
    -14.7         1     17  g_bank.u_bank.g_queue.u_window.release_valid -> u_enqueue.reads

The readback pop was formed in the output unit from the release bus, so a
release copy at the end of the die reached the readback queue and the lane-0
read count through the bus OR in one cycle. The configuration unit already
registers which lane-0 inputs were released, which is exactly what the bus
will carry, so it now decides the pop from those flops (commit after
d21b5d3). The testbench runs are unchanged and pass.

.. list-table:: ``func`` at SS, estimated parasitics
   :header-rows: 1

   * - Database
     - SDC and RTL
     - WNS (ps)
     - TNS (ps)
   * - run2 placed
     - scan_en at 40% of 1,111 ps
     - -79.9
     - -73,340
   * - run2 global placement
     - scan_en bounded at 6 ns
     - -21.7
     - -354
   * - run3
     - both fixes
     - see the run table
     -

The run2 detailed-placement database was lost: the placement reports
stopped on a ``tee`` that joined several commands into one, and make deleted
the stage output. The reports now use one ``tee`` a command.
