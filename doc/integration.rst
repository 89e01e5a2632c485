Integration notes
=================

``mcs_top`` is one plane of the fabric element's multicast cell scheduler,
delivered as a flat hard block in ASAP7. It sits between the ingress queue
manager on its north side and the crossbar and egress on its south side,
and takes its clocks, resets, TAP and scan from the west. These notes give
what the chip team needs to place, connect, time and test it. The ports and
their behaviour are in the interface specification, the floorplan and
clocking in the plan.

Every measured figure below comes from run 7 (RTL of commit fde062e,
scripts of commit 2427ba4) and stands once, in the table under Figures of
run 7, so that it can be replaced from the final run. Run 7 is not signed
off, and its database does not yet contain the enqueue changes listed
under Revisions in the interface specification.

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
Figures of run 7. The mean arrival is what the chip's clock tree has to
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

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every port
carries a 4 fF load. ``rst_n`` and ``trst_n`` have no port budget. They are
asynchronous, and each is only bounded to one ``clk`` period from its pin,
with no hold check.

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
straps on M5, M6 and M7, a mesh on M8 (1.6 um wide at a 10.8 um pitch) and
vertical M9 straps 1.6 um wide at a 25 um pitch for each rail, VDD and VSS
12.5 um apart. The M9 straps are the supply pins of the abstract, and each
SRAM has its own M5 grid from its M4 supply bars to the core's M6.

The block expects bumps over it at a 50 um pitch for each rail, with the
VSS array offset from the VDD array by half a pitch in both directions, 18
bumps of each rail over the outline. Each bump is modelled as feed points
4 um apart on the M9 strap of its rail under its 16 um pad. The
coordinates are in the sign-off configuration's bump file, which ``make
bumps`` writes from the floorplan. A chip with other bump positions needs
the IR analysis run again with its own.

The specification allows a static drop of 3% per rail at 1.25 times
full-load power, which is 2.4% at full load. The block is flat and the
bumps are its sources, so this level takes the whole limit. No share is
left for the chip's own drop up to the bumps, which adds to the block's. The drop
of run 7 is in the figures table. It is well over the limit at the moment,
worst at macro 4, and it rests on the specification's estimate of 2.5 mW
per macro.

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
constraints' derates. The timer passes no clock edge through a clock gate
whose SE is held at 1, so the ``shift`` models are written with ``scan_en``
left free, and they hold the functional arcs as well. The mode SDCs still list the driving cells by port,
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
passes through a macro. The worst setup and hold paths of run 7 do not
touch a macro either.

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
flops. Run 7 misses hold on scan links (see the figures), so the chains
are shown to shift only in zero-delay simulation so far.

Figures of run 7
----------------

Run 7's database was checked by one ``make signoff``, which ran a whole
sign-off run and the project's own checks. The verdict was SIGNOFF FAIL.
Timing, clocks, electrical rules, IR drop, routing, DRC and LVS are open,
so the layout of run 7 is not clean (its route stopped after two passes).
The fault entries and the scan shift failed there for a missing simulation
model of the cloned clock gates (``ICGx2``), and passed when they were run
again with the model added. Figures marked as estimates rest on the SRAM's
typical-only model.

