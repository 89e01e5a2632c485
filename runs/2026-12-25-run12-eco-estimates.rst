Run 12: ECO repair with estimates for its own nets, shift-mode hold
====================================================================

RTL of commit 871f7fa. Run 12 starts from run 10's two-pass detailed route
(``5_2_route.odb``, the same database that run 10's ECO stage repaired) and
runs the ECO stage again with the changes of commit 17bdea8, then the
final stage and the GDS. The stages up to the route were copied from
run 10's folder, so that run 10's own results stay as recorded. Every
session was run by hand with the stage's environment (``RESULTS``,
``ECO_STEP``, 12 threads), not through ``make``, because run 10's stamps
were written under an older flow SDC, as its record says.

Changes against run 10's ECO stage:

* the repair session makes a placement estimate of every net before it
  reads the extraction of the route, so that each net the repair creates
  or changes is timed from its Steiner tree, not as bare pins (review row
  C29);
* the flow's hold repair keeps 15 ps of margin instead of 5 (run 10 after
  its ECO route: -44.2 ps at FF on 397 endpoints);
* a new session reads the shift mode's SDC on the repaired database and
  repairs hold at 5 ps margin (review row C31);
* the ECO route is bounded at ten passes (``ECO_ROUTE_ITERATIONS=9``) so that
  the final stage and the sign-off checks fit in the session.

The repair session ran the script as it stood before the helper procedures
were split out in 17bdea8 (the same steps in the same order). The script
was edited while that session ran, and OpenROAD reads a script as it runs
it, so the session stopped with a Tcl error after it had saved its
database, its report and its figures; nothing after those was left to do.
The shift and route sessions ran the script of 17bdea8.

ECO repair
----------

The extraction of the two-pass route gave the same figures as in run 10
(-341.2 ps at SS, 1,400 setup endpoints; -74.9 ps hold at FF), so the
estimate made before it is replaced on every routed net, as the earlier
trial had found. After the slew repair the setup repair found 1,247
failing endpoints where run 10's found 1,177: the 129 new nets now carry a
wire load.

.. code-block:: text

   repair                      added  resized  removed
   slew and capacitance          129        2        0
   setup                           3     1835        0
   hold                         3731        0        0

   hold buffers added      3731, 272.0 um2, 1.60% of 16967.8 um2 of cells
   hold buffers in all     9664, 704.5 um2, 4.15% of cells (limit 8%)
   nets to route           7991 changed, 3863 new

   corner figure                         before   after repair   (run 10 after repair)
   slow   setup WNS (ps)                 -341.2          -20.2          -66.1
   slow   setup TNS (ps)               -138,264         -125.1         -169.7
   slow   setup failing endpoints          1400             16              5
   slow   pins over slew limit              646            129            150
   fast   hold WNS (ps)                   -74.9            0.0          -25.7

Of the 1,835 resized cells, 1,718 were threshold swaps. The hold repair's
own log gives 1,451 inserted hold buffers, where the session's count of new
cells between the two snapshots gives 3,731; the difference was not traced.
The session took 44 minutes; its hold repair took 651 s against 187 s in
run 10.

Shift-mode hold
---------------

The shift session read the shift mode's SDC on the repaired database, with
the repair session's extraction for routed nets and placement estimates
for the rest. Worst hold over SS and FF was -36.1 ps on ``scan_in[15]``
into ``u_tap.data_shift[11]``, then ``u_enqueue.arrival_input_q`` inputs;
32 endpoints missed 5 ps of margin. The repair's log gives 39 hold buffers
and the session's count 40 new cells (not traced), and the worst became
+5.2 ps:

.. code-block:: text

   shift mode hold         -36.1 ps before, 5.2 ps after (both corners)
   shift hold repair       40 added, 0 resized, 0 removed
   shift nets to route     29 changed, 40 new

On run 10's repair database with run 10's final extraction, a test of the
same session gave -94.1 ps before and 5.0 ps after (34 endpoints, 46
buffers). The session took 6.6 minutes.

ECO route
---------

The route session removed every signal and clock wire and routed from the
guides, at 12 threads, bounded at ten passes. It took 129 minutes (run 10:
138 minutes for four passes) and peaked at 44.9 GB:

.. code-block:: text

   pass 0: 82,876 markers (32.7 min)      pass 5: 327 (3.5 min)
   pass 1: 21,585 (34.0 min)              pass 6: 185 (2.6 min)
   pass 2: 19,254 (28.1 min)              pass 7: 128 (2.1 min)
   pass 3:  1,932 (14.0 min)              pass 8: 107 (2.9 min)
   pass 4:    523 (5.0 min)               pass 9: 104 (2.8 min); 0 unrouted nets

   Viol/Layer          M2     V2     M3     V3     M4     M6
   CutSpcTbl            0      0      0      5      0      0
   EOL                  4      0      3      0      1      0
   Metal Spacing        3      0      6      0      1      0
   Short               21      1      6      0      6      2
   eolKeepOut          24      0      9      0     12      0

