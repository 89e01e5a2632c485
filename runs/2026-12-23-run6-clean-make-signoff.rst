Run 6: one make signoff from a clean checkout
=============================================

A clean clone of commit 2e79ef0 (RTL of fde062e), with ``build/`` linked to
an empty folder, ran ``make signoff NUM_THREADS=8`` once, from 09:55 to
12:28 UTC (2 h 33 min). Nothing was run by hand in between. The command
rebuilt every stage to GDS, ran ``signoff run signoff/mcs_top.toml -j 4
--record`` (which wrote ``runs/signoff.csv``) and then each own check. The
run differs from run 5 only by the chain fix of commit 1ccf6c4 and by its
thread count; the synthesis, scan, floorplan, placement and tree databases
came out equal to run 5's (same cell count, 6,760 hold buffers, tree WNS
-128.6 ps).

Stages
------

Times from the stage logs (``build/mcs_top/reports/time_*.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, scan, floorplan
     - 2.7 min
     - 97,736 cells, 46.0% of the core
   * - global and detailed placement
     - 16.9 min
     - WNS -388.4 ps (estimated parasitics, ideal clocks)
   * - scan chains
     - 22 s
     - 16 chains of 972 to 974 flops
   * - clock tree and repair
     - 12.1 min
     - 16 turn lockups and 1,311 by measured skew (worst link skew 98.8 ps
       at FF), 6,760 hold buffers (3.13% of cell area), WNS -128.6 ps
   * - global route
     - 14.4 min
     - overflow 181, WNS -561.1 ps on global-route parasitics
   * - detailed route, two passes
     - 47.8 min
     - 75,557 markers after the first pass, 18,850 after the second, no net
       left unrouted, peak 41.1 GB at eight threads
   * - fill, extraction, GDS
     - 4.0 min
     - 112,390 cells, 15,740 um2, WNS -653.5 ps (flow's own report, SS)

Sign-off
--------

``signoff`` verdict: ``SIGNOFF FAIL mcs_top (not signed off): 21 passed;
failed: crossings, faults; open: routing, ir, drc, lvs, slack, clocks,
electrical; not applicable: frozen, antenna, levels, record``.

Both failures are pending rows that no longer have anything under them:
``crossings`` passes its 13 other items, and the two MBIST fail
synchronizers no longer fail once the chain fix keeps their stages adjacent;
``faults`` has the stale row for ``chain_cut`` (the entry now shows its check
failing) and two entries that still do not show theirs:

.. code-block:: text

   FAIL  crossings    13 of 14 items passed, 224 s
           fail pending/synchroniser/g_bank*.u_bank.mbist_fail: nothing fails under the pending row ...: remove the row
   FAIL  faults       8 of 11 items passed, 298 s
           fail chain_turn_bypassed: the command exited with 1 and did not print 'FAIL  chains_lockups'
           fail clock_detour: the command exited with 0 and did not print 'FAIL  skew_clk_func_SS'
           fail pending/chain_cut: nothing fails under the pending row mcs_top:faults:chain_cut: remove the row

Open items, with sign-off's worst figure:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -653 ps in func at SS, ``u_enqueue.read_pointer[3]`` to
       ``g_bank[6].u_bank.write_desc_q[38]``, 2,119 of 33,188 endpoints;
       hold -92 ps at FF on a scan link, 921 endpoints; ``enq_ready[2]``
       output -185 ps at SS from the reset synchronizer
   * - clocks
     - port-register skew 84 ps at SS against 56 ps (321 of 1,098); clock-pin
       slew 360 ps at TT against 60 ps, worst at ``scan_lockup_branch_1145/CLK``
       (198 of 16,902 pins)
   * - electrical
     - 3,270 pins over the slew limit at SS (worst 1.19 ns on enqueue nets),
       7 over the capacitance limit
   * - ir
     - 4.65% on VDD and 4.13% on VSS at macro 4, against 2.4%
   * - routing
     - 18,850 router markers (M2 end-of-line keep-out 6,720 the most)
   * - drc
     - M4 spacing and bend markers and a few via spacings around the match
       unit
   * - lvs
     - 995 shorts, from the unfinished route

Own checks (``make signoff``'s last line: ``signoff: 6 passed, 1 failed
(signoff-run), 19 open``):

.. code-block:: text

   signoff: scan-shift passed
   signoff: check-xprop passed
   signoff: check-floorplan-final passed       (9 of 9)
   PASS  chains_lockups   a lockup latch at the east turn of each of 16 chains, 1327 latches in all
   PASS  slvt_share       25573 of 112390 standard-cell instances are SLVT (22.8%, limit 35%)
   PASS  hold_buffer_area 6760 buffers named hold<N>, 492.8 of 15740.2 um2 (3.13%, limit 8%)
   OPEN  skew_clk_func_SS           238.5 ps over registers and 16 macro clock pins (limit 95 ps)
   OPEN  insertion_clk_func_SS      831.7 ps to the latest sink (limit 600 ps)
   OPEN  skew_clk_func_FF           189.0 ps over registers and 16 macro clock pins (limit 95 ps)
   PASS  insertion_clk_func_FF      578.8 ps to the latest sink (limit 600 ps)

The other modes give the same clk figures within 10 ps; tck passes in every
mode and corner.

Diagnosis
---------

Read from run 5's final database, whose placement and tree equal this run's:

* The tree's skew is not set by the clock gates as such. At the tree stage,
  with estimated wires, gated and free registers arrive between 515 and
  650 ps at SS in every 50 um column. After routing, single nets spread it:
  one leaf buffer drives four clock gates 195 um apart through 68 fF and
  takes 213 ps. Each of the 176 clock gates drives 56 to 74 registers over
  up to 60 x 20 um, so its subtree is two or three levels deep and wide.
* Lockups stand at the capturing flop but take the launching flop's clock
  leaf, which stretches that leaf: the worst clock-pin slew is on a lockup.
* The worst slew nets are driven across 150 um by a repair buffer whose
  route grew to 78 fF; the route of the match unit's neighbourhood detours.
* The global route fills M2, the pin-access layer, to 65%; M2 holds more
  than half of the router's markers, and M5 and M7 stay at 26% and 5%.
* Macros 3 and 4 lie in the middle half, where only every fourth M6 strap
  pair stays, and macro 4 has the worst drop.

These lead the next run: clock gates cloned by groups of 16 registers,
lockups at the launching flop, repair margins at placement, and the global
route's M2 share held back.