.. list-table::
   :header-rows: 1
   :widths: 30 38 22 10

   * - Figure
     - Run 7
     - Source
     - Estimate
   * - ``clk`` mean arrival at the registers
     - 662 ps at SS, 509 ps at TT, 425 ps at FF
     - sign-off, clocks
     -
   * - ``clk`` latest arrival (insertion)
     - 843 ps at SS, 562 ps at FF, TT not measured (limit 600 ps)
     - own clock check
     -
   * - ``clk`` skew over registers and macro clock pins
     - 230 ps at SS, 191 ps at FF (limit 95 ps)
     - own clock check
     - partly
   * - ``tck`` mean arrival at the registers
     - 172 ps at SS, 127 ps at TT, 102 ps at FF
     - sign-off, clocks
     -
   * - ``tck`` latest arrival and skew
     - 214 and 41 ps at SS, 122 and 24 ps at FF
     - own clock check
     -
   * - port-register skew from the mean, ``clk``
     - 105 ps at SS, 87 ps at TT, 76 ps at FF, with 73, 56 and 56 of the
       1,098 port registers beyond sign-off's 56 ps
     - sign-off, clocks
     -
   * - setup, ``func``, ``mbist`` and ``capture`` at SS
     - WNS -505 ps in each, 2,048 endpoints in ``func`` (enqueue to the
       write registers of banks 6 and 7)
     - sign-off, slack
     -
   * - ``enq_ready`` output at SS
     - -318 ps, from the core's reset synchronizer
     - sign-off, slack
     -
   * - hold, every mode, at FF
     - WNS -87 ps, 823 endpoints, on scan links
     - sign-off, slack
     -
   * - ``shift`` at SS
     - setup +4.61 ns, hold -80 ps on 283 endpoints (scan links)
     - sign-off, slack
     -
   * - power at full load, TT
     - 45.5 mW, of which 21.1 mW in the macros
     - sign-off, power
     - yes
   * - static IR drop at full load (limit 2.4%)
     - VDD 4.68% (32.8 mV), VSS 4.15% (29.1 mV), worst at macro 4
     - sign-off, ir
     - yes
   * - cells and area
     - 114,250 cells, 16,295.5 um2 of cells, 2,247.2 um2 of macros
     - sign-off
     -
   * - scan chains
     - 15,565 flops, 972 to 974 a chain; 1,827 lockup latches, 16 of them at
       the east turns
     - flow's chain report, own chain check
     -
   * - scan shift of the final netlist
     - all 16 chains shift a random pattern over 1,956 cycles in a
       zero-delay simulation
     - own scan shift simulation
     -
   * - MBIST through the TAP on the final netlist
     - the testbench's MBIST run passes in gate simulation
     - sign-off, gate simulation
     -
   * - routing, DRC and LVS
     - 15,730 router markers after two passes, LVS finds 817 shorts
     - sign-off, routing and lvs
     -

Timing abstract against flat timing
-----------------------------------

``make check-abstract`` compares each timing model with flat timing of the
same database and parasitics, one mode and corner a session, for a few ports
of every interface. The table gives run 7's database in ``func`` at SS (ps;
setup and hold as the required margin at the port, outputs as clock to
output). The flat figures use the mode's SDC as it stands. With its derates
and driving cells taken out, every arc equals the model's to within 0.1 ps,
which is what the check holds (2 ps at most). The differences below are
therefore the OCV that the models leave out, the driver on ``clk`` that
they leave out, and on outputs the 4 fF load that the table counts on top
of the arrival.

============== ============ ================= ================= ===============
Port           Arc          Model             Flat              Difference
============== ============ ================= ================= ===============
enq_valid[0]   setup r / f  -141.6 / -164.6   -135.4 / -160.6   -6.2 / -4.0
enq_valid[0]   hold r / f   453.8 / 459.8     536.7 / 543.9     -82.9 / -84.1
enq_desc[5]    setup r / f  -507.8 / -493.4   -499.8 / -486.4   -8.0 / -7.0
enq_desc[5]    hold r / f   555.5 / 547.3     639.9 / 634.5     -84.5 / -87.2
tdi            setup r / f  5.8 / 23.8        13.3 / 32.1       -7.6 / -8.4
tdi            hold r / f   57.3 / 76.1       79.2 / 99.0       -21.9 / -22.9
enq_ready[2]   output r / f 1461.1 / 1480.6   1582.4 / 1604.8   -121.3 / -124.2
enq_full[3]    output r / f 746.2 / 745.6     831.8 / 833.1     -85.6 / -87.5
xbar_sel[17]   output r / f 811.2 / 800.6     899.8 / 890.5     -88.6 / -89.9
rel_ptr[9]     output r / f 831.4 / 822.7     920.9 / 913.5     -89.5 / -90.8
rel_valid[0]   output r / f 783.6 / 774.7     870.9 / 863.3     -87.3 / -88.6
tdo            output r / f 371.2 / 367.7     408.0 / 406.2     -36.8 / -38.5
============== ============ ================= ================= ===============

At FF the differences are smaller: about -20 ps on enqueue setup, -37 to
-40 ps on enqueue hold and about -38 ps on the outputs. The ``shift`` model
of run 7 had arcs on only 5 of the 16 ``scan_in`` and ``scan_out`` ports,
because the timer stopped the clock at the gates with ``scan_en`` held at 1.
The models are now written with ``scan_en`` free. This comparison has not yet
been made on a database of the reopened RTL.
