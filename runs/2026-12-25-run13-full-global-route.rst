Run 13: ECO with a full global route after repair
==================================================

RTL of commit 871f7fa. Run 13 starts, as run 12 did, from run 10's
two-pass detailed route (``5_2_route.odb``, copied with the earlier stages
into a folder of its own) and runs the ECO stage, the final stage and the
GDS. Every session was run by hand with the stage's environment
(``RESULTS``, ``ECO_STEP``, 12 threads), from a copy of the committed flow
folder, so that edits in the working tree could not reach a running
session.

Why run 12's route lost the repair
----------------------------------

Run 12's repair reached -20.2 ps at SS on the extraction of the first route,
with placement estimates for the nets it changed, and its route gave
-318.3 ps. Its record put the loss on the clock nets, which the ECO route
routes again, from a clock trace that compared the tree stage's placement
estimate with the final extraction. Comparing the routed wires themselves
(``scripts/net_wires.tcl`` on run 10's ``5_2_route.odb`` and run 12's
``6_final.odb``, then ``scripts/compare_wires.py``) does not bear that out:

.. code-block:: text

   clock nets: 3585 in both, 1041 of them routed the same
   run 10 um by layer: M2 3264.3, M3 7143.1, M4 5323.0, M5 3660.6, M6 16904.3, M7 9938.6; vias 104524
   run 12 um by layer: M2 3586.7, M3 7574.7, M4 5269.1, M5 3508.0, M6 16494.9, M7 9495.7; vias 102520
   largest growth of a clock net: 3.3 um (clknet_leaf_172_clk_regs, 33.6 to 36.9 um)

   signal nets: 112611 in run 10, 116514 in run 12, 40612 of the common ones routed the same
   net                                     run 10 um   run 12 um
   net8016                                     137.2       338.2
   net7536                                     140.1       311.3
   net7208                                     194.8       362.3
   net7300                                     172.1       338.8
   net7419                                     150.1       309.9

The clock nets were routed again much as before, and the root net ``clk``
identically; the clock spread that the trace found is the step from the
estimate to the routed extraction, which run 10's first route already had.
The nets that the repair changed or added were routed far longer than
before. On the worst path of run 12 (``g_bank[4].u_bank.phase[2]`` to
``u_output.rel_ptr[0]``, -318.3 ps) the slew repair's buffer ``wire24098``
(``BUFx16f`` at x = 260.8 um) drives ``u_output._6213_`` at x = 126.4 um.
Its guides from the incremental global route are 479 pieces that climb from
M2 to M7 and back and swing 18 um north; the net was routed at 345 um with
276 vias, and gives 262 ps of wire delay and 786 ps of slew at the load,
after which the ``OR4x2`` takes 225 ps. The net that it replaced had been
routed at 175 um. The incremental global route fits the changed nets into
what the guides of all other nets leave, so in the crowded middle band it
sends them round.

On run 12's repaired database a session that estimated every net from its
global route gave -578.0 ps at SS (TNS -125,502 ps), against -9.3 ps with
placement estimates and -318.3 ps after the route. That session read the
guides from the database, and the estimate warned of routes missing to
some pins (EST-0026), so the figure is a rough one.

ECO repair
----------

The repair session of commit ce85a42 repeated run 12's repair exactly (the
same counts, the same figures after repair), then routed the 11,854
changed and new nets in a full global route with the route stage's options
and layer adjustments, leaving the other nets' wires in place:

.. code-block:: text

   repair                      added  resized  removed
   slew and capacitance          129        2        0
   setup                           3     1835        0
   hold                         3731        0        0
   nets to route           7991 changed, 3863 new

   corner figure                         before   after repair
   slow   setup WNS (ps)                 -341.2          -20.2
   slow   setup TNS (ps)               -138,264         -125.1
   slow   setup failing endpoints          1400             16
   fast   hold WNS (ps)                   -74.9            0.0

   global route of the changed nets: 485 s, 11,854 nets routed, overflow 536
   (M2 189, M4 190, M6 156)
   on the guides, every net estimated: setup -280.9 ps at SS, TNS -14,962 ps,
   208 endpoints; hold -17.7 ps at FF (185 endpoints)

The global router leaves a net that has wires as it is and counts its wires
as used, so only the changed nets were routed, into what the others left.
Commit 59bae98 takes every signal and clock wire off before the full global
route. To save the repair's 40 minutes, that step was run by hand on the
database saved above (``r13_regrid.tcl``, not committed: the committed
session's steps from the wire removal on, with the timer given the
placement estimate and the extraction read before repair for the route's
critical-net order):

