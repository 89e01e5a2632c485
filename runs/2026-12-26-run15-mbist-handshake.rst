Run 15: MBIST handshake, test-mode constraints and the clock trunk
===================================================================

Run 15 is the first run of the whole flow with the RTL of commit 328b71a
(the MBIST status handshake, review row C37), the constraints of commit
176f0ea (``rst_n`` timed against ``clk`` in the scan modes, ``scan_en`` free
in ``shift``) and the clock trunk as the flow's default. It was started
with ``make NUM_THREADS=8 groute`` and then ``make NUM_THREADS=8 route`` in
an empty build folder, from synthesis, on a new build machine: run 14's
databases are not on it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS (flow's SDC)
     - Notes
   * - synthesis, scan, floorplan
     - 3.6 min
     -
     - 15,832 flops; 16 chains of 988 to 989 flops, 16 lockups
   * - global placement, placement
     - 32.4 min
     - +0.2 ps
     - 104,145 cells, 14,534.6 um2, 44.1% of the free core
   * - clock tree
     - 40.8 min
     - -4.5 ps (TNS -30.9 ps)
     - 3,380 hold buffers (1.53%); mean clk arrival 437.3 ps at SS, 272.9
       ps at FF
   * - first global route
     - 15.0 min
     - -168.9 ps (TNS -33.5 ns)
     - overflow 8
   * - global-route repair
     - 16.2 min
     - +0.3 ps
     - on the first route's estimate
   * - new global route of the repaired netlist
     - 16.0 min
     - -133.0 ps (TNS -11.3 ns)
     - overflow 9, 112,900 cells, 16,284.4 um2

The tree stage took 41 minutes against 80 in trunk trial B, whose setup
repair made 733 resizes on run 10's placement.

Against trunk trial B, which started from run 10's placement, the first
global route gives -168.9 ps against -265.6 ps and TNS -33.5 ns against
-48.4 ns. The new global route after the repair loses 133 ps of the
repair's +0.3 ps again, as in runs 10 to 14. Its classes, from
``5_1_grt_failing_paths.txt``:

.. code-block:: text

    slack ps  paths  depth  from -> to
      -133.0    377     17  u_match.free_mask -> u_match.g_slice.u_slice.request_q
      -117.5      4     17  u_enqueue.read_pointer -> u_enqueue.g_bank_port.pick_q
       -99.6      2     17  u_enqueue.arrival_q -> u_enqueue.enq_full
       -90.5      3      8  u_enqueue.read_pointer_q -> g_bank.u_bank.write_desc_q
       -72.2      3     12  g_bank.u_bank.phase -> u_output.rel_fanout
       -70.2     10     20  u_enqueue.arrival_input_q -> u_enqueue.enq_full

Part A of the match iteration (``free_mask`` to the request registers)
leads again. Its worst path drives ``free_mask[5]`` from the centre into
the windows of bank 5 through an INVx4 with 48 fF of wire and a BUFx5 of
218 ps, and back to slice 2.

The nine overflows sit in one column at x = 218.3 to 219.5 um, 2 um east
of the trunk's centre, on M4 and M6 (horizontal), each of one track. Runs
10 to 14 routed in detail with 7 to 8 overflows of the same kind, so the
detailed route was started with them.

The two-pass detailed route took 65.7 minutes at eight threads and
peaked at 42.8 GB in the router's own count:

.. code-block:: text

   pass 0: 67,903 markers (26.2 min)      pass 1: 20,061 (33.6 min)
   0 unrouted nets; 0 antenna violations on the route's own check

Run 10's two passes left 20,576 markers. A local CI run beside the route
was stopped when the machine had 5 GB left.

``signoff run --only power,ir`` on the routed database (``-D
final=build/mcs_top/5_2_route``) gave 46.28 mW (power 4 of 4 items; run
14: 47.15 mW). Its ir check ended in an error, because 9,135 cells made
after the floorplan (clock and repair buffers among them) are joined to
the supply nets only by the final stage:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 407 s
           error run: the current of clkbuf_0_g_bank[5].u_bank.g_queue[1].u_window.g_move[0].gated_clk,
           clkload850, ... and 9132 more cannot be counted, since their supply pins are on no supply net

So the drop with the new bump file waits for the final database.

ECO repair and shift sessions
-----------------------------

The ECO stage's first two sessions were run by hand with the stage's
environment (``flow/eco.tcl``, ``ECO_STEP=repair`` then ``shift``, eight
threads), after ``make build/mcs_top/stamps/eco`` had written the stage's
stamp, so that the route session can follow in a later session on the
saved database. The repair session took 35.0 minutes and peaked at 5.3 GB:

.. code-block:: text

   repair                      added  resized  removed
   slew and capacitance          149        4        0
   setup                           0     1395        0
   hold                         1984        0        0

   hold buffers added      1984, 144.6 um2, 0.88% of 16471.3 um2 of cells
   hold buffers in all     5584, 407.1 um2, 2.47% of cells (limit 8%)
   nets to route           5620 changed, 3836 new

.. list-table:: ECO repair, the flow's SDC (kit's extraction; repaired nets estimated)
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
     - On the new global route
   * - setup at SS (ps), endpoints
     - -197.1, 1,121
     - -29.8, 14
     - -91.7, 108
   * - setup TNS at SS (ps)
     - -75,457
     - -140
     - -2,104
   * - hold at FF (ps), endpoints
     - -21.2, 94
     - 0.0, 0
     - -5.0, 5
   * - pins over the slew limit at SS
     - 666 (worst 703.7 ps)
     - 88
     - 120
   * - new global route overflow
     -
     -
     - 12 (M2 5, M4 5, M6 2)

