Run 10: bank choice registers, whole enq_ready cone, SRAM clock leaves
=======================================================================

RTL of commit 871f7fa. Stage scripts of commit 1c871b1 up to the clock tree
and f9b1eed for the global route (the tree and route scripts are the same at
7acc0d5), built from synthesis in an empty folder by ``make chains`` at 8
threads and ``make groute`` at 10 threads.

Changes against run 9, each from run 9's reports:

* the enqueue registers only each bank's choice of lane and a valid bit (40
  flops), and reads the cell from its lane entry in the next cycle, so the
  536 write-stage flops and their eight clock gates are gone (review rows
  C22 and C24 to C27); placement moves the 40 choice flops to the middle of
  the enqueue pins' span;
* placement follows the cone of each ``enq_ready`` pin to its flops instead
  of four levels, so the lane synchronizer's output gate now moves with its
  flops (review row C23);
* the tree stage gives each macro a clock leaf of its own and delays clock
  branches that arrive more than 25 ps before the mean;
* the first global route orders its nets by slack and routes the most
  critical tenth on the upper layers, with the tree's SDC read before it.

Function checks
---------------

On the RTL of 871f7fa the bench's twelve runs, coverage and the default
mutant draw pass (``signoff run --only lock,design,bench,coverage,mutants``),
and so does the four-state reset run (``make check-xprop``, 1,300 cycles).
The new assertion in the enqueue was seen to fail once: in a copy whose
lanes loaded their head entry instead of the write pointer's, ``+test=burst``
stopped at 131 ns on it. An independent reading of the change (rows C24 to
C27) also compared the old and new enqueue side by side in its own harness,
six seeds of 400,000 cycles with core and MBIST resets, without a difference
in about 4.3 million writes. That harness is not kept.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - flops
     - 16,323
     - 15,831
   * - cell area with scan at synthesis
     - 14,079.8 um2
     - 13,926.2 um2
   * - utilization at the floorplan (target 46 +-1)
     - 47.1%
     - 46.6%
   * - placed cells, area
     - 105,495, 14,784.4 um2
     - 104,338, 14,558.4 um2
   * - placed WNS, TNS at SS
     - -5.6 ps, -5.6 ps
     - -45.3 ps, -179.9 ps
   * - global placement, detailed placement
     - 33.9 min (12 threads), 8.9 min
     - 39.0 min (8 threads), 13.7 min

The floorplan check passes on the chained database, utilization included
(46.6% at the floorplan, 47.7% after placement). The placement's setup repair
reached +0.6 ps before legalization, which moved cells up to 34.9 um and left
two classes:

.. code-block:: text

   -45.3      4     13  g_bank.u_bank.phase -> u_output.rel_ptr
    -1.1      1     15  u_enqueue.read_pointer -> u_enqueue.g_bank_port.valid_q

The first is the release bus. Each bank gates its bus with its own turn and
valid, and the output unit gates every lane again with the OR of the eight
banks' valid bits, which adds that OR and a fan-out of 57 to a path that
already crosses the die. The second gating changes no value, because a lane
whose valid is low carries only zeros, so it can go in the next RTL change.

Clock tree
----------