All 104 markers left lie in one spot of 3.3 by 4.3 um, x = 217.3 to 220.6
and y = 16.2 to 20.5 um, inside the match fence: 101 of them in one 5 um
square. A listing of the database there (10 by 11 um around the spot) gives
435 cells, among them match registers, ``u_match`` logic and buffers of the
repairs, seven of them ``BUFx10`` to ``BUFx16f``. The last three passes took
off 24 markers, so the route is converging slowly on that spot and was not
run to the router's own end. What makes the spot inaccessible was not
traced further.

Timing on the kit's extraction of the new route:

.. code-block:: text

   corner figure                         before   after repair   after route   (run 10 after route)
   slow   setup WNS (ps)                 -341.2          -20.2        -318.3        -603.2
   slow   setup TNS (ps)               -138,264         -125.1       -71,279      -122,234
   slow   setup failing endpoints          1400             16          1019          1310
   slow   hold WNS (ps)                   -52.2            0.0         -25.3           0.0
   slow   pins over slew limit              646            129           431           476
   slow   worst slew (ps)                 882.6          882.6         897.9        1437.0
   fast   hold WNS (ps)                   -74.9            0.0         -59.9         -44.2
   fast   hold failing endpoints            705              0           457           397

The estimates for new nets took the worst setup after the route from -603
to -318 ps, and the worst slew from 1,437 to 898 ps, but the route still
moves setup by 300 ps and hold by 60 ps from what the repair saw. Every net
was routed again, the clock nets too, so the repair's extraction no longer
holds for any of them; the clock trace below shows what that does to the
clock arrivals.

Final stage and GDS
-------------------

The final stage took 8.4 minutes at 12 threads and the GDS 31 s.

