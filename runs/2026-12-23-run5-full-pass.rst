Run 5: first full pass to GDS and sign-off
==========================================

Run ``build/mcs_top``, RTL of commit fde062e, stage scripts as committed at
fc86c88 with two changes that followed during the run: detailed routing
bounded to two passes and global route without repair (both in 1ccf6c4).
The chain fix of 1ccf6c4 was made after the run and is not in its
database. Threads: 12 for global route, 13 for detailed route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, scan, floorplan
     - 3.4 min
     - 97,736 cells, 13,926 um2 with scan flops, 46.0% of the core
   * - global and detailed placement
     - 20 min
     - WNS -388.4 ps (estimated parasitics, ideal clocks)
   * - scan chains
     - 23 s
     - 16 chains of 972 and 973 flops, 87 TAP flops through scan muxes
   * - clock tree and repair
     - about 25 min
     - 1,311 lockups by measured skew, 6,760 hold buffers (3.13% of cell area), WNS -128.6 ps, TNS -4,495 ps
   * - global route
     - 16 min
     - 148 overflow, WNS -387.3 ps on global-route parasitics
   * - detailed route, two passes
     - 34 min
     - 76,367 markers after the first pass, 18,750 after the second, no net left unrouted, 43 GB
   * - fill, extraction, GDS
     - 4 min
     - 112,390 cells, 15,740 um2

Three attempts before this one failed and were stopped:

* The tree stage's unbounded setup repair ran for 45 minutes over 2,929
  moves while its worst endpoint, ``u_tap.status_fail[6]`` in test mode,
  stayed at -132 ps. Its session then stopped with ``STA-0341 incomplete
  command at end of file``, because the script had been edited while the
  session was still reading it. A bounded repair ran in a second folder
  and its database was taken.
* Global route of the tree database dropped the tree's non-default rules
  one clock net at a time (``GRT-0273``) and began 15 more congestion
  iterations after each. The rules are now removed before global route.
* ``repair_design`` on global-route parasitics made no progress on 113,207
  nets in 16 minutes, and after it ``repair_antennas`` left no global route
  for the stage's reports (``EST-0005``). Both are left out.

Sign-off
--------

One whole run, started by ``make signoff`` (``signoff run
signoff/mcs_top.toml -j 4 --record``), on the final database of this run.
The project's own checks were run as their make targets on the same
database while sign-off worked, and ``make signoff`` was stopped after its
sign-off step. Lines from sign-off's output:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 46 s
   FAIL  crossings    12 of 13 items passed, 144 s
   FAIL  lvs          6 of 7 items passed, 430 s
           fail shorts: 1077 shorts: VDD to VSS to clknet_3_6__leaf_g_bank[3]...
   PASS  power        4 of 4 items passed, 777 s
   FAIL  ir           0 of 2 items passed, 941 s
           fail drop/VDD: 4.6524 % (at most 2.4), 32.6 mV at g_bank[4].u_bank.u_sram.u_macro (300.532, 67.584)
   FAIL  electrical   1 of 25 items passed, 1126 s
           fail slew/func/SS: 3210 pins over; worst u_enqueue._14586_/A1 1.204 ns (at most 0.32)
   FAIL  slack        67 of 90 items passed, 1129 s
           fail setup/func/SS: -0.46605 ns (at least 0), u_enqueue.read_pointer[3]$_SDFF_PP0_/QN to
             g_bank[7].u_bank.write_desc_q[38]$_DFF_P_/D; 2179 of 33188 endpoints miss, by 287 ns in all
           fail hold/func/FF: -0.17305 ns (at least 0), ... to ...g_move[0].desc[48]$_DFF_P_/SI;
             1179 of 33171 endpoints miss, by 59.84 ns in all
   PASS  equiv        6 of 6 items passed, 1330 s
   PASS  rtl          6 of 6 items passed, 1912 s
   PASS  gatesim      24 of 24 items passed, 2064 s
   FAIL  clocks       13 of 26 items passed, 2343 s
           fail port_skew/func/SS/clk: 0.16348 ns (at most 0.05555), ...; 282 of 1098 port registers over
           fail slew/func/TT: 255.82 ps (at most 60), u_enqueue.g_input[15].occupancy[0]$_SDFF_PP0_/CLK
   FAIL  routing      4 of 34 items passed, 2427 s
   FAIL  drc          3 of 14 items passed, 2466 s
   PASS  mutants      2 of 2 items passed, 2516 s

Passed as well: lock, rebuilt, size, placement, grid, design, coverage,
macros, bench, parasitics, corners, constrained, exceptions, sdc, goals.
N/A: frozen (nothing frozen yet), antenna (the kit has no antenna rules),
levels (no hardened block). The verdict:

.. code-block:: text

   FAIL  faults       7 of 10 items passed, 131 s
   SIGNOFF FAIL mcs_top (not signed off): 21 passed; failed: crossings, routing, ir, drc, lvs,
     slack, clocks, electrical, faults; not applicable: frozen, antenna, levels, record

Three faults failed: the chain-cut copy lacked the final netlist, the
turn-lockup fault was masked by a skew lockup near the east end, and the
clock-detour fault cannot show while the clean design already fails its
skew limit. The run wrote ``runs/signoff.csv`` (18 figures: die 37,399
um2, core 35,175 um2, cells 15,740 um2, power 42.5 mW on the full-load
workload).

The project's own checks (``make check-floorplan-final check-chains check-cells
scan-shift check-xprop check-clocks``): floorplan (9 of 9), chains
(6 of 6), SLVT share 22.8% and hold-buffer area 3.13% (both pass), the
scan shift of all 16 chains over 1,954 cycles (pass), the four-state reset
run (pass), and skew and insertion per mode and corner (fail: clk skew 287 ps and insertion 872 ps at SS against 95 and 600 ps; tck passes).

Causes and next steps
---------------------

* Setup. The worst paths run from the enqueue lane read pointers to bank
  7's write registers and to ``enq_full``, across about 200 um. No repair
  ran after the clock tree, and 3,210 pins at SS are over the slew limit
  on those long nets. Repair on the routed database, as an ECO stage, is
  the next step.
* Hold. The misses are on scan links (``SI`` pins) between clock-gate
  branches, where the tree's skew reaches about 200 ps at SS. Hold repair
  ran once, after the tree, with placement parasitics.
* Routing and LVS. The route was stopped after two passes with 18,750
  markers, and its shorts are the LVS shorts.
* IR drop. The worst drop is at macro 4, whose supply comes through the
  macro grid's M5 straps only.
* Crossings. Two MBIST fail synchronizers had a scan lockup on the output
  of their first stage. The stitching now keeps each second stage right
  after its first stage, with no lockup on that link (not yet in a run).
