Integration notes
=================

``mcs_top`` is one plane of the fabric element's multicast cell scheduler,
delivered as a flat hard block in ASAP7. It sits between the ingress queue
manager on its north side and the crossbar and egress on its south side,
and takes its clocks, resets, TAP and scan from the west. These notes give
what the chip team needs to place, connect, time and test it. The ports and
their behaviour are in the interface specification, the floorplan and
clocking in the plan.

Every measured figure below comes from run 16, the hand-off database:
run 15's route (RTL of commit 328b71a, the current RTL; constraints of
176f0ea; the clock trunk) after the threshold-voltage ECO of commit
c134873, which changed threshold voltages only and left every cell in
place and every wire as routed. Each figure stands once, in the table
under Figures of run 16, unless it names another run. The views were built
from run 16's final database (``make views``, ``make check-abstract``).
Run 16 is not signed off: one whole ``signoff`` run on it (with
``--record``) left setup, hold, the clocks and the electrical rules open and passed the other 27 checks
(SIGNOFF OPEN) (see the table).

Outline and pins
----------------

The die is 432.864 by 86.4 um, with its long side running east to west and
a 2.16 um margin between the die edge and the core on every side. Pins are
on M5 along the north and south edges and on M4 along the west edge, 0.024
um wide on the routing tracks and 0.096 um deep. The floorplan places them
in this order:

* north, in the middle half of the edge and clear of the macro columns:
  lane 0 to lane 3, each as ``enq_valid``, ``enq_ready``, ``enq_type``
  (lane 0 only), ``enq_input``, ``enq_desc`` and that lane's eight
  ``enq_full`` bits, low bits first;
* south, in the middle half: ``xbar_valid``, ``xbar_sel`` in output order,
  then the release stream lane by lane (``rel_valid``, ``rel_type`` on lane
  0, ``rel_input``, ``rel_ptr``, ``rel_fanout``, ``rel_seq``);
* west, 41 pins at a 1 um pitch around the middle of the edge:
  ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``, ``tck``,
  ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_out``.

No pin is on the east edge.

Clocks
------

``clk`` and ``tck`` enter at their west-edge pins and are asynchronous to
each other. The ``clk`` tree is built from its pin and spans the whole
length, so its latest sinks are at the east end. ``tck`` reaches only the
TAP, which sits at the west end. Both trees are inside the block, and the
chip delivers each clock to its pin only. The insertion delays, as the mean
and the latest arrival at the block's registers, are in the table under
Figures of run 16. The mean arrival is what the chip's clock tree has to
balance against (see Port timing).

In scan test ``clk`` also clocks the TAP, and ``tck`` is not used. The
shift clock runs at up to 100 MHz and the capture clock at up to 900 MHz
(see Scan in the interface specification).

Port timing
-----------

Every port delay counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The constraints take as reference the
register whose arrival lies nearest that mean at every corner. A neighbour
whose flops see the clock at the block's pin time plus the mean arrival
therefore gets the whole external budget below, and the block's insertion
delay drops out. What is left inside the block is each port register's
offset from the mean, the port-register skew in the figures table.

===================================== ========= ======================== ==========================
Ports                                 Clock     Input delay, max and min Output delay, max and min
===================================== ========= ======================== ==========================
``enq_valid``, ``enq_type``,          ``clk``   500 ps, 0
``enq_input``, ``enq_desc``
``enq_ready``, ``enq_full``           ``clk``                            500 ps, 0
``xbar_valid``, ``xbar_sel``,         ``clk``                            555 ps, 0
``rel_*``
``scan_in``, ``scan_en``              ``clk``   40% of the period, 0
``rst_n`` in ``shift``, ``capture``   ``clk``   40% of the period, 0
``scan_out``                          ``clk``                            40% of the period, 0
``tms``, ``tdi``                      ``tck``   16 ns, 0
``tdo``                               ``tck``                            16 ns, 0
===================================== ========= ======================== ==========================