The tree script was tried first on run 9's placed database, without lockups
or repair, measuring each register halfway between its early and late
arrival (the plan's measure, the 5% derate taken off). Its figures:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew SS
     - Latency SS
     - Skew FF
     - Clock-pin slew SS / TT
   * - t0
     - the tree builder's call as in run 9
     - 102.8 ps
     - 503.9 to 606.8 ps
     - 72.4 ps
     - 108.2 / 94.0 ps
   * - t2
     - ``-no_insertion_delay``
     - 217.9 ps
     - 359.1 to 576.9 ps
     - 139.7 ps
     - 95.2 ps / not measured
   * - t3
     - register clusters of 12 within 25 um
     - 99.6 ps
     - 503.9 to 603.6 ps
     - 66.0 ps
     - 92.9 ps / not measured
   * - t4
     - t0 and a clock leaf for each macro
     - 104.5 ps
     - 503.9 to 608.5 ps
     - 61.3 ps
     - 60.9 ps / not measured
   * - t8
     - t4 and delay buffers on branches more than 25 ps early
     - 83.7 ps
     - 524.8 to 608.5 ps
     - 49.5 ps
     - 60.9 / 45.8 ps
   * - t10
     - t8 with a margin of 15 ps
     - 74.1 ps
     - 534.4 to 608.5 ps
     - 46.9 ps
     - 60.9 / 45.8 ps

The macros' clock pins load 25 fF each and caused every clock-slew miss on
the register leaf that they shared. The gated and free registers were only
10 ps apart on average in t0, so the spread comes from a few early branches
and late leaves, not from the clock gates as a class. The latest figure in
each trial is a lockup latch timed on the falling edge.

Run 10's tree stage read the script with the 25 ps margin (t8). Run again on
run 10's own chained database, that script gives 53 delayed branches and 61
buffers, as the stage's log does, and 83.1 ps of skew at SS (545.3 to
628.4 ps) and 60.2 ps at FF. The 15 ps margin on the same database gave
90.0 ps, with the macro leaves at 196.7 ps of slew, so it is not taken.

.. code-block:: text

   cells                  114936
   cell area              16457.9 um2
   setup WNS at SS        -10.0 ps
   setup TNS at SS        -17.6 ps
   hold buffers           5510, 401.7 um2, 2.44% of 16457.9 um2 of cells (limit 8%)
   clk mean arrival slow  570.2 ps
     502.6   648.5 latency (145.9 skew, with OCV, SS)
   lockups: 15781 links measured, worst skew 77.2 ps, 1784 lockups added

Against run 9 the tree stage ends at -10.0 ps (-25.8), with 876 fewer hold
buffers and 40 ps less spread in the tool's own report (145.9 against
185.8 ps). The lockups added after the tree hang on their launching flop's
leaf and open on the falling edge, which puts the latest clock pin about
35 ps after the rest; run 7's sign-off counted them in the skew.

Global route trials
-------------------

Two global routes of run 9's tree database, at 2 threads each, before any
repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Options
     - Overflow
     - WNS at SS
     - TNS at SS
   * - A
     - as run 9
     - 3
     - -354.8 ps
     - -108.9 ns
   * - B
     - ``-critical_nets_percentage 10 -resistance_aware``
     - 2
     - -281.1 ps
     - -62.4 ns

B put more of the worst nets on M7 (10.4% against 7.2% used) and took 74 ps
off the worst path. Run 10 routes with B's options.

Global route
------------

The first route took 31 minutes and left 8 overflow (6 on M4, 1 each on M2
and M6) at 58.7% of M4 and 56.8% of M6, against 6 in run 9. The congestion map
(``run10_congestion.png``) again shows the match fence at 80 to 100% of its
capacity. Before repair:

.. code-block:: text

   setup WNS at SS        -337.8 ps
   setup TNS at SS        -128669.9 ps
    -337.8    985     18  u_match.free_mask -> u_match.g_slice.u_slice.request_q
    -278.3     20     18  u_enqueue.arrival_input_q -> u_enqueue.enq_full
    -166.6     22     12  u_enqueue.read_pointer_q -> g_bank.u_bank.write_desc_q
    -137.3     58     18  u_enqueue.arrival_input_q -> u_enqueue.g_input.occupancy
    -119.9      9     12  u_match.free_mask -> g_bank.u_bank.g_queue.u_window.selected
    -103.4      7     11  u_match.accepted -> g_bank.u_bank.g_queue.u_window.g_move.u_gate.u_icg_clone3
     -96.7      3     16  u_enqueue.read_pointer -> u_enqueue.g_bank_port.valid_q
     -62.7      5     16  u_enqueue.read_pointer -> u_enqueue.g_bank_port.pick_q

The lane-head choice, run 9's worst class at -354.8 ps on the same kind of
route (trial A), now ends at -96.7 ps in its valid flop and -62.7 ps in the
choice flops. The cell's way to the bank (``read_pointer_q`` to
``write_desc_q``) is -166.6 ps. ``enq_ready`` is no longer in the list.

