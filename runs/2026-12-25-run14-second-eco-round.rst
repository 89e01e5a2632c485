Run 14: a second ECO round on run 13's route
=============================================

RTL of commit 871f7fa. Run 14 starts from run 13's routed ECO database
(``5_3_eco.odb``, copied with the earlier stages into a folder of its own)
and runs the ECO stage of commit 8b70ed2 as its second round
(``ECO_INPUT=5_3_eco``, ``ECO_STAGE=5_4_eco``, setup and hold margins of
20 ps), then the final stage and the GDS. Every session was run by hand
with the stage's environment at 12 threads, from copies of the committed
flow and constraint folders, so that edits in the working tree could not
reach a running session. A clean ``make`` of commit 8b70ed2 would differ
from run 14 in one way: its first round would also make the tie cells
again, which run 13's first round did not. After this run the flow went
back to one ECO round (the final stage reads ``5_3_eco.odb`` unless
``FINAL_INPUT`` names another), keeping the ties made again; run 14's
second round and final stage are rerun with ``ECO_INPUT=5_3_eco
ECO_STAGE=5_4_eco ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=20`` for the three
ECO sessions and ``FINAL_INPUT=5_4_eco`` for the final stage.

Why a second round
------------------

The ECO repair of run 13 timed the nets that it changed or added by their
placement estimate; it reached -20.2 ps at SS, the guides of the new global
route read -90.0 ps and the detailed route gave -182.5 ps, with hold at FF
at -36.2 ps (review row C34). On run 13's route every net, the first
round's included, is extracted from its wires, so a repair there sees the
routed delays of everything that it does not touch. The margins cover the
step from that extraction to the second round's own route.

Run 13's sign-off electrical check also named a pin whose slew no repair
could reach: the ``RESETN`` pin of lane 3's reset synchronizer, 836 ps at
SS, held high by a tie cell 221 um away near the west edge (review row
C33). The scan stage makes the ties before placement; the placer left the
four lane synchronizers' ties within 45 um of the west edge. Each round now
makes every tie again beside its load and puts it in its load's fence
group. The first try of run 14 stopped in legalization (DPL-0036) on two
new ties of ``u_match``: they had no group, so the legalizer had to move
them out of the match fence, farther than its reach. The group fix was
tried on its own (ties made again and legalized on run 13's database,
1,080 of 1,705 joining a group, no failure) before the repair was started
again.

ECO repair
----------

