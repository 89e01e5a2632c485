Part B of the free-mask loop at the first synthesis
===================================================

The first flow runs synthesized the RTL with one find-first arbiter per
output (before commit d21b5d3) and placed it. Placement in ``func`` at SS
reported:

.. code-block:: text

   cells                  101420
   cell area              13799.5 um2
   central quarter        55.3% (4339.1 um2 of cells in 7841.9 um2)
   setup WNS at SS        -557.6 ps
   setup TNS at SS        -313772.1 ps

To see the logic alone, OpenSTA timed the synthesized netlist with ideal
clocks and ``constraints/func.sdc`` at SS. The worst path ran from a class
register through one arbiter, the accept and the taken outputs into the free
mask:

.. code-block:: text

   Startpoint: u_match.class_q[19]$_DFF_P_
   Endpoint: u_match.free_mask[12]$_SDFFE_PP0P_
      5    3.3   47.5   70.4   70.4 v u_match.class_q[19]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
    193  116.7 1648.3  803.8  874.3 ^ u_match._21456_/Y (INVx1_ASAP7_75t_R)
      1    0.5   60.8  250.2 1124.4 ^ u_match.g_output[7].u_arbiter._1122_/Y (AND3x1_ASAP7_75t_R)
      ...
      3    1.4    9.4   23.6 1560.5 v u_match.g_output[7].u_arbiter._1578_/Y (BUFx4f_ASAP7_75t_L)
      ...
      1    0.5   28.8    9.9 1922.5 ^ u_match._25765_/Y (AOI21x1_ASAP7_75t_SL)
                             -864.0   slack (VIOLATED)
   wns max -863.96
   tns max -77590.44

The unbuffered fanout of 193 is left for placement to repair, but the logic
behind it is the real problem: about 440 ps in the arbiter (level presence,
contender select, find-first), 180 ps in the accept AND over 32 grants and
180 ps in the taken OR and the free-mask update, about 800 ps of logic
against the 700 ps that the plan gives part B.

Every output uses the same order of inputs, so the accept of input i is
"no input ahead of i shares one of its outputs". Commit d21b5d3 registers the
order as a 496-bit precedence matrix and forms the accepts from the pairwise
overlap of the requests (Plan, Arbitration). The ports see no difference,
and all twelve testbench runs still match the reference model. The same
commit moved the enqueue occupancy count behind registers, because
``enq_input`` into the occupancy counters then became the worst path.

.. list-table:: Synthesized netlist, ideal clocks, ``func`` at SS
   :header-rows: 1

   * - RTL
     - Worst clk path
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Area with scan (um2)
   * - per-output arbiters
     - class register to free mask
     - -864.0
     - -77,590
     - 95,873
     - 13,241
   * - precedence matrix (d21b5d3, before the enqueue change)
     - ``enq_input`` to occupancy
     - +7.8
     - 0
     - 94,128
     - 13,752

Not checked here: placed timing of the new RTL, which is in the run table.