The ``clk`` period is 1.111 ns in functional use, MBIST and scan capture,
and 10 ns in scan shift. In the two scan modes the TAP runs on ``clk``, so
``tms`` and ``tdi`` take the scan input budget, and ``tdo``, which changes
on the falling edge, is timed with 40% of the period to the next falling
edge of ``clk``. In functional use ``tdo`` changes at the falling edge of
``tck``, 20 ns into the period, which leaves 4 ns before its 16 ns output
delay.

In ``shift`` no case analysis holds ``scan_en``, although the tester keeps
it at 1 while the chains shift. OpenSTA passes no clock edge through a
clock gate whose SE pin is held at 1, and more than half of the chain flops
sit behind a gate, so they would go untimed. The port is timed by its
budget instead, and the capture paths are timed at the shift period beside
the chains.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every port
carries a 4 fF load. In ``func`` and ``mbist``, ``rst_n`` and ``trst_n``
have no port budget. They are asynchronous there, and each is only bounded
to one ``clk`` period from its pin, with no hold check. ``trst_n`` keeps
that bound in the scan modes. In ``shift`` and ``capture`` the core's reset
synchronizer is bypassed and the tester drives ``rst_n`` in step with
``clk``, so ``rst_n`` has the scan input budget and keeps its hold check.
It is checked at the MBIST sequencer's reset terms, which reset every core
register, and for recovery and removal at the reset synchronizers.

Resets
------

``rst_n`` resets the core and ``trst_n`` the TAP. They are independent, may
be applied alone or together in any order, and both are asserted
asynchronously. Their minimum lengths and what each one clears are given
under Resets in the interface specification. At power-up we expect the
chip to hold both low with ``clk`` running, because the core registers
take the reset synchronously and need clock edges while it is held.
``trst_n`` needs no ``tck`` while it is low, and the TAP follows ``tms``
from the third rising edge of ``tck`` after its release.

``enq_ready`` falls as soon as ``rst_n`` falls, so the queue manager sees
no ready while the core is in reset. An MBIST run needs ``rst_n`` released
before the start is written, and a core reset during a run aborts it. In
scan test (``test_mode`` high) ``rst_n`` is a synchronous input that the
tester drives in step with ``clk``, and ``trst_n`` has no effect.

Power grid
----------

The block carries its own grid: the M1 and M2 rails of the cell rows,
straps on M5, M6 and M7, a mesh on M8 (1.6 um wide at a 5.4 um pitch for
each rail) and vertical M9 straps 1.6 um wide at a 25 um pitch for each
rail, VDD and VSS 12.5 um apart. The M9 straps are the supply pins of the
abstract, and each SRAM has its own M5 grid from its M4 supply bars to the
core's M6.

The block expects bumps over it at a 50 um pitch for each rail, with each
pad centred on an M9 strap of its own rail. The VSS array therefore sits
12.5 um west and 25 um north of the VDD array. Positions are measured from
the south-west corner of the outline:

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns, x (um)
     - Rows, y (um)
     - Bumps
   * - VDD
     - 19.66 to 419.66, every 50
     - 6.25 and 56.25
     - 18
   * - VSS
     - 7.16 to 407.16, every 50
     - 31.25 and 81.25
     - 18

A bump is then 28 um from the nearest bump of the other rail, and the
nearest strap of the other rail is 12.5 um from its centre, outside its
16 um pad. Note that an array with the rails half a pitch apart in x does
not fit this grid, because every VSS pad would lie on a VDD strap. Each
bump is modelled as feed points 4 um apart on its strap under its pad. The
coordinates are in the sign-off configuration's bump file, which ``make
bumps`` writes from the floorplan. The script stops if a pad has no strap
of its own rail under it or covers a strap of the other rail.