The stage's setup repair then made no move in 70 minutes: the first
iteration printed, and every later parasitics update sat in the incremental
maze route (a stack sample showed ``updateDirtyRoutes`` under
``repairSetup`` both times). Run 9, routed without the two options, made its
600 moves and the incremental route in 75 minutes. The stage was stopped,
and the flow's route goes back to run 9's options (commit of this record).
Whether the options or the two extra overflows slowed the incremental route
was not separated. The figures above come from the same route run again
from the tree database in its own folder and saved before repair; it gave
the same overflow and slack, so the route repeats.

The worst paths on that route, read from the timer:

* part A, ``free_mask[26]`` into ``g_slice[2].request_q[64]`` (-337.8 ps):
  the mask flop's inverter drives 76 fF (232 ps slew), a buffer on the way
  to bank 2's window takes 321 ps, and the window's request output drives
  38 fF back to the slice (173 ps in the receiving AND3). The launch clock
  arrives at 688 ps and the capture clock at 574 ps, 114 ps earlier.
* the occupancy count, ``arrival_input_q[3]`` into ``enq_full[23]``
  (-278.3 ps): an ``AOI221x1`` drives 20.8 fF at 485 ps of slew, and the
  flop itself drives 10 loads at 215 ps.
* the cell to the bank, ``read_pointer_q[0]`` into bank 3's
  ``write_desc_q[30]`` (-166.6 ps): a ``BUFx2`` drives 19 loads and an
  ``AO21x1`` 18 fF, each at 275 ps of slew.

Each is weak cells on nets that are longer once routed than placement
estimated them, plus clock skew against part A. None of them is a deep
logic cone, so they call for slew and length repair on the route's
parasitics and a look at the match unit's clock branches, not for new
pipeline stages.

A trial on that route then ran ``repair_design`` (20% slew and capacitance
margins) inside an incremental global route, at 8 threads. It found 516 slew
and 9 capacitance violations, inserted 826 buffers on 500 nets and resized
71 cells, and took 5.5 minutes with the reroute:

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After slew repair
   * - ``free_mask`` to ``request_q`` (part A)
     - -337.8 ps, 985 endpoints
     - -201.1 ps, 651 endpoints
   * - ``arrival_input_q`` to ``enq_full``
     - -278.3 ps
     - -193.9 ps
   * - ``read_pointer_q`` to ``write_desc_q``
     - -166.6 ps
     - -34.6 ps
   * - lane entry to the choice's valid flop
     - -96.9 ps
     - -104.4 ps
   * - TNS
     - -128.7 ns
     - -30.2 ns

Cell area rose from 16,457.9 to 16,623.8 um2. Run 5 had left slew repair out
of this stage because it made no progress there; on this design it is the
largest single gain seen at global route, so the stage now runs it ahead of
the setup and hold repair. No run has used the changed stage yet. Part A
keeps its 114 ps of clock skew, which slew repair does not touch.

Not done in this run
--------------------

* setup and hold repair at global route (stopped, see above), the detailed
  route, the ECO stage and sign-off: nothing of run 10 is signed off;
* the detailed route was not started, because the route had 8 overflow and
  timing was 338 ps short, the bars for starting it;
* the release bus's second gating in ``u_output`` is still in the RTL;
* the global-route stage with slew repair (commit after this record) has
  not been run as a stage, only as the trial above.

Second global route
-------------------

The stage was run again with run 9's route options and the slew repair
(scripts of 644fc35). The first route gave 9 overflow and -413.5 ps before
repair (-337.8 ps with the critical-net ordering). Its ``repair_design`` then
sat in the incremental maze route (``updateDirtyRoutes`` under
``repairDesign``) for over 20 minutes without finishing its first iteration,
and the stage was stopped when this session ended. The same repair on the
saved route in a fresh session took 5.5 minutes, so the stall comes from the
incremental route inside the stage, not from the route options. The stage
needs the repair split from the route (save the route, repair in a new
session) before it can be used; that is not done.