.. code-block:: text

   load 36 s; tie cells 9 s; extraction 247 s; timing before repair 27 s
   slew and capacitance repair 49 s; setup repair 1,086 s; hold repair 1,272 s
   detailed placement 16 s; global route of every net 1,305 s (overflow 26:
   M2 7, M4 16, M6 3; usage M2 63%, M3 51%, M4 60%, M5 24%, M6 58%, M7 9%)

   repair                      added  resized  removed
   slew and capacitance           80        5        0
   setup                           5     1298        0
   hold                         7664        0        0

   hold buffers added      7664, 558.7 um2, 3.18% of 17554.0 um2 of cells
   hold buffers in all     17368, 1266.2 um2, 7.21% of cells (limit 8%)
   nets to route           10643 changed, 9453 new
   tie cells made again    1705, 1080 of them in a fence group
   margins                 setup 20 ps, hold 20 ps

   corner figure (kit's extraction;     before     after repair   every net estimated
   repair's own nets by placement)                                from its global route
   slow   setup WNS (ps)                -182.5          -5.6            -80.5
   slow   setup TNS (ps)               -14,637          -7.2           -898.0
   slow   setup failing endpoints          469             2               33
   slow   pins over slew limit             397            72              140
   slow   worst slew (ps)                541.7         541.7            520.2
   slow   pins over capacitance limit        2             0                1
   fast   hold WNS (ps)                  -36.7           0.0            -31.7
   fast   hold failing endpoints            48             0               63

The "before" column is run 13's route with the ties already made again:
the worst slew at SS fell from 835.6 ps (run 13's final figure) to
541.7 ps, and the synchronizers' reset pins are off the list. The setup
repair on the extracted route ended at -5.6 ps, mostly by swapping cells
to a faster threshold voltage (1,125 of 1,298 resized). The hold repair
found 7,621 endpoints under the 20 ps margin and added 7,664 buffers;
the hold-buffer area went from 4.17% to 7.21% of the cell area, under the
8% limit but close to it. The 72 pins still over the slew limit after
repair are loads of ordinary buffered nets (``place9546`` drives
``place9545`` alone, ``wire29723`` 16 loads in part A); why repair of
slew left them was not traced.

Shift-mode hold
---------------

-30.7 ps before, +5.0 ps after, 51 hold buffers; 4.9 minutes.

ECO route
---------

The route session routed every net from the new guides at 12 threads,
bounded at ten passes as in runs 12 and 13. It took 127.9 minutes and
peaked at 44.9 GB (46.0 GB in the router's own count):

.. code-block:: text

   pass 0: 70,505 markers (28.6 min)      pass 5: 48 (1.3 min)
   pass 1: 21,724 (38.4 min)              pass 6: 19 (0.9 min)
   pass 2: 19,504 (30.4 min)              pass 7: 17 (0.9 min)
   pass 3:  1,675 (14.6 min)              pass 8: 17 (1.0 min)
   pass 4:    244 (3.4 min)               pass 9:  0 (1.8 min); 0 unrouted nets
   wire 1,451,193 um, 1,772,887 vias

The router ended with no marker, inside the ten passes; every earlier
route had left some.

Timing on the kit's extraction of the new route (the flow's SDC):

.. code-block:: text

   corner figure                       before  after repair  global route  after route  (run 13 after route)
   slow   setup WNS (ps)               -182.5          -5.6         -80.5       -170.5       -182.5
   slow   setup TNS (ps)              -14,637          -7.2          -898      -19,985      -14,712
   slow   setup failing endpoints         469             2            33          603          470
   slow   pins over slew limit            397            72           140          496          404
   slow   worst slew (ps)               541.7         541.7         520.2        696.8        835.6
   slow   pins over capacitance limit       2             0             1            2            2
   fast   hold WNS (ps)                 -36.7           0.0         -31.7        -28.1        -36.2
   fast   hold failing endpoints           48             0            63          348           47

The second round did not hold what its repair reached. From -5.6 ps on
the extraction, with only the repair's own nets estimated, the route gave
-170.5 ps: 12 ps better than run 13 at the worst endpoint, but TNS 36%
worse and 603 failing endpoints against 470. Hold at FF missed by less
(-28.1 against -36.2 ps) on seven times as many endpoints, although the
repair had given every path 20 ps of margin. So the step from an
extraction to the next full route is as large when the repair sees routed
wires for every net it does not change (round 2: 165 ps) as when it sees
them for none of its own (run 13: 162 ps): the cause is the new route of
every net, not the estimate of the repair's nets. Each full route gives
the unchanged nets new wires, and the clock nets new wires with them.

Final stage and GDS
-------------------

The final stage took 7.4 minutes at 12 threads.

.. code-block:: text

   cells                  127900   (run 13: 120100)
   flops                  15831
   buffers                33642
   cell area              17557.7 um2
   SLVT share             20.7%
   utilization            53.3% of the free core
   setup WNS at SS        -170.5 ps
   setup TNS at SS        -19985.2 ps

   slack ps  paths  depth  from -> to
     -170.5    422     17  u_match.free_mask -> u_match.g_slice.u_slice.request_q
     -168.0      2     17  enq_valid -> u_enqueue.ready_q
     -161.5     15     21  u_enqueue.arrival_input_q -> u_enqueue.enq_full
     -159.7      8     13  enq_valid -> u_enqueue.g_lane.g_entry.u_gate.u_icg
     -144.8      3     16  enq_valid -> u_enqueue.reads
     -125.6      9      9  u_enqueue.read_pointer_q -> g_bank.u_bank.write_desc_q
     -122.2      3     15  u_enqueue.g_lane.g_entry.input_number -> u_enqueue.g_bank_port.valid_q
      -86.5     15     16  u_enqueue.arrival_input_q -> u_enqueue.g_input.occupancy
      -68.0      2     15  g_bank.u_bank.phase -> u_output.rel_ptr

Part A of the match iteration now has the most failing paths (422), and
the enqueue's paths from ``enq_valid`` rose to the top (in run 13 the
worst of them was -118.8 ps). The input ports' budgets count from the mean
clock arrival, so these paths move with the clock arrivals, which the new
route of the clock nets changes (Clock arrivals, below). The classes are
the ones of run 13; none is new.

Clock arrivals
--------------

``scripts/clock_arrivals.tcl`` on run 14's final database (SS extraction,
``func``, derates off) puts the ``clk`` arrivals at 612.1 to 818.5 ps, a
spread of 206.4 ps, where run 13's final database gave 601.3 to 745.3 ps
(143.9 ps). The widest unit is the enqueue: 612.1 to 818.5 ps (run 13:
601.3 to 724.1 ps), its latest sinks the descriptor registers of lane 3's
entries near 800 ps, below their gated clocks. The clock nets were routed
again by the new route of every net; whether the repair also changed a
cell of the tree was not checked. Each full route has so far moved the
clock arrivals by tens of ps, and the paths from the input ports, whose
budgets count from the mean arrival, with them.

