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

Crossings on the new global route's database (``signoff run --only
crossings``): 16 of 16 items, with the new ``u_tap.mbist_taken`` crossing
among them.

Not done yet
------------

The two-pass detailed route, the ECO stage, the final stage, the views
and sign-off have not run on run 15. Until they have, the README's
figures are run 14's, which carry the RTL of 871f7fa and the constraints
and bump file from before these changes.