.. code-block:: text

   all wires removed                 2 s
   global route                   1504 s   120,059 nets routed, overflow 31 (M2 11, M4 17, M6 3)
                                           usage M2 62%, M3 49%, M4 59%, M5 25%, M6 59%, M7 8%
                                           (run 10's route stage: overflow 8)

   corner figure (every net estimated     repair's      changed nets      every net
   from its global route)                 view          routed alone      routed again
   slow   setup WNS (ps)                     -20.2            -280.9           -90.0
   slow   setup TNS (ps)                    -125.1           -14,962          -1,021
   slow   setup failing endpoints               16               208              61
   slow   pins over slew limit                 129               340             127
   fast   hold WNS (ps)                        0.0             -17.7           -21.8
   fast   hold failing endpoints                 0               185              22

With every net routed again the guides give -90.0 ps at SS, where the
changed nets routed alone gave -280.9 ps, and the overflow falls from 536
to 31. The estimate from guides read 260 ps more pessimistic than the
extraction on run 12, so the route was started.

Shift-mode hold
---------------

The shift session of commit 59bae98 on the new guides gave the same
figures as in run 12 (-36.1 ps before, +5.2 ps after, 40 new cells); it had
no wires left to remove. 4.6 minutes.

ECO route
---------

The route session removed the wires left (none) and routed every net from
the new guides at 12 threads, bounded at ten passes as in run 12. It took
119.5 minutes and peaked at 45.3 GB:

.. code-block:: text

   pass 0: 66,897 markers (26.8 min)      pass 5: 53 (1.1 min)
   pass 1: 20,157 (33.2 min)              pass 6: 11 (1.7 min)
   pass 2: 17,938 (27.6 min)              pass 7: 11 (0.8 min)
   pass 3:  1,099 (15.2 min)              pass 8:  1 (3.3 min)
   pass 4:    181 (3.1 min)               pass 9:  1 (0.2 min); 0 unrouted nets

   violation type: Metal Spacing
     srcs: net:net13111 net:VDD
     bbox = (251.0000, 39.1620) - (251.1040, 39.1680) on Layer M4

Run 12 left 104 markers in one spot of the match fence after the same
ten passes; the spot is clean here. The one marker left is an M4 spacing
to a VDD strap.

Timing on the kit's extraction of the new route:

.. code-block:: text

   corner figure                       before  after repair  global route  after route  (run 12 after route)
   slow   setup WNS (ps)               -341.2         -20.2         -90.0       -182.5       -318.3
   slow   setup TNS (ps)             -138,264        -125.1        -1,021      -14,712      -71,279
   slow   setup failing endpoints        1400            16            61          470         1019
   slow   pins over slew limit            646           129           127          404          431
   slow   worst slew (ps)               882.6         882.6         799.0        835.6        897.9
   slow   pins over capacitance limit       1             0             1            2            0
   fast   hold WNS (ps)                 -74.9           0.0         -21.8        -36.2        -59.9
   fast   hold failing endpoints          705             0            22           47          457

The new global route took the worst setup after the route from -318.3 to
-182.5 ps, TNS by a factor of five, and the flow's hold at FF from -59.9 ps
on 457 endpoints to -36.2 ps on 47. The estimate from guides read -90.0 ps
and the route 92 ps worse; on run 12 the same kind of estimate had read
260 ps more pessimistic than its route, so the estimate from guides is no
reliable forecast in either direction. The nets that run 12 sent round
came back near their first length (``scripts/compare_wires.py`` against
run 10's route): ``net24097``, the worst path's net of run 12, from 345 to
155 um, ``net8016`` from 338 to 136 um. Some nets still grew against run
10's route (``net19217`` from 14 to 154 um, ``net16283`` from 117 to 247
um); 30,941 of the 112,611 common signal nets were routed the same.

Final stage and GDS
-------------------

The final stage took 7.5 minutes at 12 threads and the GDS 29 s.

.. code-block:: text

   cells                  120100
   flops                  15831
   buffers                25842
   cell area              16970.8 um2
   SLVT share             21.6%
   utilization            51.5% of the free core
   setup WNS at SS        -182.5 ps   (flow's report, per-corner SPEF)
   setup TNS at SS        -14711.9 ps

   slack ps  paths  depth  from -> to
     -182.5     16     20  u_enqueue.arrival_input_q -> u_enqueue.enq_full
     -156.9    259     19  u_match.free_mask -> u_match.g_slice.u_slice.request_q
     -127.6     28     17  u_enqueue.arrival_input_q -> u_enqueue.g_input.occupancy
     -124.5     23     18  u_enqueue.read_pointer_q -> g_bank.u_bank.write_desc_q
     -118.8      5     11  enq_valid -> u_enqueue.g_lane.g_entry.u_gate.u_icg_clone4
     -101.2      5     10  enq_valid -> u_enqueue.g_lane.g_entry.u_gate.u_icg_clone1
      -90.1     32     25  u_match.g_slice.u_slice.request_q -> u_match.free_mask
      -69.8      7     15  g_bank.u_bank.g_queue.u_window.release_valid -> u_output.rel_fanout
      -29.1      1     14  g_bank.u_bank.phase -> u_output.rel_ptr

Run 12's worst class, the banks' phase to the release registers, is at
-29.1 ps. The classes that remain are the enqueue's occupancy count and
``enq_full``, part A of the match iteration, the lane-head choice into the
banks' write registers and the enqueue's input gating; the cell count and
area equal run 12's, since the netlist is the same.

Clock arrivals
--------------

``scripts/clock_arrivals.tcl`` on run 13's final database (SS extraction,
``func``, derates off) puts the ``clk`` arrivals at 601.3 to 745.3 ps, a
spread of 143.9 ps, where run 12's final database gave 595.6 to 800.8 ps
(205.2 ps). The root net from the port buffer to ``clkbuf_0_clk`` takes
the same time as in run 12 (the buffer's output at 257.2 ps against
260.3). The enqueue's latest register, which was the latest sink of run 12
at 800.8 ps below its clock gate clone at the north edge, is at 724.1 ps;
the latest sinks are now bank 4's write registers at 744.8 ps. The clock
nets were given new guides by the new global route; over all of them the
length by layer moved by less than 10% against run 12, while single leaf
nets changed by up to 82 um (``clknet_leaf_15_clk_regs``, 64.5 to 146.0
um). Which of these changes shortened the enqueue's gated leaves was not
traced.

Checks of the final database
----------------------------

Run 13 was not given a whole sign-off run, for time. On its final
database (``build/mcs_top`` pointing at run 13's folder) ``signoff run``
ran with ``--only`` in two runs beside each other, each with its own
``--out``: the checks that the ECO changes at 8 jobs, and power, ir, sdc,
constrained, exceptions, goals, size, grid, macros and gatesim at 3 jobs.
The own checks ran by hand beside them with ``make -o`` as in run 12, then
``make views`` and ``make check-abstract`` at 3 threads. The final netlist
``6_final.v`` is byte for byte run 12's (``cmp``), so the netlist against
the RTL and the planted faults were not run again; they passed on run 12's.

.. code-block:: text

   PASS  structure, placement, equiv, crossings, parasitics, corners
   PASS  size, grid, macros; power (4 of 4); gatesim 24 of 24
   PASS  ir           VDD 1.79% (12.5 mV), VSS 1.42% (9.9 mV) at full load
   PASS  sdc 39 of 39, constrained 33 of 33, exceptions 3 of 3 (6,301 s); power 46.9 mW
   ERROR goals        judged nothing: its figures (bench slot cycles, period, die area) come
                      from checks that ran in the other run; run 10's whole run passed it
   FAIL  lvs          7 of 8: no short; the only failing item is the pending row
                      mcs_top:lvs:shorts, under which nothing fails any more (row removed)
   FAIL  drc          3 of 4: no marker in the 80 of 396 windows the deck ran on; the only
                      failing item is the pending row mcs_top:drc (row removed)
   OPEN  electrical   slew: 404 pins over at SS (worst the reset pin of
                      u_enqueue.g_lane_reset[3].u_reset_sync.stages[0], 0.836 ns), 129 at TT,
                      115 at FF; capacitance: 2 pins, worst 32.36 fF against 23.04
   OPEN  slack        setup -182.5 ps at SS in func, mbist and capture (455 of 34,713
                      endpoints, u_enqueue.arrival_input_q[15] to u_enqueue.enq_full[23]);
                      met at TT and FF; hold at FF -36.2 ps in func (44 endpoints,
                      g_bank[3].u_bank.head[12] to its SRAM's raddr_in[2]), shift and capture
                      (47), -18.0 ps in mbist (21); hold at TT -15.0 ps on 3 endpoints
   OPEN  clocks       port-register skew 72.0 ps at SS (21 of 1,099 over 55.6 ps; the earliest
                      u_enqueue.enq_full[30] at 592.1 ps, mean 664.0), 65.4 ps at TT, 60.6 ps at FF;
                      clock-pin slew 102.4 ps at TT on 13 pins (4,243 s)
   OPEN  routing      5 of 6 items pass; the one violation is the router's marker, M4 spacing
                      between VDD and net13111 at (251.05, 39.17) um (5,094 s)

   check_chains: PASS (6 passed)      988 to 989 flops a chain, 1,800 lockup latches
   check_cells: PASS (2 passed)       SLVT 21.6%, hold buffers 4.17% of cell area (9,704)
   check_floorplan: PASS (9 passed)   on 6_final.odb
   scan_shift: PASS, 16 chains shifted over 1986 cycles (zero-delay simulation of 6_final.v)
   check_clocks: skew of clk 171.5 ps at SS and 138.6 ps at FF, insertion 784.4 and 506.4 ps
                 (open); tck 32.3 and 18.2 ps, 228.0 and 127.3 ps (pass)
   make views: every view written; make check-abstract: passes in func and shift at SS and FF

Against run 12's checks: setup at SS -318.3 to -182.5 ps, at TT -65.6 ps to
met; hold at FF -0.6 ps on 4 endpoints to -36.2 ps on 44 (the flow's own
hold view went the other way, -59.9 to -36.2 ps; the new route moved paths
that the repair had held with the old wires); slew pins at SS 431 to 404;
LVS shorts 10 to 0; DRC markers 2 to 0; routing check 4 of 20 to 5 of 6
items; port-register skew at SS 112.6 to 72.0 ps and clock-pin slew at TT
112.4 to 102.4 ps; own clock check skew at SS 236.1 to 171.5 ps and
insertion 842.7 to 784.4 ps.