.. code-block:: text

   cells                  120100
   flops                  15831
   buffers                25842
   cell area              16970.8 um2
   SLVT share             21.6%
   utilization            51.5% of the free core
   setup WNS at SS        -318.3 ps   (flow's report, per-corner SPEF)
   setup TNS at SS        -71278.7 ps

   slack ps  paths  depth  from -> to
     -318.3     29     15  g_bank.u_bank.phase -> u_output.rel_ptr
     -315.9      8     13  g_bank.u_bank.phase -> u_output.rel_seq
     -300.8     52     18  g_bank.u_bank.phase -> u_output.rel_fanout
     -291.3    465     19  u_match.free_mask -> u_match.g_slice.u_slice.request_q
     -247.4      8     15  g_bank.u_bank.g_queue.u_window.release_valid -> u_output.rel_fanout
     -200.8      8     11  enq_valid -> u_enqueue.g_lane.g_entry.u_gate.u_icg_clone4
     -193.6    206     10  u_match.phase -> u_match.g_slice.u_slice.request_q
     -173.0     15     20  u_enqueue.arrival_input_q -> u_enqueue.enq_full
     -164.1     32     25  u_match.g_slice.u_slice.request_q -> u_match.free_mask

Clock arrivals
--------------

``scripts/clock_arrivals.tcl`` lists the rising arrival of clk at every
register and SRAM clock pin with the derates off, by unit, and follows the
tree to the earliest and latest sink. On the tree stage's database
(placement estimate) and on run 12's final database (SS extraction), in
``func`` at SS:

.. code-block:: text

   unit          sinks   tree stage: earliest  latest spread   final: earliest  latest spread
   u_enqueue      1081               602.9     679.9   77.0           595.6     800.8  205.2
   top (lockups)  1805               602.9     714.5  111.6           595.6     797.2  201.6
   g_bank[4]      1478               603.2     678.9   75.7           595.7     766.6  170.8
   g_bank[2]      1478               604.6     670.3   65.7           624.0     768.2  144.2
   u_match        1927               610.8     676.6   65.7           624.5     708.5   84.0
   all           17549               602.9     714.5  111.6           595.6     800.8  205.2

The final's latest sink, ``u_enqueue.g_lane[3].g_entry[1].desc[56]``, was at
651.4 ps on the tree stage and is at 800.8 ps, 149 ps later. Along its tree
path the difference grows in two places: the net from the port buffer
``wire17252`` (x = 115 um) to ``clkbuf_0_clk`` (x = 216 um) takes 128 ps
against 78 ps estimated (+50 ps; the port buffer's own output is 17 ps
earlier), and the gated branch below the
clock gate clone ``u_icg_clone4`` at the north edge (x = 290 to 308 um,
y = 77 to 84 um) adds 89 ps: leaf to gate +32 ps, gate's first buffer to
second +35 ps, last net +23 ps. The levels between, from ``clkbuf_0_clk``
to the leaf, each moved by about +42 ps, the root's share, and no more. The
earliest sinks (``u_enqueue.enq_full`` and bank 4's tail registers on the
register tree) moved by -7 ps. So the spread grows at the root net of the
``clk`` tree and at the routed leaves of the enqueue's clock gate clones,
where the detailed route gives the clock nets no rule or layer of their own.

Checks of the final database
----------------------------

Run 12 was not given a whole sign-off run, for time. On its final
database (``build/mcs_top`` pointing at run 12's folder) ``signoff run``
ran with ``--only`` on the checks that the ECO changes, at 8 jobs
(``--out`` of its own), and ``--only faults`` beside it; the own checks ran
by hand beside them with ``make -o`` as in run 10:

.. code-block:: text

   PASS  structure, placement, equiv, crossings, parasitics, corners
   PASS  faults       10 of 10 planted faults each fail their check (635 s)
   PASS  size, grid, rtl, macros; gatesim 24 of 24 (a second --only run, 8 jobs)
   OPEN  routing      4 of 20 rule items pass; every violation lies in the router's spot
                      (M2 end-of-line keep-outs 24, M2 shorts 21, M4 keep-outs 12), 6,575 s
   OPEN  lvs          10 shorts (net6631 to u_match._6373_ and 9 more), all at the router's spot
   OPEN  drc          2 markers, M4 spacing at (217.81, 17.00) and (217.79, 17.00), in 80 of 396 windows
   OPEN  electrical   slew: 431 pins over at SS (worst u_match.g_slice[0].u_slice._11658_/B, 0.898 ns),
                      218 at TT, 206 at FF; capacitance: 1 pin, 23.34 fF against 23.04
   OPEN  clocks       port-register skew 112.6 ps at SS (103 of 1,099 over 55.6 ps; latest
                      u_enqueue.g_lane[3].g_entry[1].desc[56] at 788.9 ps, mean 676.3), 98.2 ps
                      at TT, 92.9 ps at FF; clock-pin slew 112.4 ps at TT on 22 pins
   OPEN  slack        setup -318.3 ps at SS in func, mbist and capture (974 of 34,713 endpoints,
                      g_bank[4].u_bank.phase[2] to u_output.rel_ptr[0]); -65.6 ps at TT (51 endpoints);
                      met at FF; hold -0.6 ps at FF in every mode (4 endpoints, enq_desc[19] into
                      u_enqueue.g_lane[0].g_entry[0].desc[19]); shift hold at SS met

   check_chains: PASS (6 passed)      988 to 989 flops a chain, 1,800 lockup latches
   check_cells: PASS (2 passed)       SLVT 21.6%, hold buffers 4.17% of cell area (9,704)
   check_floorplan: PASS (9 passed)   on 6_final.odb
   scan_shift: PASS, 16 chains shifted over 1986 cycles (zero-delay simulation of 6_final.v)
   check_clocks: skew of clk 236.1 ps at SS and 214.7 ps at FF, insertion 842.7 and 576.4 ps
                 (open); tck 32.1 and 17.9 ps, 224.1 and 124.8 ps (pass)

``make views`` and ``make check-abstract`` were run on the same database
(3 threads): every view was written, and the timing models of ``func`` and
``shift`` at SS and FF agree with flat timing (the check passes; the
integration notes carry the ``func`` SS table). The chain order table was
written again from this database; against run 10's it differs only in the
threshold flavour of some scan flops.

Against run 10's sign-off: setup at SS -603 to -318 ps, at TT -235 to -66
ps, at FF -29 ps to met; hold at FF -9.8 ps on 99 endpoints to -0.6 ps on
4; shift hold -52 ps to met; slew pins 476 to 431 and the worst from 1.437
to 0.898 ns; DRC markers 40 to 2; LVS shorts 122 to 10. The hold figure of
the flow's view (-59.9 ps at FF on 457 endpoints after the route) is far
from sign-off's (-0.6 ps on 4). The flow's SDC leaves ``scan_en`` and
``test_mode`` free, unlike every sign-off mode; which of its 457 endpoints
a sign-off mode also times was not traced.

Power, ir, sdc, constrained, exceptions and goals were started in the
second run but had not finished when these figures were written. They and the
checks of the RTL alone (lock, design, bench, coverage, mutants) keep their
run 10 results, on run 10's database.
