Runs
====

One row per run that decided something. Timing is ``func`` at SS with the
flow SDC, estimated parasitics and ideal clocks unless noted. Hold, overflow
and DRC have no figures until the clock tree and routing exist. Every run
is at D = 3.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - run1
     - before d21b5d3 (per-output arbiters)
     - detailed placement
     - -557.6
     - -313,772
     - not run
     - not run
     - not run
     - 13,799.5
     - ``2026-12-22-part-b.rst``
   * - sizing
     - d21b5d3
     - synthesis at D = 2, 3, 4
     - 
     - 
     - 
     - 
     - 
     - 14,175 / 13,742 / 15,869 with scan flops
     - Plan, Cell count and window depth
   * - run2
     - d21b5d3
     - detailed placement (database lost), global placement re-timed
     - -79.9, then -21.7 with scan_en bounded
     - -73,340, then -354
     - not run
     - not run
     - not run
     - 13,552.7
     - ``2026-12-22-scan-enable-and-pop.rst``
   * - run3
     - 29821cf
     - detailed placement
     - -37.3
     - -1,890
     - not run
     - not run
     - not run
     - 13,586.6
     - ``2026-12-22-run3-placement.rst``
   * - run3, global route
     - 29821cf (density 0.55, not committed)
     - global route of the placed database
     - -792.5
     - -659,451
     - not run
     - 98,936
     - not run
     - 13,749.1
     - ``2026-12-22-global-route.rst``
   * - run4
     - a626076, floorplan of fde062e
     - global route of the placed database; clock tree as a trial
     - -506.1 after global route; -21.9 in the clk group after the tree and repair
     - -189,629; -2,570
     - 6,099 hold buffers, 2.89% of cell area
     - 41,980
     - not run
     - 13,911.4 placed, 15,362.4 after the tree
     - ``2026-12-23-run4-full-height-fence.rst``
   * - run5
     - fde062e, scripts of 157ca77
     - global route of the placed database
     - -607.4
     - -332,130
     - not run
     - 35
     - not run
     - 14,202.2
     - ``2026-12-23-run5-output-slices.rst``
   * - run5, full pass
     - fde062e, scripts of fc86c88 with the route bound of 1ccf6c4
     - GDS and one whole sign-off run (SIGNOFF FAIL)
     - -466 in func at SS (sign-off, extracted)
     - -287,000
     - -173 ps at FF, 1,179 endpoints; 6,760 hold buffers, 3.13%
     - 148
     - 18,750 router markers after two passes
     - 15,740.2
     - ``2026-12-23-run5-full-pass.rst``
   * - run6, clean make signoff
     - fde062e, scripts of 2e79ef0
     - one ``make signoff`` from a clean clone: GDS, a whole sign-off run (SIGNOFF FAIL) and the own checks
     - -653 in func at SS (sign-off, extracted)
     - -392,800
     - -92 ps at FF, 921 endpoints; 6,760 hold buffers, 3.13%
     - 181
     - 18,850 router markers after two passes
     - 15,740.2
     - ``2026-12-23-run6-clean-make-signoff.rst``
   * - run7, clock-gate clones
     - fde062e, scripts of 2427ba4
     - GDS and one whole sign-off run (SIGNOFF FAIL)
     - -505 in func at SS (sign-off, extracted)
     - -250,100
     - -87 ps at FF, 823 endpoints; 6,437 hold buffers, 2.88%
     - 171
     - 15,730 router markers after two passes
     - 16,295.5
     - ``2026-12-23-run7-clock-gate-clones.rst``
   * - grid trials 1 to 3
     - fde062e, run 7's routed database with each grid rebuilt
     - ``signoff --only ir`` and global route of run 7's tree database
     - 
     - 
     - 
     - 190 (trial 1), 318 (trial 2), 204 (trial 3) at 15% on M4 to M7; 0 at the flow's 8% on M4 and M6
     - not run
     - 
     - ``2026-12-23-grid-by-region.rst``
   * - run8 placement trials 8a, 8b, 8c
     - reopened RTL (8a, 8b) and eb16b20 (8c), scripts before 34a42d7
     - detailed placement
     - -96.8, -188.0, -27.8
     - -3,808, -18,964, -154
     - not run
     - not run
     - not run
     - 14,650.6 (8a), 14,737.2 (8b, 8c)
     - ``2026-12-23-run8-enqueue-write-stage.rst``
   * - run8
     - eb16b20, scripts of 34a42d7
     - global route (placed -4.1 ps); detailed route in the record
     - -420.0 at global route
     - -177,743
     - 6,767 hold buffers, 2.94%, after the tree
     - 0
     - 19,363 router markers after two passes, 16,402 after three; stopped in pass 4
     - 16,794.8 after the tree
     - ``2026-12-23-run8-enqueue-write-stage.rst``
   * - run9
     - eb16b20, scripts of 1ce8c7e
     - global route with repair (placed -5.6 ps, tree stage -25.8 ps); detailed route stopped in its second pass
     - -286.1 at global route after repair (-314.2 before)
     - -29,795
     - 6,386 hold buffers, 2.78%, after the tree
     - 6 (M4)
     - 69,155 router markers after the first pass
     - 16,921.3 after global route
     - ``2026-12-24-run9-route-to-end.rst``
   * - run10
     - 871f7fa, scripts of 1c871b1 and f9b1eed
     - global route (placed -45.3 ps, tree stage -10.0 ps); repair at global route stopped after 70 minutes without a move
     - -337.8 at global route before repair
     - -128,670
     - 5,510 hold buffers, 2.44%, after the tree
     - 8 (6 on M4)
     - not run
     - 16,457.9 after the tree
     - ``2026-12-24-run10-choice-registers.rst``
   * - run10, route
     - 871f7fa, scripts of 2bf7f7a
     - detailed route, two passes (bounded); global route split into route, repair and final route
     - -1.4 in the clk group after repair on the incremental routes; -239.0 on the final global route of the same netlist
     - -41,126 on the final global route
     - 423 more hold buffers at global route
     - 31 on the final global route (8 on the first)
     - 69,271 after the first pass, 20,576 after the second
     - 16,658.0 after global route
     - ``2026-12-24-run10-choice-registers.rst``
   * - run10, ECO and final
     - 871f7fa, scripts of a64adfe (ECO repair) and e12d95b (ECO route)
     - ECO repair on the two-pass route, ECO route from the guides bounded at four passes, fill, GDS, ``make signoff``
     - -66.1 after the ECO repair (new nets unextracted); -603.2 on the final extraction
     - -122,234 on the final extraction
     - 7,513 hold buffers, 3.26%; hold at FF -44.2 ps on 397 endpoints after the route
     - none (incremental)
     - 1,217 router markers after the fourth pass, 0 unrouted
     - 16,787.2 at the final stage
     - ``2026-12-24-run10-choice-registers.rst``
   * - run12, ECO and final
     - 871f7fa, run 10's route, ECO of 17bdea8
     - ECO repair with estimates for its own nets, shift-mode hold session, ECO route from the guides bounded at ten passes, fill, GDS, sign-off checks of the changed items
     - -20.2 after the ECO repair; -318.3 on the final extraction
     - -71,279 on the final extraction
     - 9,704 hold buffers, 4.17%; hold at FF -59.9 ps on 457 endpoints after the route
     - none (incremental)
     - 104 router markers after the tenth pass, all in one spot of the match fence, 0 unrouted
     - 16,970.8 at the final stage
     - ``2026-12-25-run12-eco-estimates.rst``
   * - run13, ECO and final
     - 871f7fa, run 10's route, ECO of ce85a42 and 59bae98
     - ECO repair as run 12, new global route of every net, shift-mode hold session, ECO route bounded at ten passes, fill, GDS, sign-off checks of the changed items
     - -20.2 after the ECO repair; -90.0 on the new guides; -182.5 on the final extraction
     - -14,712 on the final extraction
     - 9,704 hold buffers, 4.17%; hold at FF -36.2 ps on 47 endpoints after the route
     - 31 on the new global route
     - 1 router marker after the tenth pass (M4 spacing to VDD), 0 unrouted
     - 16,970.8 at the final stage
     - ``2026-12-25-run13-full-global-route.rst``
   * - run14, second ECO round and final
     - 871f7fa, run 13's route, ECO of 8b70ed2
     - ties made again, ECO repair on the extraction of run 13's route with 20 ps margins, new global route of every net, shift-mode hold session, ECO route bounded at ten passes, fill, GDS, sign-off checks of the changed items
     - -5.6 after the ECO repair; -80.5 on the new guides; -170.5 on the final extraction
     - -19,985 on the final extraction
     - 17,419 hold buffers, 7.23%; hold at FF -28.1 ps on 348 endpoints after the route
     - 26 on the new global route
     - 0 router markers after the tenth pass, 0 unrouted
     - 17,557.7 at the final stage
     - ``2026-12-25-run14-second-eco-round.rst``
   * - run14, whole sign-off run
     - 871f7fa, run 14's final database, scripts of c79e6ec
     - ``signoff run --record`` with every check, from a clean clone; SIGNOFF FAIL (26 passed; routing failed only on its stale pending row; slack, clocks and electrical open)
     - -170.5 in ``func``, ``mbist`` and ``capture`` (sign-off, extracted)
     - -17,070 in ``capture``
     - -43.9 ps at FF in ``capture``, -43.6 ps on 193 to 194 endpoints in the other modes
     - 
     - routing check: every rule item passes
     - 17,557.7
     - ``2026-12-25-run14-second-eco-round.rst`` (Whole sign-off run) and ``runs/signoff.csv``
   * - run14, release run
     - 871f7fa, run 14's final database, release commit bb7d627
     - ``signoff run --release`` with every check, from a clean clone; SIGNOFF FAIL (28 passed; slack, clocks and electrical failed; record 20 of 20)
     - -170.5 in ``func``, ``mbist`` and ``capture``
     - as the whole run above
     - as the whole run above
     - 
     - routing check: 6 of 6 items
     - 17,557.7
     - ``2026-12-25-run14-second-eco-round.rst`` (Release run)
   * - trunk trials A, A2, B
     - 871f7fa, run 10's chained database, scripts of this commit
     - tree stage (A stopped in its setup repair; A2 without repair, then the first global route; B the whole stage, the first global route and one pass of detailed routing)
     - B: +1.9 at the tree stage; -265.6 on the first global route's guides
     - B: 0 at the tree stage; -48,439 on the guides
     - B: 3,459 hold buffers, 1.56%, after the tree
     - A2: 4, B: 7 on the first global route
     - B: 64,935 router markers after one pass (bounded), 0 unrouted
     - B: 16,140.7 after the tree
     - ``2026-12-26-clock-trunk-trials.rst``
   * - run15
     - 328b71a, constraints of 176f0ea, clock trunk, flow of 87a813a
     - GDS, one whole ``signoff run --record`` (SIGNOFF OPEN: 27 passed; slack, clocks and electrical open), own checks, views
     - +0.2 placed; -4.5 after the tree; -133.0 on the global route; -197.1 extracted after two detail passes; -29.8 after the ECO repair; -91.7 on its new guides; -242.1 in sign-off after the ECO route
     - -11,350 on the global route; -75,457 extracted; -2,104 on the ECO guides; -35,148 in sign-off
     - 5,584 hold buffers, 2.47%; hold at FF -14.1 ps on 85 endpoints in sign-off, met at TT and SS
     - 9 on the global route, 12 on the ECO's
     - ECO route with the trunk's wide rule stopped at 110 to 226 markers after 26 passes; with double spacing at the layers' width 0 markers after 14 passes; sign-off routing 6 of 6, DRC 3 of 3, LVS 7 of 7
     - 16,471.3
     - ``2026-12-26-run15-mbist-handshake.rst``
   * - run16
     - 328b71a, run 15's ECO database, threshold-voltage ECO of c134873
     - threshold-voltage ECO on the route's extraction (no cell moved, no wire changed), fill, GDS, one whole ``signoff run --record`` (SIGNOFF OPEN: 27 passed; slack, clocks and electrical open), own checks, views
     - -242.1 before the ECO; -67.3 after it on the route's extraction; -67.3 in ``func``, ``mbist`` and ``capture`` in sign-off
     - -35,148 before; -272 after; -272 on 10 endpoints in sign-off
     - 5,584 hold buffers, 2.47% (unchanged); hold at FF -14.3 ps on 82 endpoints in sign-off, met at TT and SS
     - 
     - no wire changed; sign-off routing 6 of 6, DRC 3 of 3, LVS 7 of 7
     - 16,471.3
     - ``2026-12-27-run16-threshold-voltage-eco.rst``