Third global route: the repair in a session of its own
------------------------------------------------------

The stage is now two sessions (commit 643fc97): the route stage routes and
saves ``5_1_grt_route.odb``; the repair stage reads it in a fresh session,
runs the slew repair inside an incremental route and saves
``5_1_grt_design.odb``, then the setup and hold repair inside a second
incremental route, and saves ``5_1_grt.odb``.

A trial of the first form of the repair stage (one incremental route for
all repairs, buffer removal allowed) on the saved route, at 6 threads, made
the slew repair as before (826 buffers, -212.7 ps before legalization) and
took setup to -83.6 ps in about 400 moves. Each time the setup repair removed
a buffer, the next report was 40 to 80 ps worse (-83.9 to -160.1 ps at its
first removal, -81.5 to -150.4 ps at its ninth), and after 785 moves the
incremental router stopped the session with an edge usage of 65535 on M4
(GRT-0228), an underflow in the router. Nothing of that trial was saved.

The stage as committed then ran on run 10's tree database in the run 10
folder: the route stage at 8 threads in 31.7 minutes (the same 8 overflow,
-337.8 ps and -128.7 ns as the route above, so the route repeats), the repair
stage at 8 threads in 30.4 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS
     - Setup TNS at SS
     - Moves
   * - first route
     - -337.8 ps
     - -128.7 ns
     -
   * - slew and capacitance repair, rerouted
     - -201.1 ps
     - -30.2 ns
     - 826 buffers on 500 nets, 71 resized
   * - setup repair (no buffer removal)
     - -61.7 ps
     - -63.9 ps, 3 endpoints
     - 1,340 resized (1,233 of them by Vt), 11 buffers, 1 clone
   * - hold repair, 10 ps margin, rerouted
     - -61.7 ps
     - -63.9 ps
     - 423 hold buffers, 572 endpoints to 1

The incremental routes printed no congestion warning. In the clk group the
worst endpoint is -1.4 ps (``u_config.queue_entry[55]``); part A's worst is
+0.2 ps. The one endpoint left at -61.7 ps for setup and -43.3 ps for hold is
``u_tap.data_shift[11]``, whose data comes from ``scan_in[15]`` through one
scan mux. In the flow's SDC, where ``test_mode`` is free, that register is
clocked by ``tck`` as well, and the port's input delay, counted from the
mean clock arrival of the registers (672 ps), meets the clk-to-tck crossing
bound of one clk period (1,111 ps) at 1,173.6 ps. The pairing of a scan input
with ``tck`` exists in no mode, as the flow's SDC already says for ``tms``
and ``tdi``; the flow's SDC does not yet cut it. Summary of the stage:

.. code-block:: text

   cells                  116197
   flops                  15831
   buffers                21939
   cell area              16658.0 um2
   SLVT share             21.5%
   utilization            50.6% of the free core
   setup WNS at SS        -61.7 ps
   setup TNS at SS        -63.9 ps
    -61.7      1      1  scan_in -> u_tap.data_shift
     -1.4      2     14  u_enqueue.read_pointer -> u_config.queue_entry

With 8 overflow from the first route, the detailed route starts against the
bar of no overflow; the incremental reroutes reported none, and the timing
bar is met in the clk group.

Detailed route on the repaired guides, and the guides' layers
-------------------------------------------------------------

The detailed route (``make route``, 12 threads, up to 16 passes) started on
that database. Its first pass took 48.7 minutes and left 106,491 markers,
against 69,155 for run 9's first pass, with more of every kind on M2 to M4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1958      0   1424      0    138      0     37      0
   EOL                  0   6099      0   2210      0   1498      0    136      0     29      0      1
   Metal Spacing      161   2902      0   4978      0   2681      0    150      0     57      0      4
   Recheck             16   6249      0   4009      0   1318      0    466      0    171      0     39
   Short                0  10875    748   4535     85   8130     62    239     21    511     10     15
   eolKeepOut           0  27273      0   7042      0   9280      0    785      0    144      0      3