Against run 14's second round (-182.5, -5.6 and -80.5 ps in the same
columns, 7.23% of hold buffers), run 15 starts from a route whose hold
needs far fewer buffers: 5,584 in all, 2.47% of the cell area.

The shift session now runs ``check_setup`` in the shift mode first and
stops on an unconstrained or unclocked pin. With the shift SDC of commit
356bd5b (``scan_en`` held at 1) on this database it stopped as it should:

.. code-block:: text

   Warning: There are 11098 unconstrained endpoints.
   Error: eco.tcl, 594 check_setup in the shift mode found unconstrained or unclocked pins, ...

With the current shift SDC it found none, and the shift hold was 13.1 ps
at both corners, so the session added nothing. The session was first run
without the check, with the same outcome, and then again with it on the
same database (it had changed nothing), in 3.9 minutes.

``rst_n`` on the repaired database, with the repair session's extraction
(``report_checks -from rst_n`` in the ``capture`` and ``shift`` SDCs):

.. code-block:: text

   capture, SS setup   u_mbist.address[6]/D              +38.7 ps
   capture, FF hold    u_mbist.start_history/D           +74.6 ps
   capture, FF removal u_reset_sync.stages[0]/SETN       +34.9 ps
   capture, SS recovery u_enqueue.g_lane_reset[3] stage  +208.8 ps

The removal miss of -18.5 ps that a tree-stage build of the earlier
constraints showed is repaired here.

Gate simulation (``signoff run --only gatesim -D
final=build/mcs_top/5_2_route``) passed 24 of 24 items in 782 s, every
bench run on the synthesized netlist and on the routed database's netlist
from three random starts and from all ones. The ``+test=mbist`` run, with
the MBIST handshake cases, simulates 616 us and took 510 s a start.

Crossings on the new global route's database (``signoff run --only
crossings``): 16 of 16 items, with the new ``u_tap.mbist_taken`` crossing
among them.

ECO route session
-----------------

The route session was run by hand in a later session on the saved repair
database, with the stage's environment at twelve threads.

