Run 16: threshold-voltage ECO on run 15's route
===============================================

Run 16 is run 15's routed ECO database (``5_3_eco.odb``; RTL of commit
328b71a with the MBIST status handshake, constraints of 176f0ea, the bump
file of 8e19e72, the clock trunk) taken through the threshold-voltage ECO
stage of commit 401269b (``flow/eco_vt.tcl``, stage ``5_4_vt``) and then
the final stage and the GDS of the same commit. No cell was placed, sized,
added or removed and no wire changed: every change is a cell of the same
function and drive given another threshold voltage.

Why a stage that moves no wire
------------------------------

On run 15 the ECO stage's repair reached -29.8 ps at SS, and its new route
of every net gave -242.1 ps; runs 12 to 14 lost 160 to 165 ps the same
way. A repair that adds or resizes cells must route again, and the router
of this flow routes every net again when it routes any (below, Capacitance
trial). The kit's LVT, RVT and SLVT views of a cell have the same size,
pins and routing obstructions; the LEF views differ only in the implant
layer named by an obstruction (compared for all 212 cells of each view).
So a cell that changes threshold voltage keeps the route, and its
extraction stays exact.

Trials
------

All trials ran on copies of run 15's ``5_3_eco.odb`` in scratch folders.

* The resizer's ``repair_timing -setup -sequence vt_swap`` stopped with a
  segmentation fault in the global router's database callback
  (``GRouteDbCbk::instItermsDirty``) at its first swap, with and without
  the routing layers set. The stage swaps cells itself.
* The first versions of the stage decided on the timer's figures after
  their swaps. The timer drops the parasitics of a changed cell's nets, so
  those figures were optimistic: a trial timed the block at 0.0 ps after
  its swaps and at -120.2 ps on the same extraction read again. The stage
  now reads the extraction again after every pass.
* The same trial changed no cell whose name holds a bus index (``g_bank[2]``,
  ``g_slice[3]``): the timer names such a pin without the escapes that the
  database keeps, so the database lookup found nothing. The stage now maps
  the timer's pins to the database's directly. With that fix a trial with
  one extraction read per round of passes reached -67.3 ps.

Stage
-----

``make build/mcs_top/stamps/eco_vt`` wrote the stage's stamp (no earlier
stage was redone), and the stage of commit 401269b was run by hand with
its environment at six threads, beside the capacitance trial below, in
3,476 s. That version extracted the route in its own session. Each setup
pass took about 160 s, most of it reading the extraction again.

.. code-block:: text

   setup pass 1: 2927 cells to SLVT, worst slack -91.3 ps, SLVT 24.4%, 143 s
   setup pass 2:  230 cells to SLVT, worst slack -67.2 ps, SLVT 24.6%, 305 s
   setup pass 3:  154 cells to SLVT, worst slack -67.2 ps, SLVT 24.7%, 475 s
   ...
   setup pass 16:  39 cells to SLVT, worst slack -67.3 ps, SLVT 25.3%, 2535 s
   hold pass 1: 0 cells back to their first threshold voltage, 5 slowed
   hold pass 2: 0 cells back to their first threshold voltage, 0 slowed

The stage's summary (``reports/5_4_vt_summary.txt``; the flow's SDC, the
kit's extraction of the route):

.. code-block:: text

   cells changed           4184 (L to R 2, R to SL 3387, L to SL 792, SL to L 3)
   moves                   setup 4086, slew 96, undone for capacitance 3, undone for hold 0,
                           slowed for hold 5
   SLVT share              21.9% before, 25.4% after (limit 35%)

   corner figure                               before        after   read again
   slow   setup WNS (ps)                       -242.1        -67.3        -67.3
   slow   setup TNS (ps)                     -35147.9       -271.6       -271.6
   slow   setup failing endpoints               736.0         10.0         10.0
   slow   pins over slew limit                  492.0        252.0        252.0
   slow   pins over capacitance limit             2.0          2.0          2.0
   fast   hold WNS (ps)                          -8.0         -8.0         -8.0
   fast   hold TNS (ps)                         -35.4        -30.0        -30.0
   fast   hold failing endpoints                 16.0         12.0         12.0
   fast   pins over slew limit                  151.0        134.0        134.0
   fast   pins over capacitance limit             3.0          3.0          3.0