Its wire by layer differed from run 9's first pass in the other direction
from the route options' aim: M5 82,987 um against 165,543, M7 11,417
against 31,270, M2 266,035 against 224,321. The guides, summed by layer
from the databases, show where that came from:

.. list-table::
   :header-rows: 1

   * - Guides (um)
     - first route
     - after the slew repair's incremental route
     - after the setup and hold repair
   * - M2
     - 547,163
     - 601,768
     - 601,836
   * - M3
     - 533,896
     - 528,211
     - 528,691
   * - M4
     - 459,575
     - 457,521
     - 458,168
   * - M5
     - 170,885
     - 91,283
     - 91,131
   * - M6
     - 294,072
     - 223,138
     - 223,694
   * - M7
     - 43,248
     - 13,176
     - 13,175

The first incremental route, which changed 500 nets, moved the layers of
nearly all nets: half of M5 and two thirds of M7 went down to M2. The route
was stopped in its second pass, and the flow now routes the repaired
netlist again from scratch with the route stage's options, in a stage of
its own (commit 2bf7f7a), before the detailed route. The repair stage's
database and reports of this run were renamed to the repair stage's names
(``5_1_grt_repair``); their content is what the changed repair stage
writes, apart from the antenna check, which moved to the final stage.

Final global route
------------------

The new final stage routed the repaired netlist from scratch in 31.5
minutes (36.1 with its reports), at 12 threads. The guides are back on the
upper layers (M5 173,327 um, M7 45,502 um, M2 549,769 um), with 31 overflow
(18 on M4, 10 on M2, 3 on M6) against 8 for the first route, at 59.7% of M4.
The repair had been judged on the incremental routes' parasitics; on the
new route timing reads:

.. code-block:: text

   setup WNS at SS        -239.0 ps
   setup TNS at SS        -41126.4 ps
   -239.0     17     18  u_enqueue.arrival_input_q -> u_enqueue.enq_full
   -173.3     55     18  u_enqueue.arrival_input_q -> u_enqueue.g_input.occupancy
   -153.3    495     18  u_match.free_mask -> u_match.g_slice.u_slice.request_q
   -143.0    139     10  u_match.phase -> u_match.g_slice.u_slice.request_q
   -135.1      1     18  u_enqueue.arrival_q -> u_enqueue.enq_full
   -103.4     16     25  u_match.g_slice.u_slice.request_q -> u_match.free_mask
   -100.7      1      1  scan_in -> u_tap.data_shift

The two worst paths read from the timer are again slew on routed nets: the
occupancy path has a ``NAND2x1`` at 377 ps of slew driving 23.5 fF and a
``BUFx5`` at 126 ps driving 37 fF; the phase broadcast to the request
registers has a ``BUFx3`` driving 64.1 fF at 352 ps. The same netlist read
-1.4 ps in the clk group on the incremental routes, whose layers were
worse, so the difference is the routes of long nets, not logic depth. The
route's slew and capacitance are repaired by the ECO stage on the extracted
layout, which does not depend on the global router's layers; that is why
the detailed route was started here, against the bar of timing nearly met.

Detailed route, two passes
--------------------------

The detailed route of the final global route ran at 12 threads with
``ROUTE_ITERATIONS=1``. The router reads that bound as its last pass
number, so it made two passes (0 and 1), not one; the stage took 90.8
minutes and peaked at about 41 GB.

.. code-block:: text

   first pass: 69,271 markers (48 min)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    852      0    555      0    232      0    156      0
   EOL                  0   3670      0    945      0    917      0    114      0     47      0      4
   Metal Spacing      151   1395      0   3061      0   1826      0    142      0    101      0      9
   Recheck             22   6910      0   5439      0   2473      0   1254      0    620      0    142
   Short                0   3918    181   1460     42   2994     78    450     52   1015     18    104
   eolKeepOut           0  18792      0   3020      0   5214      0    636      0    243      0     15
   second pass: 20,576 markers (42 min); 0 unrouted nets

On the repaired guides of the first attempt the first pass had left 106,491,
so the final global route took 37,220 markers (35%) off the first pass.
The markers that the stage's report lists after the second pass, counted
by kind and layer from its DRC report (the report stops each kind at
10,000):