The first attempt kept the tree stage's rule of double width and spacing
on the eleven clock trunk nets (the ``clk`` port net and the trunk's
feed and branch nets). It fell from 66,882 markers after pass 0 to 131
after pass 9 and then stayed between 110 and 226 from pass 10 to pass
25, at 1.3 to 2.6 minutes a pass, with 108 to 177 of them Rect Only on
the trunk nets, on M4 to M6 where a wire of two tracks meets a via or a
pin of one track:

.. code-block:: text

   pass 0: 66,882 (21.5 min)   pass 3: 1,544 (12.1 min)   pass 10: 117
   pass 1: 20,144 (29.6 min)   pass 4:   426 (3.9 min)    pass 16: 110
   pass 2: 17,859 (24.1 min)   pass 9:   131              pass 25: 226

   report after pass 15: 113 markers, 108 Rect Only on trunk nets,
   3 more markers on trunk nets, 1 short of a match net to VDD (M3),
   1 spacing of VSS to a signal (M3)

It was stopped after 26 passes and 2.5 hours, since the remaining 38
passes would have taken about 100 minutes with no sign of the count
falling. The route session (commit 87a813a) now gives those nets double
spacing at the layers' own width before routing; the eco stamp was
written again for it, and the second attempt started from the same
repair database.

The second attempt routed every net in 14 passes and 91.7 minutes, with a
peak of 44.2 GB in the router's own count (the session 100.6 minutes):

.. code-block:: text

   pass 0: 66,433 (21.1 min)   pass 3: 1,311 (11.1 min)   pass 6: 23    pass 12: 1
   pass 1: 19,494 (28.2 min)   pass 4:   174 (3.1 min)    pass 9:  7    pass 13: 0
   pass 2: 17,957 (22.3 min)   pass 5:    61              pass 10: 2
   0 markers, 0 unrouted nets

The stage's summary (``reports/5_3_eco_summary.txt``; the flow's SDC, the
kit's extraction of the new route in the last column):

.. code-block:: text

   corner figure                      before  after repair  global route  after route
   slow   setup WNS (ps)              -197.1         -29.8         -91.7       -242.1
   slow   setup TNS (ps)            -75457.4        -140.2       -2104.3     -35147.9
   slow   setup failing endpoints       1121            14           108          736
   slow   pins over slew limit           666            88           120          492
   fast   hold WNS (ps)                -21.2           0.0          -5.0         -8.0
   fast   hold failing endpoints          94             0             5           16

As in runs 12 to 14, the new route of every net lost what the repair had
reached: 212 ps here (run 14: 165 ps, run 13: 162 ps).

Final stage and GDS
-------------------

