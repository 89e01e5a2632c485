Run 9: repair at global route, detailed route to its end
=========================================================

RTL of commit eb16b20 (as run 8). Stage scripts of commit 1ce8c7e, built
from synthesis in an empty folder by ``make groute NUM_THREADS=12`` and then
``make route NUM_THREADS=12``.

Changes against run 8, each from run 8's reports:

* the flow SDC no longer puts ``tms`` and ``tdi`` into ``tck`` registers, or
  ``tdo`` out of them, under the crossing bound of one ``clk`` period; no
  mode has that pairing, and in run 8 the tree stage's setup repair spent
  its 800 moves on it;
* each bank's write stage is spread over a grid of slots in its eighth of
  the enqueue span, in the upper 20 rows of the north band, instead of on
  one point;
* setup and hold repair on the global route's parasitics, with an
  incremental global route of the nets that it changed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global placement
     - 33.9 min
     - timing-driven pass at 30% overflow, +0.94% area
   * - detailed placement
     - 8.9 min
     - 105,495 cells, 14,784.4 um2, WNS -5.6 ps (run 8: -4.1), one lane
       reset path to ``enq_ready``
   * - clock tree and repair
     - 47.0 min
     - 116,843 cells, 16,738.9 um2, WNS -25.8 ps (run 8: -85.5), 6,386 hold
       buffers (2.78%), 1,550 lockups by measured skew
   * - global route
     - 33.4 min
     - overflow 6, all on M4 at the west edge of the match fence (run 8: 0);
       WNS -314.2 ps before repair (run 8: -420.0)
   * - repair at global route, incremental route
     - 74.7 min
     - setup repair to -133.7 ps (129 endpoints) on the first route; after
       hold repair and the incremental route, 119,221 cells, 16,921.3 um2,
       WNS -286.1 ps, TNS -29,795 ps

Tree stage
----------

With the TAP ports out of the crossing bound, the tree stage's setup repair
worked on part A of the iteration and the enqueue, and ended at -25.8 ps
(run 8: -85.5 ps on ``tms``, -38.4 ps elsewhere). The worst paths left are
``enq_valid`` into the lanes' clock-gate clones and ``scan_in`` into the
TAP's synchronizers.

.. code-block:: text

   setup WNS at SS        -25.8 ps
    -25.8      1      5  enq_valid -> u_enqueue.g_lane.g_entry.u_gate.u_icg_clone2
    -19.4      1      1  scan_in -> u_tap.g_fail_sync.u_sync.first_stage
     -4.8      5     18  u_enqueue.read_pointer -> u_enqueue.g_bank_port.desc_q
   hold buffers           6386, 465.5 um2, 2.78% of 16738.9 um2 of cells (limit 8%)
   clk mean arrival slow  551.9 ps
      463.0   648.8 latency (185.8 skew, estimated, SS)
   lockups: 16273 links measured, worst skew 90.6 ps, 1550 lockups added

The estimated register skew grew from 157 ps (run 8) to 186 ps, so the tree
builder's default structure again sets the clock figures (review row C17).

Global route
------------

The first route left 6 overflow on M4, all at the west edge of the match
fence around (128 to 136, 50 to 53) um, and one at (304, 51) um. The
congestion map (``run9_congestion.png``) shows the whole fence at 80 to
100% of its capacity, as in run 8.

.. code-block:: text

   M2              626486        395776           63.17%             0 /  0 /  0
   M4             1151358        689074           59.85%             1 /  0 /  6
   M6              831409        476296           57.29%             0 /  0 /  0
   Total          5553984       2517085           45.32%             1 /  0 /  6

Before repair the worst slack was -314.2 ps (run 8: -420.0 ps). Setup
repair on the route's parasitics took it to -133.7 ps with 129 endpoints
left (1,968 cells resized, 70 buffers, 10 clones), and hold repair then
ran to -47 ps at its worst endpoint within its 10 ps margin. After the
incremental route of the changed nets the stage reports -286.1 ps:

.. code-block:: text

   setup WNS at SS        -286.1 ps
   setup TNS at SS        -29795.0 ps
   -286.1      8     19  u_enqueue.read_pointer -> u_enqueue.g_bank_port.u_gate.u_icg_clone1
   -272.1    243     21  u_enqueue.read_pointer -> u_enqueue.g_bank_port.desc_q
   -202.2      5     19  u_enqueue.g_lane.g_entry.desc -> u_enqueue.g_bank_port.valid_q
   -186.6      2     10  u_enqueue.g_lane_reset.u_reset_sync.stages -> enq_ready
   -180.8    208     18  u_match.free_mask -> u_match.g_slice.u_slice.request_q

