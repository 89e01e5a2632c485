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

Not done yet
------------

The ECO stage's route session (every net routed from the new guides,
about two hours at twelve threads with 43 to 45 GB), the final stage, the
views and sign-off have not run on run 15. Until they have, the README's
figures are run 14's, which carry the RTL of 871f7fa and the constraints
and bump file from before these changes.