The setup passes stopped at pass 16, their bound, with the worst slack
unchanged since pass 2: every cell of the worst path was SLVT by then.

The extraction left its own ordering of every net's wires in the saved
database. The final stage's DEF of it was 97 MB against run 15's 191 MB,
the GDS writer joined short M2 segments of it (25 warnings), and a whole
sign-off run, started on that GDS, failed LVS:

.. code-block:: text

   FAIL  lvs  6 of 7 items passed
         fail gds/wires: 22 wires, vias or pins of the database are missing from the GDS:
         on M2 at 334.014 4.977 um, on M2 at 128.814 6.597 um, ... and 17 more

That run was stopped. The ECO stage's route session writes its own
extraction of the same wires with the same rules, and the two files match
byte for byte below their date line, so the stage of commit c134873 reads
that file and saves the route's own wire order. The build's ``5_4_vt.odb``
was then made by applying the stage's change list (``5_4_vt_changes.txt``,
4,184 cells) to ``5_3_eco.odb`` with a one-off script in the scratch
folder, which checked each cell's first master before changing it; the
final stage's DEF was 191.4 MB again and the GDS writer gave no warning.
The stage of commit c134873 was run on a scratch copy of ``5_3_eco.odb``
at four threads beside the sign-off run, to show that it makes the same
changes: its sixteen setup passes and two hold passes changed the same
numbers of cells as the first run's, and its change list and summary are
identical to the first run's, so ``make eco_vt`` gives the database that was
applied.

Worst path
----------

The worst path is run 15's (``6_final_part_a.txt``): ``free_mask[3]``,
clocked at 492.9 ps, to a request register of slice 3, clocked at 410.4
ps. Every cell on it is now SLVT. What is left is the long nets and the
82.5 ps of clock skew: the BUFx5 ``place11384`` takes 199.5 ps on 36.0 fF
with 13 loads, the window's AOI21x1 drives 22.5 fF to a slew of 253.6 ps,
and the AND3x1 behind the BUFx3 takes 126.3 ps from that slope. The final
stage's classes:

.. code-block:: text

    slack ps  paths  depth  from -> to
      -67.3      5     15  u_match.free_mask -> u_match.g_slice.u_slice.request_q
      -44.9      2     17  u_enqueue.read_pointer -> u_enqueue.g_bank_port.pick_q
      -19.4      3     25  u_match.g_slice.u_slice.request_q -> u_match.free_mask

Capacitance trial
-----------------

The three pins over the capacitance limit at FF are outputs of AOI21x1
cells in the window of bank 0, queue 3 (``_2718_``, ``_2787_`` and
``_2794_``), each driving one load in match slice 0 or a buffer in front
of it, 70 to 74 um away, with no buffer at the driver. The AOI21x1 is the
largest AOI21 of the kit (23.04 fF at every corner and threshold voltage),
so only a buffer or a new wire can mend them. A trial script put a BUFx4 a
twelfth of the way along each net, legalized the three buffers with every
other cell locked, gave the six changed nets guides with the incremental
global route, and ran the detailed router:

* with the other nets' guides in place, the router's track assignment took
  every net (668,679 vertical wires), and its first pass grew to more than
  43 GB by a tenth of the die at eight threads; a watchdog stopped it at 4
  GB free;
* with the other nets' guides and tracks cleared and their wires marked
  fixed, track assignment took only the changed nets (94 wires), but the
  first pass still grew to 22.4 GB by a tenth of the die at four threads and
  to 34 GB in use on the machine shortly after; it was stopped by hand.

So the router holds every net of the block in its first pass whatever is
left to route, and a route of three nets costs what a route of the block
costs in memory, beyond this 47 GB machine beside anything else. The
trial script is not part of the flow, and the three pins stay over the
limit.