The chip must place the block so that a VDD bump lies at x = 19.66 um,
y = 6.25 um from its south-west corner, because the drop below has been
analysed at that alignment only. The straps fix the columns, but the rows
follow the block's height in the chip's bump array. The analysis counts a
bump only where its centre lies over the straps (y 2.15 to 84.25 um), so
both rails keep two rows only while the first VDD row lies 2.2 to 10.0 um
or 27.2 to 34.2 um above the south edge. In the other 70% of positions
one rail has a single row, and some cell rows are then up to 50 um from
its bumps in y instead of 29 um. No such position has had a sign-off IR
run. On a trial database a single row raised the drop by 1.3 to 3
times, which would take VDD past the limit (run record "Bump arrangement
and alignment", Estimates). A chip with other bump positions needs the IR
analysis run again with its own, and ``scripts/bump_sources.tcl`` takes
the height of the first VDD row from ``BUMP_ROW_Y`` for that.

The specification allows a static drop of 3% per rail at 1.25 times
full-load power, which is 2.4% at full load. The block is flat and the
bumps are its sources, so this level takes the whole limit. No share is
left for the chip's own drop up to the bumps, which adds to the block's.
Run 16's sign-off run gives 1.61% on VDD and 1.35% on VSS with the bumps
above, so about 0.8 of the 2.4 points are left on VDD for the chip's grid
up to the bumps if the chip holds the same total. Both rest on the
specification's estimate of 2.5 mW per macro.

Routing layers and keep-outs
----------------------------

Signals inside the block use M1 to M7, and M8 and M9 carry only power. The
abstract obstructs every layer from M1 to M9 over the outline, so chip
nets cannot cross the block and go around it. The pins are reached from
outside the outline: the north and south pins on M5 and the west pins on
M4. The 2.16 um margin keeps the block's cells away from its edge. Inside,
each macro has a 2.16 um halo free of cells. No chip-level halo around the
block has been set or checked.

Hand-off views
--------------

``make views`` builds every hand-off view from the final database into the
``views`` folder beside it:

====================================== ========================================================
View                                   Contents
====================================== ========================================================
layout (GDS)                           the routed layout, kit cells as instances, the SRAMs as
                                       empty cells
abstract (LEF)                         outline, signal pins, the M9 supply pins, and
                                       obstructions over the whole outline on every layer used
netlist                                the final netlist without fill, decap and tap cells
parasitics (SPEF), slow and fast       extracted from the routed layout; the kit has one rule
                                       set, so both files are the same
constraints (SDC), one per mode        ``func``, ``mbist``, ``shift`` and ``capture``, with the
                                       port delays against the reference register
timing models (Liberty)                ``func`` and ``shift``, each at the slow (SS) and fast
                                       (FF) corner, without OCV; only the ``shift`` models
                                       have arcs on the scan ports
chain order table                      every chain element from ``scan_in`` to ``scan_out``,
                                       traced in the final database
====================================== ========================================================

Each mode and corner is made in an OpenROAD session of its own. With both
corners loaded in one session the fast model once took the slow
clock-to-output delays, so a session reads the cell Liberty of its own
corner, the SRAM's Liberty, that corner's parasitics and the mode's
constraints, with propagated clocks. The timing model carries the block's
own insertion delay and no source latency. It is written without a driving
cell on any port, because the timer would otherwise count the constraint's
``BUFx4_ASAP7_75t_R`` into every arc. On run 7's database that added about
62 ps at SS (20 ps at FF) on ``clk`` and 33 ps on ``tck``, and would make
hold at the chip level look better than it is. The chip times the ports
with its own drivers and applies its own OCV, since the models leave out the
constraints' derates. Since ``scan_en`` is free in ``shift``, the ``shift``
models hold the functional arcs as well. The mode SDCs still list the driving cells by port,
for timing the block on its own. The abstract is written by the slow
``func`` session, with the obstructions widened over every occupied layer.

Estimates
---------

The SRAM (``fakeregfile_128x64``) has a typical Liberty view only, which
the flow and sign-off use at every corner, with a derate of 10% in place
of the 5% of the cells. Its power is the specification's estimate of 2.5
mW per macro, because the view's own internal power is a placeholder. The
following therefore rest on the typical-only model and are estimates:

* the power of the block and the static IR drop;
* every timing path that starts or ends at a macro (the refill reads and
  the SRAM writes), and the minimum-period check at the macro clock pins;
* the clock insertion and skew at the 16 macro clock pins, through their
  pin capacitance.

The port arcs of the timing models end and start at registers, so no arc
passes through a macro. The worst setup and hold paths of run 16 do not touch
a macro.

Test
----

The TAP's instruction codes, the IDCODE, the MBIST procedure with its
pattern and the scan protocol are in the interface specification
(sections Test access port, Memory BIST and Scan). A whole MBIST pattern,
from any TAP state to the status read, takes 103 periods of ``tck``, about
4.1 us at 25 MHz.

The 16 chains are stitched in placement order, each running east along its
band and back, so that both ends lie on the west edge. A lockup latch sits
at each east turn, and another wherever a link's clock skew at FF exceeds
the 15 ps shift hold margin. The chain order table gives each chain's
length, its elements in order from ``scan_in``, and which of them invert.
The flow writes it from the final database with the other views, and a
pattern must be generated from the table of the database that is
delivered. A full load takes as many shift edges as the longest chain has
flops, 989 on run 16. The chains are shown to shift in a zero-delay
simulation of the final netlist; the shift mode's hold figure at FF is in
the table.

Figures of run 16
-----------------

Run 16's final database was checked by one whole ``signoff`` run with
``--record`` (every check, the RTL's and the planted faults' included;
27 passed, SIGNOFF OPEN) and by every own check. Slack, clocks and
electrical rules are open, so the layout of run 16 is not signed off. Figures marked
as estimates rest on the SRAM's typical-only model.

.. list-table::
   :header-rows: 1
   :widths: 30 38 22 10

   * - Figure
     - Run 16
     - Source
     - Estimate
   * - ``clk`` latest arrival (insertion)
     - 579.2 ps at SS in ``func`` and ``mbist``, 620.0 ps in ``shift`` and
       ``capture``; 375.2 to 382.6 ps at FF (limit 600 ps)
     - own clock check
     -
   * - ``clk`` skew over registers and macro clock pins
     - 156.3 ps at SS, 108.6 ps at FF (limit 95 ps)
     - own clock check
     - partly
   * - ``tck`` latest arrival and skew
     - 193.4 and 15.7 ps at SS, 109.5 and 8.8 ps at FF
     - own clock check
     -
   * - setup, ``func``, ``mbist`` and ``capture`` at SS
     - WNS -67.3 ps in each, 10 of 33,922 endpoints (33,929 in
       ``capture``), TNS -0.27 ns (part A of the match iteration, the
       enqueue's read pointer to the bank-port choice, part B); met at TT
       and FF
     - sign-off, slack
     -
   * - hold
     - at FF -14.1 ps on 81 endpoints in ``func`` and ``mbist``, -14.3 ps
       on 82 in ``shift`` and ``capture`` (``enq_desc[3]`` into a lane
       entry); met at TT and SS
     - sign-off, slack
     -
   * - slew and capacitance
     - 252 pins over the slew limit at SS, worst 0.505 ns (a pin of match
       slice 2), 140 at TT, 134 at FF; 2 pins over the capacitance limit at
       SS and 3 at TT and FF, worst 25.97 fF against 23.04 fF
     - sign-off, electrical
     -
   * - power
     - 46.61 mW (sign-off's power check; activity from a run without cell
       delays, so glitch power is left out; 2.5 mW per macro from the
       specification)
     - sign-off, power
     - yes
   * - static IR drop at full load (limit 2.4%)
     - VDD 1.61% (11.2 mV), VSS 1.35% (9.5 mV), with the bumps under Power
       grid
     - sign-off, ir
     - yes
   * - cells and area
     - 115,033 cells, 16,471.3 um2 of cells, 2,247.2 um2 of macros
     - flow's final report, sign-off
     -
   * - scan chains
     - 15,728 scan flops and 86 TAP flops, 988 to 989 a chain; 1,005
       lockup latches, 16 of them at the east turns
     - own chain check
     -
   * - scan shift of the final netlist
     - all 16 chains shift a random pattern over 1,986 cycles in a
       zero-delay simulation
     - own scan shift simulation
     -
   * - MBIST through the TAP on the final netlist
     - the testbench's runs, the MBIST run with its planted faults and the
       status handshake cases among them, pass in gate simulation on both
       netlists (24 of 24)
     - sign-off, gate simulation
     -
   * - ``rst_n`` in ``shift`` and ``capture``
     - timed as an input with the scan budget (sign-off's sdc and
       constrained checks pass); in sign-off's ``capture`` reports its
       recovery is met by 222.2 ps at SS and its removal by 24.6 ps at FF;
       its data paths to the MBIST sequencer were not listed on their own
     - sign-off, sdc, constrained and slack reports
     -
   * - routing, DRC and LVS
     - the route of run 15: 0 router markers after 14 passes, 0 unrouted
       nets; sign-off's routing check passes every rule item; no DRC marker in the 80 of
       396 windows checked; LVS 7 of 7 items
     - sign-off, routing, drc and lvs
     -

Sign-off's clocks check of run 16 puts the mean ``clk`` arrival at the
registers at 460.2 ps at SS, 354.1 ps at TT and 294.2 ps at FF; this is
what the chip's clock tree has to balance against. In ``func``, ``mbist``
and ``shift`` every port register lies within sign-off's 55.6 ps of that
mean at every corner. In ``capture`` one does not: ``u_tap.tdo``, the
TAP's falling-edge register, which ``clk`` clocks in the scan modes, lies
142.0 ps after the mean at SS (99.2 ps at TT, 77.7 ps at FF). Clock-pin
slew reaches 90.2 ps at TT on 32 pins against 60 ps.

Timing abstract against flat timing
-----------------------------------

``make check-abstract`` compares each timing model with flat timing of the
same database and parasitics, one mode and corner a session, for a few ports
of every interface. The table gives run 16's final database in ``func`` at
SS (ps; setup and hold as the required margin at the port, outputs as clock
to output), from the check's report of that run (``abstract_func_slow.txt``). The flat figures use the mode's SDC as it stands. With its derates and
driving cells taken out, every arc equals the model's to within 0.1 ps,
which is what the check holds (2 ps at most); it passed in ``func`` and
``shift`` at SS and FF. The differences below are therefore the OCV that the
models leave out, the driver on ``clk`` that they leave out, and on outputs
the 4 fF load that the table counts on top of the arrival.

============== ============ ================= ================= ===============
Port           Arc          Model             Flat              Difference
============== ============ ================= ================= ===============
enq_valid[0]   setup r / f  -68.9 / -69.0     -45.3 / -45.8     -23.6 / -23.2
enq_valid[0]   hold r / f   313.8 / 308.2     350.9 / 345.7     -37.1 / -37.4
enq_desc[5]    setup r / f  -251.5 / -241.1   -217.2 / -207.9   -34.3 / -33.3
enq_desc[5]    hold r / f   300.4 / 295.2     340.3 / 337.9     -39.9 / -42.7
tdi            setup r / f  197.9 / 184.1     209.7 / 194.2     -11.7 / -10.1
tdi            hold r / f   -127.0 / -106.3   -102.2 / -79.7    -24.8 / -26.6
enq_ready[2]   output r / f 703.1 / 703.4     750.6 / 752.7     -47.5 / -49.3
enq_full[3]    output r / f 616.5 / 613.5     658.2 / 656.9     -41.6 / -43.4
xbar_sel[17]   output r / f 651.7 / 642.0     695.1 / 686.9     -43.4 / -44.9
rel_ptr[9]     output r / f 692.6 / 683.0     737.9 / 729.6     -45.4 / -46.6
rel_valid[0]   output r / f 658.8 / 645.9     702.1 / 690.3     -43.3 / -44.4
tdo            output r / f 369.4 / 360.0     405.1 / 397.2     -35.8 / -37.2
============== ============ ================= ================= ===============

At FF the differences are smaller: -15.0 to -21.0 ps on the enqueue setup
arcs, -21.4 to -24.3 ps on the enqueue hold arcs and -26 ps on
``enq_ready[2]``. In ``shift`` at SS, ``scan_in[3]`` has a setup of -268.9 /
-261.2 ps and a hold of 313.1 / 309.6 ps in the model, and ``scan_out[3]`` a
clock to output of 609.0 / 604.9 ps.