.. code-block:: text

   Lef58EolKeepOut      10000  M2 5223  M3 1660  M4 2673  M5 348  M6 90  M7 6
   Metal Spacing         3187  M1 105  M2 416  M3 2020  M4 571  M5 57  M6 16  M7 2
   Short                 3143  M2 1286  M3 744  M4 971  M5 93  M6 48  M7 1
   Lef58SpacingEndOfLine 2335  M2 1177  M3 518  M4 548  M5 73  M6 17  M7 2
   Lef58CutSpacingTable   902  V3 545  V4 309  V5 28  V6 20
   Recheck                825  M2 424  M3 341  M4 52
   Cut Short               82

By position along the die, 15,453 of the 20,474 (75%) lie between x = 150
and 300 um, the match unit's fence and the columns of macros 3 and 4 beside
it, where the global route had the fence at 80 to 100% of its capacity.
The route is not finished: the router was bounded at two passes so that the
ECO stage could run in this session, and run 8 (16,402 after three passes)
had shown a similar rate. The route log of this stage was overwritten when
a later ``make`` call, given the default bound, started the stage again and
was stopped within a minute; the figures above come from the log as read
during the run and from the stage's reports, which were not overwritten.

ECO stage on the two-pass route
-------------------------------

``make eco`` (12 threads, ``ECO_ROUTE_ITERATIONS=0``) ran its repair session
on the two-pass route in 33.9 minutes (extraction 7.5 minutes, setup repair
12.2, the incremental global route of the changed nets 6.0), peaking at
4.3 GB. Timing on the kit's extraction of the routed wires, before and after
repair (after repair the nets that repair changed keep their old
extraction):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - setup WNS at SS
     - -341.2 ps, 1,401 endpoints
     - -66.1 ps, 5 endpoints
   * - setup TNS at SS
     - -138.4 ns
     - -169.7 ps
   * - setup at FF
     - met
     - met
   * - hold WNS at SS
     - -52.2 ps, 58 endpoints
     - -28.7 ps, 1 endpoint
   * - hold WNS at FF
     - -74.9 ps, 705 endpoints
     - -25.7 ps, 1 endpoint
   * - pins over the slew limit, SS / FF
     - 646 / 201 (worst 882.6 / 885.2 ps)
     - 150 / 73 (worst unchanged)
   * - pins over the capacitance limit
     - 1 (24.6 fF)
     - 0

.. code-block:: text

   repair                      added  resized  removed
   slew and capacitance          128        2        0
   setup                           0     1427        0
   hold                         1580        0        0

   hold buffers added      1580, 115.2 um2, 0.69% of 16787.2 um2 of cells
   hold buffers in all     7513, 547.7 um2, 3.26% of cells (limit 8%)
   nets to route           4913 changed, 1708 new

The setup repair's last worst endpoint was ``u_match.free_mask[5]``, the end
of part B, so the free-mask loop is again the limit once the long nets are
buffered. The one hold endpoint left at each corner is
``u_tap.data_shift[11]`` from ``scan_in[15]``, the path that the flow's SDC
also times against ``tck`` (see the repair stage above). The worst slew,
882.6 ps, was not changed by the repair and was not traced in this run.

The route session of the stage (one pass of the router over the whole
database, with the changed nets' wires removed) was started at 20:28 and
had not finished when this session ended, so there is no ``5_3_eco.odb``,
no fill, GDS or sign-off run of run 10, and the figures above are the
flow's, not sign-off's.

ECO route
---------

The route session was started again in the next session, on the same
``5_3_eco_repair.odb``, at 12 threads and bounded at one pass. The flow's
SDC had changed in the meantime (commit 3c6e8df), which changes the stamp of
every stage, so the session was run by hand with the stage's environment
(``ECO_STEP=route``), not through ``make``. The route session reads the SDC
only for its timing figures after the route, so those use the SDC of
3c6e8df, and the repair session's figures the one before it. With the old
wires loaded, the router did track assignment for every net, and its first
pass held 45 GB by a fifth of the pass (the route from the guides had held
24 GB there and peaked at 40.5 GB). It was stopped before the machine ran
out of memory. The stage's route session now removes every signal and clock
wire and keeps the guides of the ECO's incremental global route (commit
e12d95b); on run 10 that was 111,126 nets. Those guides kept their layers
(summed from the database: M5 187,918 um, M7 49,007 um, M2 565,786 um,
against 173,327, 45,502 and 549,769 for the final global route), so the
re-layering seen after the repair stage's incremental routes did not recur.