The worst path, a lane's read pointer into bank 6's write-stage clock gate,
is 19 cells deep and spends 404 ps in one ``OR4x2`` that drives the gate
clones, after an ``AND2x4`` with 58 loads (120 ps). Its capture clock
arrives 90 ps before its launch clock (644 against 553 ps), because the
stage's gated branch is shallower than the lanes' free one. The selection
of each bank's write from the four lane heads is therefore still too deep
for one cycle on routed wires, even with the stage beside it; the repair
cannot shorten it, and the hold repair and the rerouted nets gave back
half of what the setup repair had won. This is a matter for the RTL (a
lane-head choice registered per bank before the select of the entry), and
for the clock structure, not for more repair at this stage.

Detailed route
--------------

The route bounded at 16 passes was started at 12 threads and stopped in its
second pass, once it was clear that it could not end before this session
did. Its first pass left 69,155 markers (run 8: 63,825), 52,736 before the
pass's recheck, in 29 minutes at a peak of 41.0 GB:

.. code-block:: text

   Viol/Layer   M2     V2     M3     V3     M4     V4     M5
   EOL          3541   0      1072   0      970    0      88
   Metal Spac.  1468   0      3238   0      1818   0      97
   Short        4877   231    1695   71     3175   59     443
   eolKeepOut   18348  0      3472   0      5218   0      475

The route was then run again from the same global route with one pass
(``ROUTE_ITERATIONS=0``), which saved a database with no unrouted net and
the same 69,155 markers (its written report holds 44,518), so that the
reopened RTL and the regional grid could be measured on extracted wires.
The two first passes matched marker for marker at each tenth, so the route
repeats at a fixed thread count.

Measurement on the one-pass route
---------------------------------

Sign-off's netlist reader refused the database: every scan tie and scan
enable buffer had the same name as its output net (the fix is in commit
bf8714e and takes effect from the scan stage of the next run). For this
measurement the 1,088 nets were renamed in a copy of the routed database,
which then went through the flow's fill and extraction stage, GDS, and
``signoff run --only ir,slack,clocks,electrical,routing`` with its own
output folder. Nothing of this copy stands in for a signed-off result: it
has the shorts and spacing faults of one routing pass, and its parasitics
include them.

The flow's extracted timing at SS:

.. code-block:: text

   cells                  119221
   cell area              16921.3 um2
   setup WNS at SS        -426.6 ps
   setup TNS at SS        -117956.6 ps
   -426.6    406     21  u_enqueue.read_pointer -> u_enqueue.g_bank_port.desc_q
   -337.9      8     17  u_enqueue.g_lane.g_entry.desc -> u_enqueue.g_bank_port.valid_q
   -309.9      3     10  u_enqueue.g_lane_reset.u_reset_sync.stages -> enq_ready
   -251.7    780     18  u_match.free_mask -> u_match.g_slice.u_slice.request_q
   -177.2     32     25  u_match.g_slice.u_slice.request_q -> u_match.free_mask
   -173.9     11     21  u_enqueue.arrival_input_q -> u_enqueue.enq_full

Sign-off's own figures on the same copy (``signoff run --only
ir,slack,clocks,electrical,routing`` into its own folder):

.. code-block:: text

   OPEN  slack        66 of 90 items passed
     setup/func/SS: -0.42662 ns, u_enqueue.read_pointer[0] to u_enqueue.g_bank_port[6].desc_q[0];
       1504 of 35504 endpoints miss
     output_setup/func/SS: -0.32555 ns, u_enqueue.g_lane_reset[3].u_reset_sync.stages[1] to enq_ready[3]
     hold/func/SS: -0.048161 ns, g_bank_port[7].desc_q[36] to g_bank_port[7].desc_q[15]/SI; 26 endpoints
     hold/func/FF: -0.042659 ns, u_enqueue.cycle_stamp[0] to g_lane[3].g_entry[1].stamp[0]; 654 endpoints
   OPEN  electrical   0 of 25 items passed
     slew/func/SS: 2811 pins over; worst 0.8513 ns (at most 0.32)
     capacitance/func/SS: 15 pins over; worst 33.85 fF (at most 23.04)

Against run 7's sign-off (-505 ps setup, -87 ps hold at FF on 823
endpoints, 2,311 slew pins), the reopened RTL on a one-pass route misses
setup by 427 ps on the same class, hold by 43 ps, and has more slew misses,
all before any ECO. The ECO stage, which repaired run 7's hold from -87 to
-7 ps in its trial, did not run on this copy.

The IR, clocks and routing checks of that sign-off run had not reported
when this record was committed (VDD's analysis had ended, VSS's was
running), so the regional grid still has no sign-off figure on a layout of
the reopened RTL.

Not run
-------

The ECO stage, ``make signoff``, the views, the chain order, scan shift
and gate simulation were not run on any database of run 9. Whether the
detailed route converges within its 16 passes is still unknown.
