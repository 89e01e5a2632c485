Run 7: clock-gate clones, lockups by the launching flop, M2 held back
=====================================================================

RTL of fde062e. Stage scripts of commit 2427ba4 (the Makefile's global-route
stamp of 5629786). Synthesis, scan, floorplan and global placement were
copied with their stamps from run 6, whose inputs to those stages are the
same; every later stage ran in this run's folder, which then became
``build/mcs_top`` and was signed off by ``make signoff NUM_THREADS=12``.
Threads: 6 for placement and the tree, 4 for global route, 12 for detailed
route.

Changes against run 6, each from run 6's diagnosis:

* each of the 176 clock gates cloned once for every group of about 16
  registers (553 clones, ICGx2), each clone placed among its group;
* a skew lockup placed by its launching flop, whose clock leaf it takes;
* ``repair_design`` at placement with 20% slew and capacitance margins;
* global route holding back 45% of M2, 25% of M3 and 15% of M4 to M7.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - detailed placement
     - 80 s
     - 102,627 cells, 14,317.8 um2, WNS -261.5 ps (run 6: -388.4)
   * - clock tree and repair
     - 19.0 min
     - 553 clock-gate clones; 16 turn lockups and 1,811 by measured skew
       (worst link skew 90.3 ps at FF); 6,437 hold buffers (2.88%); WNS
       -145.1 ps
   * - global route
     - 14.4 min
     - overflow 171 (run 6: 181), WNS -431.8 ps (run 6: -561.1)
   * - detailed route, two passes
     - 32.1 min
     - 65,791 markers after the first pass (run 6: 75,557), 15,730 after the
       second (run 6: 18,850), no net unrouted, peak 42.7 GB
   * - fill, extraction, GDS
     - 4.1 min
     - 114,250 cells, 16,295.5 um2, WNS -504.9 ps (flow's report, SS)

At the tree stage, with estimated wires, gated and free registers arrive
between 555 and 663 ps at SS (run 6's placement: 515 to 650 ps).

A trial, run 7b, also kept every M6 strap over macros 3 and 4 for the IR
drop. Its global route overflowed by 816 (M4 340, M6 384) against this
run's 171, so the change was dropped before detailed routing and IR was not
measured on it.

Sign-off
--------

``SIGNOFF FAIL mcs_top (not signed off): 22 passed; failed: faults; open:
routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen,
antenna, levels, record``. ``runs/signoff.csv`` holds this run's figures.

``faults`` and the own ``scan-shift`` step failed for one cause: the scan
shift simulation had a model for ICGx1 only, and the clones are ICGx2
(``%Error-MODMISSING ... 'ICGx2_ASAP7_75t_R'``). With a model for ICGx2
added, both were run again on the same database:

.. code-block:: text

   scan_shift: PASS, 16 chains shifted over 1956 cycles
   PASS  faults       10 of 10 items passed, 249 s      (signoff run --only faults)

Both reworked fault entries show their check failing: the turn-lockup
fault bypasses every latch at chain 3's east turn, and the clock detour
fails insertion at FF.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 7
     - Run 6
   * - setup, func at SS
     - -505 ps, 2,048 endpoints
     - -653 ps, 2,119 endpoints
   * - hold, func at FF
     - -87 ps, 823 endpoints
     - -92 ps, 921 endpoints
   * - port-register skew, SS
     - 105 ps, 73 of 1,098 over 56 ps
     - 84 ps, 321 of 1,098
   * - clock-pin slew, TT
     - 249 ps, 77 of 17,402 pins over 60 ps
     - 360 ps, 198 of 16,902 pins
   * - slew, SS
     - 2,311 pins, worst 0.93 ns
     - 3,270 pins, worst 1.19 ns
   * - IR drop, VDD
     - 4.68%
     - 4.65%
   * - router markers
     - 15,730
     - 18,850
   * - LVS shorts
     - 817
     - 995
   * - power, full load
     - 45.5 mW
     - 42.5 mW
   * - own clk skew / insertion, SS
     - 230 ps / 843 ps
     - 239 to 249 ps / 832 ps
   * - own clk skew / insertion, FF
     - 191 ps / 562 ps
     - 189 ps / 579 ps

Own checks: floorplan 9 of 9, chains 6 of 6 (1,827 lockups), SLVT 22.3%,
hold buffers 2.88%, four-state reset run passes.

Reading
-------

Fewer registers miss, and by less, but no bar is met that was missed. The
clones shortened the gated branches, yet the clk spread after routing is
still 230 ps at SS, so it is set by the routed clock nets and not by the
gate subtrees alone. The next runs need repair on the routed database, a
route that runs to the router's own limit, and the clock nets routed ahead
of the signals.