Run that way at 12 threads and bounded at four passes
(``ECO_ROUTE_ITERATIONS=3``), so that fill, GDS and sign-off would fit in
the session, the route took 138 minutes and peaked at 45.0 GB:

.. code-block:: text

   pass 0: 76,123 markers (39.1 min)
   pass 1: 20,457 markers (45.3 min)
   pass 2: 18,164 markers (36.6 min)
   pass 3:  1,217 markers (17.4 min); 0 unrouted nets

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     M7
   CutSpcTbl            0      0      0      0     38      0     13      0      0      0
   EOL                  0     71      0     27      0     20      0      2      0      0
   Metal Spacing       10     33      0    125      0     31      0      2      0      0
   Recheck              0     24      0     19      0      3      0      0      0      0
   Short                0    123     12     81      0     54      0      4      1      1
   eolKeepOut           0    300      0     96      0    118      0      6      3      0

The fourth pass, the first with the router's higher marker costs, took off
93% of what was left, so the route converges once it is allowed past its
third pass; runs 7 to 10 had all been stopped at or before the third. 1,087
of the 1,217 markers (89%) lie between x = 150 and 300 um, the fence and the
columns of macros 3 and 4. The route was not run to the router's own end,
so it is not clean. The flow now bounds the first detailed route at two
passes, whose only use is the ECO's extraction, and leaves the ECO route
unbounded (commit e076b95).

Timing on the kit's extraction of the new route did not hold the repair:

.. code-block:: text

   corner figure                         before   after repair   after route
   slow   setup WNS (ps)                 -341.2          -66.1        -603.2
   slow   setup failing endpoints          1401              5          1310
   slow   pins over slew limit              646            150           476
   slow   worst slew (ps)                 882.6          882.6        1437.0
   fast   hold WNS (ps)                   -74.9          -25.7         -44.2
   fast   hold failing endpoints            705              1           397

The final stage's classes (its report on the same route, per-corner SPEF):

.. code-block:: text

   -603.2      2     15  g_bank.u_bank.g_queue.u_window.release_valid -> u_output.rel_fanout
   -570.9    768     19  u_match.free_mask -> u_match.g_slice.u_slice.request_q
   -502.3     21     19  u_enqueue.arrival_input_q -> u_enqueue.enq_full
   -386.1     93     18  u_enqueue.arrival_input_q -> u_enqueue.g_input.occupancy
   -342.6     98     16  g_bank.u_bank.phase -> u_output.rel_fanout
   -202.7     67     18  u_enqueue.read_pointer_q -> g_bank.u_bank.write_desc_q

Both worst paths, read from the final stage's report, pass a ``BUFx2`` in
low Vt that the ECO's slew repair inserted (``wire24066`` and
``wire24030``, absent from the two-pass route's database). ``wire24066``
splits a 169 um net from x = 89 to 258 um at x = 124 um, so it drives the
134 um remainder: 84.5 fF at 528 ps of slew, 720 ps to the next cell.
``wire24030`` drives 127 um across the fence, 70.7 fF at 456 ps. The repair
chose these buffers while the nets they drive had no parasitics: the
session's parasitics are the extraction of the old route, and a new net has
none until it is routed and extracted, so the stage's "after repair" column
is optimistic for exactly the nets that it adds. Part A's worst path also
has a ``BUFx3`` of the global-route stage taking 256 ps on 23.8 fF. Hold at
FF came back on 397 endpoints; those paths were not traced.

What this asks of the ECO stage, not yet done: the repair has to judge the
nets that it creates with wires, either estimated from its own incremental
global route or extracted after a route, and then repair again, before the
stage's route is final.

