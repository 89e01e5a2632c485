Clock trunk trials A, A2 and B
==============================

RTL of commit 871f7fa. Each trial runs the tree stage (``flow/cts.tcl``)
of the working tree's scripts, from copies of the flow and constraint
folders, on run 14's chained database (``3_2_chains.odb``, which is run
10's), at four threads, so that the trials start from the same placement
as the tree of runs 10 to 14. Trial B alone went on to one pass of
detailed routing, bounded, to measure its routed clock; no trial has the
global-route repair, an ECO stage or a sign-off run, so no figure here is
a sign-off figure. The question was finding 3 of the closure work
and the plan's clocking section: whether a trunk drawn from the outline
lowers the insertion delay and the spread that the tree builder's own tree
gives.

What the tree builder's tree does
---------------------------------

``scripts/clock_arrivals.tcl`` on run 14's final database (SS extraction,
derates off) traces its latest sink through the tree:

.. code-block:: text

   clk port -> wire17252 (x = 115 um, 135.2 ps) -> clkbuf_0_clk (x = 216 um, 248.2 ps)
     -> five delay buffers (353.0 ps) -> clkbuf_1_1_0_clk ... -> clkbuf_leaf_73_clk (632.7 ps)
     -> clock gate clone (709.2 ps) -> two levels below it (796.9 ps) -> register (818.5 ps)

The port net runs 216 um to the tree's root at the centre of the sinks,
with one buffer that repair put on it, and the register tree and the
clock gates' tree part at that buffer. The builder evens the two trees with
chains of up to nine BUFx16f delay buffers (``delaybuf_*``), so over 500
ps of every sink's latency lies past the point where launch and capture
part. The clock cells of run 13's and run 14's final databases are the
same (3,583 drivers of clock nets, same names, masters and places), so
the second ECO round changed no clock cell; run 14's wider spread comes
from the new route of the clock nets alone.

The trunk
---------

``flow/clock_trunk.tcl``, sourced by ``flow/cts.tcl`` before the tree
builder (``CLOCK_TRUNK=0`` leaves it out):

- a BUFx24 root beside the ``clk`` pin, two BUFx24 repeaters along the
  middle of the core (y = 43.2 um) and a BUFx24 at its centre, 72 um
  apart at most;
- from the centre a binary tree along the length: BUFx24 branch buffers at
  the centres of the halves and of the quarters, and a BUFx16f tap at the
  centre of each eighth, so that every tap lies 189 um of wire from the
  centre;