Final stage and GDS
-------------------

``make NUM_THREADS=12 final gds`` on the applied database redid the final
stage only (458 s) and the GDS (29 s). The final report (``6_final_summary.txt``, the flow's SDC at
SS):

.. code-block:: text

   cells 115,033; flops 15,832; buffers 21,504; cell area 16,471.3 um2; SLVT 26.4%
   setup WNS -67.3 ps, TNS -271.6 ps

Sign-off
--------

``signoff run signoff/mcs_top.toml -j 10 --record`` on the final database,
in the working tree of commit c134873 (documents changed while it ran),
took 89 minutes beside the stage's verification run and the own checks:

.. code-block:: text

   PASS  lock, rebuilt, size, design 14/14, structure, bench 16/16, placement, coverage 3/3,
         equiv, mutants 2/2, rtl, lvs 7/7, grid, crossings 16/16, drc 3/3 (80 of 396 windows),
         gatesim 24/24, macros, power 4/4 (46.61 mW), parasitics, corners 17/17, ir 2/2,
         exceptions 3/3, constrained 33/33, sdc 39/39, routing 6/6, goals 4/4, faults 10/10
   OPEN  slack 89 of 96: setup -67.3 ps at SS in func, mbist and capture (10 endpoints, 0.27 ns
         in all), free_mask[3] to a request register of slice 3; hold at FF -14.1 ps in func and
         mbist (81 endpoints), -14.3 ps in shift and capture (82), enq_desc[3] into a lane entry
   OPEN  clocks 19 of 26: clock-pin slew 90.2 ps at TT on 32 of 16,837 pins; port-register skew
         in capture 142.0 ps at SS, 99.2 at TT, 77.7 at FF (u_tap.tdo, 1 of 1,168)
   OPEN  electrical 1 of 25: slew 252 pins at SS (0.505 ns), 140 at TT, 134 at FF;
         capacitance 2 pins at SS, 3 at TT and FF (25.97 fF)
   SIGNOFF OPEN mcs_top (not signed off): 27 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, levels, record

Against run 15: setup -242.1 to -67.3 ps and 736 to 10 endpoints; hold at
FF -14.1 ps as before on 81 to 82 endpoints against 84 to 86; slew pins at
SS 492 to 252; clocks, capacitance, LVS, DRC, routing and the IR drop
(VDD 1.61%, VSS 1.35%) as before; power 46.43 to 46.61 mW, the leakage of
the new SLVT cells. In ``capture``, ``rst_n``'s recovery is met by 222.2 ps
at SS and its removal by 24.6 ps at FF, as in run 15. Against release 1.0
(run 14), every figure is better or equal except the capacitance count at
TT and FF, 3 pins against 2 (worst 25.97 fF against 30.4 fF).

Own checks and views
--------------------

.. code-block:: text

   check_cells: PASS (2 passed)      SLVT 26.4%, hold buffers 2.47% of cell area (5,584)
   check_chains: PASS (6 passed)     988 to 989 flops a chain, 1,005 lockup latches
   check_floorplan: PASS (9 passed)  on 6_final.odb
   scan_shift: PASS                  16 chains shifted over 1986 cycles (zero-delay, 6_final.v)
   xcheck: PASS                      1300 cycles checked
   check_clocks (8 sessions)         as run 15: clk skew 156.3 ps at SS, 108.6 ps at FF (open);
                                     insertion 579.2 ps at SS in func and mbist, 620.0 ps in shift
                                     and capture (open), 375.2 to 382.6 ps at FF

``make views`` (777 s at four threads) and ``make check-abstract`` (passes
in ``func`` and ``shift`` at SS and FF) ran on the final database; the
timing models' arcs in the integration notes' table are unchanged from run
15, as no cell on those port paths changed. ``make pins`` and ``make
chain-order`` left the pin and chain order tables unchanged. The routed and
clock pictures made from the final database are byte for byte those of
run 15, so ``runs/run15_routed.png`` and ``runs/run15_clock.png`` stand for
run 16.