Final stage, GDS and sign-off
-----------------------------

The final stage (fill, netlist, extraction and reports, 10.7 minutes at 12
threads) and the GDS (36 s) were run by hand on ``5_3_eco.odb`` with the
stage scripts of e12d95b, for the same reason as the ECO route. ``make
signoff`` then ran on that database, with ``-o`` for the final database,
the GDS and the floorplan database so that ``make`` did not rebuild them
under the changed stamps. Its own checks were also run by hand beside the
sign-off run, on the same database, so that their figures were ready
within the session; ``make views`` and ``make check-abstract`` ran beside
it too.

.. code-block:: text

   cells                  117905
   flops                  15831
   buffers                23647
   cell area              16787.2 um2
   SLVT share             21.8%
   utilization            51.0% of the free core
   setup WNS at SS        -603.2 ps   (flow's report, per-corner SPEF)
   setup TNS at SS        -122233.8 ps

Own checks on the final database:

.. code-block:: text

   check_chains: PASS (6 passed)      988 to 989 flops a chain, 1,800 lockup latches
   check_cells: PASS (2 passed)       SLVT 21.8%, hold buffers 3.26% of cell area
   check_floorplan: PASS (9 passed)   on 6_final.odb
   scan_shift: PASS, 16 chains shifted over 1986 cycles (zero-delay simulation of 6_final.v)

The chain order table (``doc/mcs_top.chains.txt``) was written from this
database by ``make chain-order``. Its first attempt stopped at
``u_tap.scan_mux_5``, where the timing repair had swapped the mux's A1 and
A2; the tracers were corrected (commit eac20cc, review row C30).

Sign-off of the final database (``make signoff``, 4 cores):

.. code-block:: text

   PASS  lock, rebuilt, size, design, structure, bench, coverage, equiv,
         placement, rtl, grid, macros, gatesim, power, ir, parasitics,
         corners, mutants
   FAIL  crossings    11 of 13: u_tap.data_shift[17] (tck) to scan_out[15] (clk) in func and mbist
   OPEN  lvs          122 shorts
   OPEN  electrical   476 pins over the slew limit at SS, worst 1.437 ns (place8010/A)
   OPEN  slack        setup -603.2 ps at SS, -235.0 at TT, -28.9 at FF
                      (func, mbist, capture; 1,286 of 34,713 endpoints at SS)
                      hold -9.8 ps at FF in func and mbist (99 endpoints, enq_desc[12] the worst)
                      hold -52.1 ps at SS, -44.3 ps at FF in shift (scan_in[15] into u_tap.data_shift[11])
   OPEN  drc          40 markers in 80 of 396 windows (M4 bends and spacing, V3, V4)
   ir                 VDD 1.84% (12.9 mV), VSS 1.43% (10.0 mV) at full load

Against run 7 (the last signed-off run, RTL of fde062e): IR drop now passes
(4.68% before, the regional grid), the router markers fell from 15,730 to
1,217 and the LVS shorts from 817 to 122, and hold at FF from -87 to
-9.8 ps; setup is worse (-505 to -603 ps, for the reason in the ECO route
section). The crossing comes from where the stitching ended chain 15, on
the TAP's data register; an entry in the sign-off configuration lists it
(commit 5701b73), and ``signoff run --only crossings`` on the same database
passes with it. The enqueue hold misses at FF are new: they follow the
ECO route, which changed every net, and were not traced.

Also from that run: ``OPEN clocks`` (port-register skew 111.8 ps at SS, 98
of 1,099 port registers over 55.6 ps; clock-pin slew 120.7 ps at TT on 24
pins), ``OPEN routing`` (4 of 28 rule items pass: M2 end-of-line keep-outs
300, M4 118, M3 94, V3 cut spacing 38 among them), ``PASS`` sdc, constrained,
exceptions and goals, ``N/A`` frozen, antenna and levels. The ``faults``
check and the record of ``runs/signoff.csv`` had not finished when the
session ended, so this run has no verdict line.