- every sink of ``clk`` (registers, clock gate clones, the lockups of the
  east turns, the TAP's clock select) moves to the tap of its eighth: 479,
  438, 627, 1,003, 1,105, 686, 572 and 458 sinks from west to east;
- the trunk nets, the ``clk`` port net included, get a non-default rule of
  double width and spacing (``clock_trunk``), which the global route keeps;
- the tree builder then builds only the nets that the script lists
  (``-clk_nets``): the eight taps and the 731 nets behind the clock gates
  and the TAP's clock select.

The steps after the builder stay as they were: a leaf buffer for each
macro, delay buffers on branches more than 25 ps ahead of the mean, the
macro pins on their leaf, the lockups by measured skew, setup and hold
repair.

Trial A: the trunk alone
------------------------

The builder and the delay steps ran (mean 431.1 ps at SS, 193 branches
delayed by 217 buffers, 923 lockups against run 10's 1,784). Setup repair
started at -94.7 ps (TNS -10.3 ns, 117 endpoints; run 10: -73.8 ps, -3.7
ns, 157) and was stopped after 440 of its 800 moves at -18.5 ps, because
of what trial A2 showed.

Trial A2: A's tree without repair, and a global route
-----------------------------------------------------

A2 saved the database right after the tree (``4_cts_tree.odb``) and routed
it globally with the route stage's options, the trunk nets at their rule.
Every macro's clock pins had gone on a net behind one of the BUFx4f delay
buffers, up to 83 ps later than the flops beside them (bank 6's pins at
555.8 ps against a mean of 489 ps): the delay step had moved the macro leaf
buffer's four registers behind a delay buffer, and the macro pins then went
to the nearest leaf, which was that delay buffer's net (review row C36).

The global route took 22 minutes and left 4 overflow (2 on M4, 2 on M6;
run 10's first global route: 8), so the rule on the trunk nets costs the
router nothing that it cannot place. On its guides, before any repair at
the tree stage, setup read -293.5 ps at SS with TNS -54.1 ns, against
-337.8 ps and -128.8 ns for run 10's tree after its repair.

Trial B: the macro leaves fixed
-------------------------------

A macro's own leaf buffer now counts as a branch as a whole, so a delay
goes in front of it and its registers stay on its net, and the macro pins
go on the nearest of the macro leaf nets first (``flow/clock_tree.tcl``,
``flow/cts.tcl``). Every macro went on its own leaf, 3.3 um from its
buffer, within -10.2 to +1.8 ps of the flops' mean at SS. Setup repair
started at -49.7 ps (TNS -9.4 ns, 116 endpoints) and ended at +0.026 ps
after 733 resizes, 2 buffers and 15 removals; hold repair added 3,459
buffers. The stage took 80 minutes, against 42 for run 10's.

B's database was then routed globally by the route stage's first session
(``flow/global_route.tcl``, the trunk nets at their rule): 21 minutes, 7
overflow (1 on M2, 5 on M4, 1 on M6), 1,646,471 um of wire (run 10's first
global route: 8 overflow, 1,674,127 um). On its guides, with the flow's
SDC, setup read -265.6 ps at SS with TNS -48.4 ns, against -337.8 ps and
-128.6 ns for run 10's tree on the same placement. By class (the flow's
failing-path report on the guides of each, ps):

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Trial B
     - Run 10
   * - part A: ``u_match.free_mask`` to the request registers
     - -265.6 (616 paths)
     - -337.8 (985)
   * - the enqueue's arrival count to ``enq_full``
     - -211.1
     - -278.3
   * - the enqueue's arrival count to the occupancy count
     - -138.0
     - -137.3
   * - the lane-head choice (``read_pointer_q``) to the banks' write registers
     - not among the failing classes
     - -166.6
   * - a lane entry's input number to a bank port's valid
     - -163.8
     - -96.9
   * - the banks' ``phase`` to the window clock gates
     - -155.2
     - not among the failing classes
   * - the banks' ``phase`` to the release registers (``rel_ptr``, ``rel_fanout``)
     - -141.3, -108.5
     - -54.3, -78.0
   * - part B: the request registers to ``u_match.free_mask``
     - -98.1
     - -90.8

The banks' phase paths lost what part A gained. Their worst, bank 5's
``phase[1]`` to a window clock gate's enable, launches at 474.6 ps behind
one of the delay buffers (the phase register sits on an early branch) and
is captured at the clock gate's own clock pin at 354.4 ps, on the
neighbouring tap's tree; a clock gate is clocked a gate and a subtree ahead
of its registers by construction, and the 120 ps between them is the
largest single term of the path. Its data path is not repaired yet at this
stage (a NAND2x1 with 447.7 ps of output slew), which the global-route
repair and the ECO would change.

.. list-table:: Clock arrivals at the registers and macro pins, ``func``, derates off (``scripts/clock_arrivals.tcl``)
   :header-rows: 1

   * - Database
     - Parasitics
     - SS earliest to latest (spread)
     - FF earliest to latest (spread)
   * - run 10's tree stage (the tree of runs 10 to 14)
     - placement estimate
     - 602.9 to 714.5 ps (111.6)
     - 394.7 to 497.1 ps (102.4)
   * - trial B's tree stage
     - placement estimate
     - 437.7 to 512.1 ps (74.3)
     - 293.4 to 343.7 ps (50.3)
   * - trial A2's tree, before the lockups and repair
     - placement estimate
     - 438.3 to 555.8 ps (117.5; the macros behind delay buffers)
     - 294.6 to 370.3 ps (75.7)
   * - run 10's first global route
     - guides
     - 586.0 to 706.7 ps (120.7)
     - 358.7 to 450.0 ps (91.2)
   * - trial A2's global route
     - guides
     - 395.9 to 520.1 ps (124.3; 93.1 without the lockup of an east turn at 395.9)
     - 249.9 to 335.3 ps (85.4)
   * - trial B's global route
     - guides
     - 403.4 to 532.3 ps (128.8; 102.9 without the lockup of an east turn at 403.4)
     - 256.4 to 349.2 ps (92.8)
   * - trial B's one-pass detailed route
     - extraction of its wires
     - 440.4 to 587.9 ps (147.5; 117.8 without the lockup of an east turn)
     - 293.8 to 399.5 ps (105.7)
   * - run 10's two-pass detailed route
     - extraction of its wires
     - 588.3 to 791.8 ps (203.4)
     - not run
   * - run 14's final database
     - sign-off's extraction
     - 612.1 to 818.5 ps (206.4)
     - not run

.. list-table:: The tree stage, trial B against run 10 (the tree of runs 10 to 14)
   :header-rows: 1

   * - Figure
     - Trial B
     - Run 10
   * - mean ``clk`` arrival at SS and FF (flow's report)
     - 436.6 and 272.4 ps
     - 570.2 and 350.1 ps
   * - setup at SS after repair (flow SDC, placement estimate)
     - +1.9 ps, TNS 0
     - -10.0 ps, TNS -17.6 ps
   * - hold buffers
     - 3,459, 1.56% of cell area
     - 5,510, 2.44%
   * - lockup latches added by measured skew
     - 916
     - 1,784
   * - cells, cell area
     - 112,217, 16,140.7 um2
     - 114,936, 16,457.9 um2
   * - SLVT share
     - 21.8%
     - 21.2%

Trial B's detailed route
------------------------

B's global route was routed in detail by the route stage's script
(``flow/detail_route.tcl``, 12 threads, ``ROUTE_ITERATIONS=0``, so one
pass) once the release run had ended: a first try at 6 threads beside the
release run was stopped at 30% of its pass at 27.8 GB, with 3 GB of the
machine left. The pass took 30 minutes (37 with loading and the antenna
check, peak 40.7 GB) and left 64,935 markers and no unrouted net (run 10's
first pass: 69,271). The database was extracted with the kit's rules
(``extract_parasitics``) and traced with ``scripts/clock_arrivals.tcl``:

.. code-block:: text

   trial B, one pass, derates off   SS 440.4 to 587.9 ps (147.5; 470.1 to 587.9 without
                                       the lockup of an east turn)
                                    FF 293.8 to 399.5 ps (105.7)
   sinks by arrival at SS           470-530 ps: 16,345 of 16,692; 530-588 ps: 346
   run 10, two passes               SS 588.3 to 791.8 ps (203.4)
   run 14, final database           SS 612.1 to 818.5 ps (206.4)

The latest sinks are bank 3's write registers (587.9 ps) and the
enqueue's lane entries (576.5 ps), each below a clock gate clone that
hangs on a slow leaf of its tap's tree: bank 3's write gate clone sits on
a leaf net that takes 97 ps from its buffer at (142.2, 58.6) um, and two
more levels follow the clone. The picture ``runs/trunkB_clock.png`` shows
B's routed clock nets by layer, the trunk the long M6 line at mid-height;
``runs/run14_clock.png`` shows run 14's for comparison.

The one pass is not the two of run 10's route, and neither is the route
that an ECO stage leaves; the figure is the first measure of the trunk
after a detailed route, not its final one.

Reading
-------

At the tree stage the trunk takes about 200 ps off the insertion delay at
SS and a third off the spread, and it needs fewer hold buffers and half the
lockups. The step that doubled the builder's spread is the detailed route
(run 10: 111.6 ps at the tree stage, 120.7 on the guides, 203.4 after two
passes); the trunk's went from 74.3 to 102.9 (guides) and 117.8 ps after
one pass, with the lockup of an east turn left out, and its latest sink
from 512.1 to 587.9 ps against the builder's 714.5 to 791.8 ps. The own
clock check (``scripts/check_clocks.tcl``, ``func``, on the one-pass route
and its extraction), which also counts the lockups' falling edges, gives
a skew of 166.8 ps at SS and 125.7 ps at FF and an insertion of 628.3 ps
at SS and 425.6 ps at FF (run 14's final database: 232.1 and 197.9 ps,
855.8 and 574.9 ps); ``tck`` passes. So the routed trunk still misses the
plan's 95 ps of skew, on the tail of 346 sinks below clock gate clones on
slow leaves (without them the sinks lie within 60 ps), and the 600 ps of
insertion at SS by 28 ps. On the first
global route the trunk moved part A and the enqueue's count to ``enq_full``
by 72 and 67 ps, and the banks' phase paths the other way: to the release
registers by 31 to 87 ps, and to the window clock gates into a class of
their own at -155.2 ps.

Not done
--------

- The detailed route of trial B is one pass long and ran without the
  global-route repair, so its setup figures mean nothing and were not
  taken; the own clock check with the derates on, sign-off's clocks check
  and the port-register skew were not run on it.
- The flow's later stages (global-route repair, the full route, ECO) have
  not run on a trunk database; the flow's default is the trunk from commit
  832fff6 on, so the next full run is the first.
- The slow leaves that carry the clock gate clones of the tail are the
  tree builder's; nothing was changed for them.
- The clock nets are not routed ahead of the signals; the trunk nets only
  keep their rule.