``make NUM_THREADS=12 final gds`` took 5.7 minutes and 23 s. The final
report (``6_final_summary.txt``, the flow's SDC at SS):

.. code-block:: text

   cells 115,033; flops 15,832; buffers 21,504; cell area 16,471.3 um2; SLVT 22.8%
   setup WNS -242.1 ps, TNS -35,147.9 ps
    slack ps  paths  depth  from -> to
      -242.1    584     17  u_match.free_mask -> u_match.g_slice.u_slice.request_q
      -108.5      7     17  u_enqueue.read_pointer -> u_enqueue.g_bank_port.pick_q
      -101.1      4     11  u_match.accepted -> ...u_window.g_move.u_gate.u_icg_clone3
       -93.7     32     26  u_match.g_slice.u_slice.request_q -> u_match.free_mask
       -88.4     12     20  u_enqueue.arrival_input_q -> u_enqueue.enq_full

The worst path (``6_final_part_a.txt``) leaves ``free_mask[3]`` with its
clock at 492.9 ps and reaches the request register of slice 3, whose
clock arrives at 410.4 ps, so 82.5 ps of skew stand against it. Its data
runs through an INVx4 and three BUFx5 (123.9, 214.9 and 97.6 ps, the
second driving 35.7 fF) into the windows of bank 2, and back through a
BUFx3 of 173.7 ps on a net of 40.4 fF and an AND3 of 170.9 ps behind it.

The routed picture (``run15_routed.png``) shows M6 and M7 carrying most
of the middle half of the length, where the free mask and the requests
cross between the banks and the match unit. The clock picture
(``run15_clock.png``) shows the trunk along the middle and the local trees
below its taps.

Sign-off
--------

``signoff run signoff/mcs_top.toml -j 10 --record`` on the final database,
in the working tree of commit 87a813a (documents and the own checks'
pending rows changed while it ran), took 77 minutes:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design 14/14, bench 16/16, coverage 3/3, grid, placement,
         equiv, mutants 2/2, rtl, lvs 7/7, drc 3/3 (80 of 396 windows), gatesim 24/24, macros,
         crossings 16/16, parasitics, corners 17/17, power 4/4 (46.43 mW), exceptions 3/3,
         constrained 33/33, sdc 39/39, ir 2/2, routing 6/6, goals 4/4, faults 10/10
   OPEN  slack 89 of 96: setup -242.1 ps at SS in func, mbist, capture (736 of 33,922 endpoints,
         35.15 ns in all); hold -14.1 ps at FF in func (85), mbist (84), shift and capture (86),
         worst enq_desc[3] into u_enqueue.g_lane[0].g_entry[0].desc[3]
   OPEN  clocks 19 of 26: clock-pin slew 90.2 ps at TT on 32 of 16,837 pins; port-register skew
         in capture 142.0 ps at SS, 99.2 at TT, 77.7 at FF (u_tap.tdo, 1 of 1,168)
   OPEN  electrical 1 of 25: slew 492 pins at SS (0.549 ns), 184 at TT, 151 at FF;
         capacitance 2 pins at SS, 3 at TT and FF (25.97 fF)
   SIGNOFF OPEN mcs_top (not signed off): 27 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, levels, record

The ir check reads VDD 1.60% (11.2 mV) and VSS 1.35% (9.4 mV) with the
bump file of commit 8e19e72, the first sign-off figures with it. The
mean ``clk`` arrival at the registers is 460.2 ps at SS, 354.1 ps at TT and
294.2 ps at FF (run 14: 662.1, 505.1 and 418.4 ps). In ``capture``,
``rst_n``'s recovery is met by 222.2 ps at SS and its removal by 24.6 ps at
FF.

Own checks
----------

.. code-block:: text

   check_cells: PASS (2 passed)      SLVT 22.8%, hold buffers 2.47% of cell area (5,584)
   check_chains: PASS (6 passed)     988 to 989 flops a chain, 1,005 lockup latches
   check_floorplan: PASS (9 passed)  on 6_final.odb, 46.6% at the floorplan
   scan_shift: PASS                  16 chains shifted over 1986 cycles (zero-delay, 6_final.v)
   xcheck: PASS                      1300 cycles checked
   check_clocks (8 sessions)         clk skew 156.3 ps at SS, 108.6 ps at FF (open);
                                     insertion 579.2 ps at SS in func and mbist (pass),
                                     620.0 ps in shift and capture (open), 375.2 to 382.6 ps at FF (pass);
                                     tck 15.7 and 193.4 ps at SS, 8.8 and 109.5 ps at FF (pass)

Against run 14 (232.1 and 855.8 ps at SS), the trunk took 76 ps off the
skew and 276 ps off the latest arrival in ``func``. Which sinks make the
remaining spread, and the latest sink of the scan modes, were not traced.

Views
-----

``make NUM_THREADS=4 views`` and ``make check-abstract`` ran on the final
database; the check passes in ``func`` and ``shift`` at SS and FF, with
every arc within 0.1 ps of flat timing once derates and driving cells are
taken out. ``make pins`` left the pin table unchanged, and the chain order
table was written again from this database.