Checks of the final database
----------------------------

Run 14 was not given a whole sign-off run, for time. On its final
database (``build/mcs_top`` pointing at run 14's folder) ``signoff run``
ran with ``--only`` in two runs beside each other, each with its own
``--out``: slack, electrical, parasitics, corners, clocks, structure,
placement, equiv, crossings, lvs, drc, routing and antenna at 8 jobs, and
gatesim, faults, size, grid, macros, power and ir at 3 jobs. The own
checks ran beside them with ``make -o`` as in run 13. sdc, constrained and
exceptions were not run: the SDC is the one they passed on run 13. The
netlist against the RTL (``rtl``) was not run; the synthesized netlist is
run 13's, and equiv compares the final netlist with it.

.. code-block:: text

   PASS  structure, placement, equiv, crossings, parasitics, corners (17 of 17)
   PASS  lvs 7 of 7; drc 3 of 3 (no marker in the 80 of 396 windows the deck ran on)
   PASS  size, grid, macros; power 4 of 4 (47.15 mW); gatesim 24 of 24; faults 10 of 10
   PASS  ir           VDD 1.86% (13.0 mV), VSS 1.46% (10.2 mV) at full load
   OPEN  slack        setup -170.5 ps at SS in func (537 of 34,713 endpoints, TNS -17.0 ns,
                      u_match.free_mask[16] to u_match.g_slice[1].u_slice.request_q[247]),
                      mbist and capture (556); met at TT and FF; hold at FF -43.6 ps in func
                      and mbist (194 endpoints, enq_desc[247] into
                      u_enqueue.g_lane[3].g_entry[1].desc[55]), shift (193), -43.9 ps in
                      capture; at TT -19.2 ps on 8; at SS -3.7 ps on 3 (SRAM read data of
                      bank 5 into a window register)
   OPEN  electrical   slew: 496 pins over at SS (worst place9533/A, 0.697 ns), 222 at TT, 181
                      at FF; capacitance: 2 pins, worst 30.36 fF against 23.04; no reset
                      synchronizer pin on the slew list
   not finished       clocks, routing and antenna were still running when the run's
                      figures were committed; they are not judged on run 14

   check_chains: PASS (6 passed)      988 to 989 flops a chain, 1,800 lockup latches
   check_cells: PASS (2 passed)       SLVT 20.7%, hold buffers 7.23% of cell area (17,419)
   check_floorplan: PASS (9 passed)   on 6_final.odb
   scan_shift: PASS, 16 chains shifted over 1986 cycles (zero-delay simulation of 6_final.v)
   check_clocks: skew of clk 232.1 ps at SS and 197.9 ps at FF, insertion 855.8 and 574.9 ps
                 (open); tck 32.1 and 18.1 ps, 228.1 and 127.4 ps (pass)

Against run 13: worst setup at SS -182.5 to -170.5 ps, but on 537 failing
endpoints against 455 and TNS -17.0 against -13.9 ns; hold at FF -36.2 ps
on 44 to 47 endpoints to -43.6 ps on 193 to 194; slew pins at SS 404 to
496, worst 0.836 to 0.697 ns; router markers 1 to 0; clock skew at SS
171.5 to 232.1 ps and insertion 784.4 to 855.8 ps; IR drop VDD 1.79 to
1.86%; hold-buffer area 4.17 to 7.23%.

Whole sign-off run
------------------

After this record was first written, one whole ``signoff run --record``
(``-j 6``) ran on run 14's final database from a clean clone of commit
c79e6ec, with ``build/mcs_top`` pointing at run 14's folder. It took about 110
minutes, the planted faults last. Its verdict, and the checks that the
partial runs above had left unfinished:

.. code-block:: text

   SIGNOFF FAIL mcs_top (not signed off): 26 passed; failed: routing; open: slack, clocks,
   electrical; not applicable: frozen, antenna, levels, record
   FAIL  routing      6 of 7 items passed   (the one failure: nothing fails under the
                                             pending row mcs_top:routing: remove the row)
   OPEN  clocks       13 of 26 items passed (port-register skew 144.3 ps at SS, 124.7 at TT,
                                             111.6 at FF against 55.6 ps, 119 of 1,099 port
                                             registers over at SS, the latest
                                             u_enqueue.g_lane[3].g_entry[1].desc[55] at
                                             806.4 ps against a mean of 662.1 ps; clock-pin
                                             slew 133.6 ps at TT on 32 pins against 60 ps)
   PASS  sdc 39 of 39, constrained 33 of 33, exceptions 3 of 3, goals 4 of 4,
         faults 10 of 10, rtl 6 of 6, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
   OPEN  slack 75 of 90, electrical 1 of 25 (as above)

The routing row was removed from ``signoff/pending``. The run wrote
``runs/signoff.csv`` (commit bb7d627): setup -0.170477 ns, hold -0.043904
ns, 47.1508 mW, 17,557.7 um2 of cells, 1.45119e+06 um of wire, 141,072
timed endpoints. ``make views`` and ``make check-abstract`` then rebuilt
the hand-off views from this database (the check passes in ``func`` and
``shift`` at SS and FF), and the integration notes now give run 14's
figures.

Release run
-----------

``signoff run signoff/mcs_top.toml --release`` then ran on a clean clone of
commit bb7d627 (the recorded figures and the pending list without the
routing row), on the same database, at ``-j 6``, in about 100 minutes:

.. code-block:: text

   SIGNOFF FAIL mcs_top (not signed off): 28 passed; failed: slack, clocks, electrical;
   not applicable: frozen, antenna, levels
   PASS  record       20 of 20 items passed
   PASS  routing      6 of 6 items passed
   FAIL  slack        75 of 90 items passed   (as above)
   FAIL  clocks       13 of 26 items passed   (as above)
   FAIL  electrical   1 of 25 items passed    (as above)

A release counts the pending rows as failures; every other check passed.
The README's Release section names bb7d627 as release 1.0, not signed off.

What run 14 decides
-------------------

A second repair on an extraction of every net does not survive a new
route of every net, any more than the first did: the step from repair to
route was 165 ps here against 162 ps in run 13. It is this step, and not
the estimate of the repair's nets, that keeps setup and hold open. An ECO
that keeps the wires of the nets it does not change would keep what its
repair saw, but the router with the old wires loaded ran out of memory on
run 10 (review row C28), and an incremental global route sent the
repair's nets round in run 12 (C32). The remaining classes (part A, the
enqueue's input and count paths, the lane-head choice into the banks) and
the clock spread call for the RTL and the clock trunk of the plan's
clocking section, not for a third ECO round. The ties
made again (C33) are a gain to keep. The hold buffers now take 7.23% of
the cell area, close to the 8% limit, so a further round of hold repair at
this margin would break it.
