Design review
=============

Before any design work the plan was read against the requirements alone,
working concrete cases through it and recomputing its budgets. Findings R1
to R12 come from that review, and C1 to C5 from a second reading of the
revised plan. C6 and C7 came up once the RTL was timed and its crossings
checked, and were reviewed the same way. C11 to C16 come from a reading of
the enqueue changes against the specification and the plan before their
RTL was written, with run 7's routed timing as the reason, C17 to C21
from a reading of run 7's routed layout, clock tree and reports, C22
and C23 from run 9's global route and its one-pass detailed route, and
C24 to C27 from a reading of the C22 change against the specification and
the plan that was independent of the change, C28 to C30 from run 10's
ECO route and final database, C31 from run 10's sign-off in the shift
mode, C32 from run 12's ECO route and its routed wires, C33 and C34
from run 13's final database and its sign-off checks, and C35 and C36
from run 14's clock trace and the clock trunk trials. C37 to C40 come
from a reading of the MBIST handshake, the test-mode constraints and the
bump model against the specification after run 14, C41 from run 15's
ECO route, and C42 from run 15's final timing. Every fix below is
in the plan and the interface specification, except the flow fixes of C28
to C36, C41 and C42, which are in the flow's scripts, and C38 to C40, which are
in the constraints and the bump generator. Tests
are runs of the testbench, named by their ``+test`` argument, and the other checks are named by the run that shows them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Item
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a pointer per output, input 0 takes output 5 alone and moves
       its pointer to 1 while output 6 stays at 0. When inputs 0 and 1
       then both lead with cells for {5, 6}, output 5 grants input 1 and
       output 6 grants input 0. Neither accepts, and outputs 5 and 6 stay
       dead from then on.
     - high
     - All outputs share the round-robin pointer of each priority level,
       so the first requester at the highest level present wins all of its
       outputs and every iteration accepts someone.
     - ``+test=multicast`` (this sequence, both cells leave within two
       slots), ``+test=random`` (age limit per cell)
   * - R2
     - Input 0 holds a broadcast with unicasts for outputs 5 and 6 behind
       it, while inputs 1 and 2 keep those outputs busy. Accepts of its
       own younger cells in iteration 2 move the pointers past input 0,
       and the broadcast does not collect every grant in one slot.
     - high
     - The pointers move at the end of iteration 1 only. A cell leading
       its window at equal priority is then matched within 32 slots.
     - ``+test=multicast`` (this sequence, and the broadcast wait bound
       under full unicast load)
   * - R3
     - All four lanes send to bank 3 every cycle. A registered ready based
       on room for four more leaves eight words in flight, an 8-word bank
       buffer receives 10, and two accepted cells are lost without an
       error.
     - high
     - A two-entry skid buffer per lane behind a registered
       ``enq_ready``, and each bank writes at most one lane head per
       cycle, oldest first. Nothing accepted can be lost.
     - ``+test=burst`` (four-lane bursts into one bank from every buffer
       occupancy, each cell leaves once and in order)
   * - R4
     - Recounting the storage with buffers deep enough for R3 gives about
       17,800 flops at D = 3 instead of 12,500, and every depth lands
       above 48,000 cells.
     - high
     - The skid buffers replace the bank write buffers. With the prefetch
       registers of R7 the estimate is about 14,600 flops and 8,000 um2
       at D = 3. The outline follows the first synthesis, and D is the
       depth whose cell count comes nearest 48,000.
     - synthesis at D = 2, 3, 4 (``make sizing``, commit d21b5d3): every
       depth is above 48,000 cells, and D = 3 is nearest (Plan, Cell count
       and window depth)
   * - R5
     - With a toggle as MBIST start, a ``trst_n`` pulse after one run
       returns the toggle to 0. The core sees a change and starts MBIST in
       mid-traffic, which holds the core in reset for about 1.4 us and
       empties the queues. A ``rst_n`` pulse restarts it in the same way.
     - high
     - The start is a level reset by ``trst_n``. The core starts a run
       only on its synchronized rising edge, and the edge history resets
       to 1.
     - ``+test=reset`` (``trst_n`` and Test-Logic-Reset after one and
       after two runs, ``rst_n`` during a run), ``+test=mbist`` (a run
       starts only after an Update-DR of start)
   * - R6
     - The macro Liberty charges 1.345 pJ on every edge of both SRAM
       clocks, 4.8 mW at 900 MHz, and sign-off adds the macro power on
       top. Each macro then counts about 7.3 mW instead of 2.5 mW, and the
       IR drop exceeds 2.4%.
     - high
     - Each macro is given 2.5 mW as its macro power, and sign-off reads
       a run-time copy of the macro Liberty without the placeholder
       internal power. The grid is sized for 3 W/mm2 until the first power
       run.
     - signoff power and ir, on the ``+test=workload`` activity; not run
       yet, and the run-time copy of the macro Liberty is not built yet
   * - R7
     - At D = 3, a cell that leaves in iteration 3 is replaced only after
       the next slot's windows have frozen, so an input served every slot
       shows two entries, and at D = 2 only one. Reads tied to departures
       also leave an idle input's window empty.
     - medium
     - A prefetch register per queue holds the next cell and moves in at
       the departure. A read is issued whenever a list has room and the
       SRAM holds the queue's next cell.
     - ``+test=unicast`` (eligible entries per busy window equal D, and a
       case in which only the cell behind a departure fits)
   * - R8
     - Under permutation unicast load every lane-0 cycle carries a
       release. Polling once per slot masks input 0 in every slot and
       starves it, two reads in one slot return after three slots, and the
       number of waiting reads has no limit.
     - medium
     - A four-entry readback queue, with ``enq_ready[0]`` low once reads
       would overfill it. When more reads wait than free lane-0 cycles
       exist, that many lane-0 inputs are masked from a rotating start, so
       a waiting read returns within two slots.
     - ``+test=config`` (permutation load with up to eight reads per
       slot, latency of every read and release rate of every input)
   * - R9
     - MBIST ends with macro 3 failing. A ``rst_n`` pulse clears the
       core's done and fail flags, and a Capture-DR within the next two TCK
       edges reads done with macro 3 passing. The result is then lost.
     - medium
     - The status is held in TCK flops, loaded when the core's state
       becomes done. A core reset during a run shows as aborted.
     - ``+test=mbist`` (planted fault in macro 3, then ``rst_n``, then
       Capture-DR at each TCK offset from 0 to 4), ``+test=reset``
   * - R10
     - With the match unit, two banks, enqueue, output, configuration and
       MBIST all in the central quarter, that quarter is about three
       quarters full while the outer eighths are near 30%. The usable SS
       cycle is about 890 ps rather than 950, and part A with up to 200 um
       of wire each way needs about 700 ps rather than 550.
     - medium
     - Only the match unit, in a region about 40 um wide, and banks 3 and
       4 stay in the central quarter. The budgets are restated at 890, 700
       and 700 ps.
     - placement in CI (central quarter utilization, worst part-A path);
       in run3 51.0% and +64.1 ps, with the match region grown to
       130.7 um (``runs/``)
   * - R11
     - The length-wise nets were put on M7, which is vertical in ASAP7,
       with M8 reserved for power. Beside a macro only M6 is open for
       east-west wires, about 1,040 tracks less straps, against about
       1,100 nets that cross the cut beside the centre.
     - medium
     - These nets run on M6, and on M4 below the macros. The release
       stream is one shared four-lane bus, and the M6 straps stay sparse
       over the central columns.
     - global route congestion (columns of macros 2 to 5)
   * - R12
     - With ``scan_en`` held at 1, OpenSTA passes no clock through an ICG
       whose SE is 1. The flow's hold repair leaves the gated registers'
       shift paths untimed while sign-off times them, and a shift path
       into a gated window flop at FF has only a few ps of hold margin.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free. The
       sign-off modes set them by case analysis, except ``scan_en`` in
       ``shift``, where it stays free and is timed by its port budget.
     - run 15's ECO shift session: no unconstrained endpoint in the
       ``shift`` SDC, and shift hold +13.1 ps at SS and FF on the repaired
       database; sign-off's ``shift`` mode not yet run on run 15
   * - C1
     - One high-priority input that wins every slot moves a single shared
       pointer to 1 each time. Of two priority-0 inputs that want another
       output, the first then always wins and the second never does.
     - high
     - One pointer per priority level. At the end of iteration 1 each
       moves to one past its level's first requester, whether or not that
       requester accepted.
     - ``+test=config`` (priority case, inputs 1 and 2 alternate)
   * - C2
     - A second MBIST run can show the first run's pass. The status loads
       only on a rising edge of done, so until the second run ends, or for
       good if done has no low cycle between the runs, a read returns the
       old result.
     - high
     - Writing start from 0 to 1 clears the status. The core reports a
       two-bit state that changes one bit at a time (idle, running, done,
       and a one-cycle step from done to idle) and enters running afresh
       at every start, so each run produces its own change to done.
     - ``+test=mbist``
   * - C3
     - Taking only the oldest lane head per bank lets a younger cell of an
       input be written while an older one waits behind a cell for a busy
       bank (the P, X, A, B example in Interface specification, Writing to
       the queues), so the input's cells leave out of order.
     - high
     - A head is written only when no lane buffer holds an older cell of
       the same input.
     - ``+test=burst`` (mixed-bank case)
   * - C4
     - A cell with an empty fanout is never selected by the fit check and
       blocks its input for good. If it were let through as a request, it
       would hold all of its (no) grants, and the input would be accepted
       without an output.
     - medium
     - The enqueue drops such a cell when it reaches the head of its lane
       and counts it in the empty-fanout drop counter.
     - ``+test=full``
   * - C5
     - With the TCK-domain flops off the chains, faults in them go
       untested, for example a stuck-at-pass on the status load path.
     - medium
     - In test mode the TAP flops are clocked from ``clk`` through a clock
       mux with their asynchronous reset held off, so they can be
       stitched. The mux and the reset gating are in the RTL, and the
       stitching comes with scan insertion, which is not built yet.
     - scan shift simulation through every chain, not built yet
   * - C6
     - The first RTL of part B, one find-first arbiter per output followed
       by the accept AND and the taken OR, mapped to about 1,000 ps of LVT
       logic at the slow corner before any wire, against 700 ps of budget.
       The loop could not close at 900 MHz.
     - high
     - Part B forms the accepts from a registered precedence matrix and
       the pairwise overlap of the requests (Plan, Arbitration). The
       outcome is unchanged and the cone is about a dozen gates deep.
     - every testbench run (model comparison of each slot), and placed
       timing in ``func`` at SS (``runs/``)
   * - C7
     - Every TAP flop took ``trst_n`` directly, so its release raced the
       ``tck`` edge and some flops could leave reset a cycle apart.
     - medium
     - A two-stage release synchronizer on ``tck``; the controller stays
       in Test-Logic-Reset for two edges after the release.
     - ``+test=tap``, ``+test=reset``, crossings check of sign-off
   * - C8
     - With the macros at the centres of the eighths, the match region had
       only the 47 um below macros 3 and 4, and the pairwise overlap puts
       about 2,000 nets across any line through the unit. Global route
       left 98,936 overflow, all between x = 160 and 260 um.
     - high
     - The match region spans the core height between two edge bands, and
       the macros sit at the centres of the quarters of the core west and
       east of it (Plan, Floorplan).
     - global route of each full run (``runs/``), floorplan check
   * - C9
     - With the whole request in one place, every request from the west
       banks meets every request from the east ones in the middle of the
       match unit: global route of run 4 left 41,980 overflow there.
     - high
     - The request registers and the overlap move into four output
       slices that pass their overlap terms towards the accept logic, each
       in a region of its own (Plan, Arbitration). The accepts are
       unchanged.
     - every testbench run and the mutants on the new RTL; global route of
       run 5 (35 overflow)
   * - C10
     - Each of the 176 clock gates drove 56 to 74 registers spread over up
       to 60 x 20 um, so its subtree was deep and wide, and a leaf of the
       main tree could reach several gates far apart (in run 6 one took
       213 ps at SS through 68 fF). Lockups took the launching flop's leaf
       at the capturing flop's place, and carried the worst clock-pin slew.
     - high
     - The tree stage clones every clock gate once for each group of about
       16 registers and places each clone among its group; lockups stand
       by their launching flop.
     - equivalence and gate simulation of run 7's final netlist (clock
       gates proved as enables), scan shift of all chains, clocks and own
       skew check of run 7 (``runs/``); skew still misses, listed as open
   * - C11
     - The lane heads chose each bank's write and carried it about 200 um
       to banks 0 and 7 in the same cycle: run 7 missed setup by 505 ps
       at SS on ``g_bank[6].u_bank.write_desc_q``.
     - high
     - The enqueue registers every bank's selected write, behind a clock
       gate enabled by the selection, and the bank registers it again, so
       the long wire runs from flop to flop. Every cell takes one more
       cycle from its lane head to the SRAM (Interface specification,
       Writing to the queues). The model carries the same stage.
     - ``+test=burst`` (four cells into an idle bank in each phase, first
       slot), ``+test=mbist`` (a start meeting each write register),
       ``+test=reset``; placed timing of run 8 (``runs/``)
   * - C12
     - The full-queue drop left the bank from logic behind its write
       register and reached the occupancy counters and the drop counter
       up to 200 um away in the same cycle (run 7: -284 ps at SS into the
       drop counter).
     - high
     - The bank registers the drop, decoded to its queue, and the
       occupancy and the drop counters count it one cycle later. A late
       removal only holds the count up, so the bound behind the threshold
       of 25 still holds (Interface specification, Queue occupancy and
       enq_full).
     - ``+test=full`` (drop counted one cycle late, lost to a clear), the
       ``enq_full`` monitor of every test
   * - C13
     - A single reset copy cannot sit beside all four ``enq_ready`` pins,
       which span about 150 um, and in capture mode ``rst_n`` still
       reached them through the synchronizer's test bypass (run 7: -286
       ps from ``rst_n`` to ``enq_ready[2]`` in capture).
     - high
     - Each lane has its own reset synchronizer, placed with the gates to
       its pin below that pin, and gating both the pin and the lane's
       accept. In test mode the lane copies stop gating, so no path runs
       from ``rst_n`` to the enqueue pins (Plan, Resets).
     - ``+test=reset`` (first transfer in phase 1 of slot 0 after six
       minimum-length resets); placed timing of run 8
   * - C14
     - The scan skip list and the floorplan check's plain-flop list named
       only the core's synchronizer, so the lane copies' set flops would
       have gone to scan replacement, which has no twin for them.
     - medium
     - Both lists name the lane copies.
     - scan report and floorplan check of run 8
   * - C15
     - The occupancy counters decoded every lane's input number, the
       empty-fanout drops and the departures in the cycle of their count,
       so each of the 32 counters reached back to shared registers across
       the north band (run 7: -369 ps at SS into ``enq_full``).
     - medium
     - Removals (empty-fanout drops, departures and full-queue drops) are
       decoded to their input before they are registered, and counted one
       cycle late like the transfers (Interface specification, Queue
       occupancy and enq_full). Transfers stay registered by lane at the
       pins, because their decode did not fit behind the input delay
       (placement trial 8b: -122 ps).
     - the ``enq_full`` monitor of every test, ``+test=full`` (queue held
       at 25, no drop); placed timing of run 8
   * - C16
     - The lane copies and the core's synchronizer can release one edge
       apart, which no RTL simulation shows by itself.
     - medium
     - The ready registers follow the core's reset and rise at least two
       cycles after the lane copies release, so the first accepting cycle
       does not change (Plan, Resets).
     - four-state reset run, ``make check-xprop`` (lane copies one edge
       early, late and mixed, every lane offering in every cycle)
   * - C17
     - The clock tree is the tree builder's default, and its skew is set
       by how single clock nets route: run 7 had 230 ps of skew and 843 ps
       of insertion at SS against 95 and 600 ps, 105 ps of port-register
       skew against 56 ps, and 249 ps of clock-pin slew at TT against
       60 ps.
     - high
     - A trunk from the west pin along the length on the upper layers, with
       balanced taps and a local tree below each (Plan, Clocks and modes).
       The trunk is not built. Since run 10 each macro has a clock leaf of
       its own and early branches get delay buffers, which took the
       estimated spread on run 9's placement from 102.8 to 83.7 ps at SS. The tree stage now spends its repair on real paths
       instead of the TAP ports.
     - clocks check of sign-off and ``make check-clocks``; open, listed in
       the pending rows with the figures of the last routed run
   * - C18
     - The detailed route was cut off after two passes, so routing, DRC and
       LVS could not pass (run 7: 15,730 markers, 817 LVS shorts), and the
       global route overflowed by 171 at the macro 3 column.
     - high
     - Global route holds back 8% of M4 and M6, the write stages are spread
       over their eighth of the north band, and the detailed route runs to
       its own end, bounded at 16 passes.
     - run 9 record (``runs/``), routing, DRC and LVS checks of sign-off
   * - C19
     - Over the middle half only every fourth M6 strap pair stayed and M7
       straps were 25 um apart, so macro 4 dropped 4.68% on VDD against
       2.4%.
     - high
     - Regional grid: dense M7 straps over the middle half and the macros,
       tied down by stacked vias, with M6 left sparse for the east-west
       nets (Plan, Power grid and IR drop).
     - grid record (``runs/``, trial 3: 2.08% and 2.04% on run 7's
       layout); IR check of sign-off on the run that is signed off
   * - C20
     - Nothing repaired the routed database: hold missed by 87 ps at FF on
       823 scan links and 2,311 pins broke the slew limit in run 7.
     - high
     - A scripted ECO stage (``make eco``) repairs slew, capacitance, setup
       and hold at SS and FF on extracted wires and routes the changed nets
       incrementally. Global route also repairs setup and hold on its own
       parasitics before the detailed route.
     - ECO trial on run 7 (run 8 record); global-route repair of run 9;
       run 10's ECO repair session on its two-pass route (setup -341.2 to
       -66.1 ps at SS, hold at FF -74.9 to -25.7 ps, run 10 record); run
       10's ECO route (four passes, 1,217 markers) read -603.2 ps at SS
       after it, see C29, so the repair is not yet held by the route
   * - C21
     - The routed picture showed mostly the power grid and fill.
     - low
     - Placement picture by unit with the regions, routed picture with the
       grid hidden, and a congestion map, each named by its run
       (``make images``).
     - run 8 and run 9 pictures in ``runs/``
   * - C22
     - The write stage of C11 registered the selected cell in the same
       cycle as the choice of lane, so the choice, the 64-bit select and
       the clock-gate enable of eight stages spread over 200 um stayed in
       one cycle: run 9 missed setup by 286 ps at global route and by
       427 ps on its one-pass route, 19 to 21 cells deep.
     - high
     - The enqueue registers only each bank's choice of lane, and a valid
       bit, beside the lanes. In the next cycle the cell is read from the
       entry that it left, which is not written again before that cycle
       ends, and selected by the choice into the bank's write register.
       The bank is written on the same edge as before, so no cycle count
       changes (Interface specification, Writing to the queues). An
       assertion in the enqueue fails if an entry is loaded in the cycle
       in which its cell leaves.
     - every test of the bench unchanged (``+test=burst``, ``+test=full``,
       ``+test=reset``, ``+test=mbist``), coverage and mutants of the
       function checks; the assertion fired in ``+test=burst`` on a copy
       whose lanes loaded their head entry; run 10, where the choice
       ends at -96.7 ps at global route before repair (run 9's trial on
       the same kind of route: -354.8 ps)
   * - C23
     - Placement moved the gates from each ``enq_ready`` pin back to the
       lane's reset synchronizer for at most four levels. Timing-driven
       global placement had added buffers in that cone, so the
       synchronizer's output gate was left beside ``test_mode`` on the
       west edge, about 245 um from its pin (run 9: -187 ps at global
       route, -326 ps routed on ``enq_ready[3]``).
     - high
     - The walk follows the cone to its flops and input ports, and stops
       the flow if the cone is deeper than ten levels.
     - a trial of the walk on run 9's globally placed database (five or
       six gates per lane, the output gate included); run 10, where
       ``enq_ready`` is among no failing class at placement or global route
   * - C24
     - ``wr_valid`` came from an OR of the four choice bits and drove the
       bank's write clock gates up to 200 um away. Run 9's worst path
       spent 404 ps in such an OR driving gate clones.
     - medium
     - Each bank's valid bit is registered beside its choice.
     - bench and mutants of the function checks; global-route timing of
       run 10
   * - C25
     - Nothing kept the choice registers beside the lanes. Each drives the
       select of 66 write bits, so global placement could pull it towards
       its bank and put the long wire back into the choice cycle, as in
       trial 8b.
     - medium
     - Placement moves the 40 choice flops to the middle of the span of
       the enqueue pins, in the north band, and stops if it does not find
       exactly 40.
     - placement log of run 10 (40 flops moved to x = 212.8 um); the
       choice flops' inputs end at -62.7 ps at global route
   * - C26
     - The plan's flop table still counted the 536 flops of the old write
       stage.
     - low
     - The table counts 40 choice flops, the bank write registers and the
       four read pointer copies (1,140 in that row, 14,624 in all).
     - the plan
   * - C27
     - Notes without a fault: the data passes an entry read and the
       choice's select, not a second register; ``wr_desc`` now returns to
       zero between writes, which the bank ignores while ``wr_valid`` is
       low but which adds switching on the long wires; the read pointer
       copy always equals the inverted read pointer when it is used, and
       keeps load off the worst run 9 start point.
     - low
     - The RTL comment and the documents say how the entry stays valid in
       both buffer states. The rest is kept as it is.
     - side-by-side simulation of the old and new enqueue, six seeds of
       400,000 cycles with mid-traffic core and MBIST resets, no difference
       in about 4.3 million writes, and identical four-state traces (run
       for this reading, not kept in the repository)
   * - C28
     - The ECO route loaded the routed wires and rerouted from them: on run
       10 the router did track assignment for every net and held 45 GB at
       12 threads by a fifth of its first pass, on a 47 GB machine. Every
       earlier route had also been stopped at or before its third pass.
     - high
     - The ECO route removes every signal and clock wire and routes from
       the guides of the ECO's incremental global route, to the router's
       own end. The first detailed route, which only feeds the ECO's
       extraction, is bounded at two passes.
     - run 10 record, ECO route: 76,123, 20,457, 18,164 and 1,217 markers
       after passes 0 to 3, peak 45.0 GB; the guides kept their layers.
       Run 12 record, ECO route: 104 markers after ten passes (bounded),
       all in one spot of 3.3 by 4.3 um in the match fence, and 10 LVS
       shorts. Run 13 record, ECO route (new global route of every net): 1
       marker after ten passes, no LVS short. No route has yet run to the
       router's own end.
   * - C29
     - The ECO repair chooses buffers for new nets that have no parasitics,
       because the session holds only the old route's extraction: a
       ``BUFx2`` placed to split a 169 um net drove the 134 um remainder at
       84.5 fF and 528 ps of slew once routed, and run 10 read -603.2 ps at
       SS after the route against -66.1 ps after the repair.
     - high
     - The repair session makes a placement estimate of every net before
       it reads the extraction, so that the repair times each net it
       creates or changes from its Steiner tree. (An earlier trial that
       estimated from the global route stopped on RSZ-0074, since the
       routed database's guides miss pins.)
     - run 12 record, ECO repair and ECO route: the extraction's figures
       are unchanged by the estimate (-341.2 ps); after the route -318.3 ps
       at SS against run 10's -603.2, worst slew 898 ps against 1,437. The
       route still moves setup by 300 ps from what the repair saw (C32).
   * - C30
     - Timing repair may swap the inputs of a commutative pair: run 10's
       repair moved ``scan_in[15]`` to A1 of the TAP scan mux
       ``u_tap.scan_mux_5``, where the chain tracers expected A2, and the
       chain order stopped at that mux.
     - medium
     - The tracers take as the mux's data pin the one of A1 and A2 that
       does not lead back through buffers to ``u_tap.scan_select``.
     - chain order, chain and floorplan checks on run 10's final database;
       with A1 tied to the select each of the three fails
   * - C31
     - The flow's SDC leaves ``test_mode`` and ``scan_en`` free, and its
       port budgets count from the register nearest the mean clock arrival
       of that view; the shift mode picks another register. On run 10's
       final database ``scan_in[15]`` into ``u_tap.data_shift[11]`` held by
       20.8 ps at SS in the flow's view and missed hold by 52 ps in
       sign-off's shift mode.
     - medium
     - A session of the ECO stage reads the shift mode's SDC on the
       repaired database and repairs hold at 5 ps margin. It runs on its
       own because a port delay with a reference pin cannot be replaced
       once set, and ``read_sdc -mode`` crashed the timer.
     - run 12 record, Shift-mode hold: -36.1 ps before, +5.2 ps after
       (39 hold buffers); the run's sign-off slack in shift names the
       figure after the route.
   * - C32
     - On run 12 setup moved from -20.2 ps after the ECO repair to
       -318.3 ps after the ECO route, hold at FF from 0 to -59.9 ps. The
       record first put this on the clock nets, from a trace that compared
       the tree stage's estimate with the final extraction (clock spread
       111.6 to 205.2 ps). The routed wires say otherwise: the ECO route
       routed the clock nets again much as run 10's route had (layer
       totals within 10%, the root net identical), while the nets that the
       repair changed or added were routed up to 2.5 times longer. The
       incremental global route fits them into what the other nets'
       guides leave, so in the crowded middle band it sends them round:
       the worst path's slew buffer drove a 134 um net that was routed at
       345 um, with 786 ps of slew at its load.
     - high
     - The repair session takes every wire off after repair and routes
       every net again in a full global route with the route stage's
       options and layer adjustments, then times every net on the new
       guides, so that the stage is judged before the detailed route.
       The clock trunk of the plan's clocking section is still not built.
     - run 13 record: with every net estimated from its guides, -280.9 ps
       at SS and 536 overflow with the changed nets routed alone, -90.0 ps
       and 31 overflow with every net routed again; after the detailed
       route -182.5 ps at SS (run 12: -318.3 ps), TNS -14.7 ns (-71.3 ns),
       hold at FF -36.2 ps on 47 endpoints in the flow's view (-59.9 ps on
       457); wire comparison of run 10's route and run 12's final database
       (``scripts/net_wires.tcl``, ``scripts/compare_wires.py``). The route
       still loses 160 ps against the repair's view, which times the
       repair's own nets by their placement estimate; that step is open.
   * - C33
     - The scan stage makes one tie cell per constant pin before placement,
       and the placer left some ties far from the pin that they hold. On run
       13's final database the ties of the four lane reset synchronizers'
       ``RESETN`` pins sat within 45 um of the west edge, up to 221 um from
       their pins; lane 3's pin had 836 ps of slew at SS against 320 ps,
       the worst pin of the block. Repair of slew leaves constant nets
       alone, so no repair reached them.
     - low
     - Each ECO round first makes every tie cell again beside its load
       (``repair_tie_fanout``) and puts the new tie in the fence group of
       that load, since the legalizer moves a cell of no group out of a
       fence and the match fence is wider than its reach (the first try
       stopped on two ties of ``u_match``).
     - run 14 record, ECO repair: 1,705 ties made again, 1,080 of them in a
       fence group; worst slew at SS on the extraction 541.7 ps against
       835.6 ps, and the synchronizers' reset pins no longer among the
       pins over the limit
   * - C34
     - The ECO repair times the nets that it changes or adds by their
       placement estimate, and routes every net again after it. On run 13
       the repair reached -20.2 ps at SS, the guides read -90.0 ps and the
       route gave -182.5 ps, with hold at FF at -36.2 ps; a repair on a
       database whose every net is extracted from its wires had not been
       run.
     - high
     - Tried: a second ECO round repairs the first round's route, where
       every net is extracted from its wires, with setup and hold margins
       of 20 ps for the step to its own route, and routes every net again.
       The ECO script takes its input and stage names from the environment
       for it; the flow keeps one round, since the second did not hold its
       repair (next column).
     - run 14 record (second round on run 13's routed database): -5.6 ps
       at SS after the repair, -170.5 ps after the route (537 endpoints
       against run 13's 455), hold at FF -43.6 ps on 194 endpoints. The
       step from repair to route stayed (165 ps against 162 ps), so the
       fix did not close the finding; setup and hold stay in the pending
       list, and the record names RTL and clock-structure work as the way
       on.
   * - C35
     - The clock tree is the tree builder's (finding 3 of the closure
       work). Its root sits at the centre of the sinks, 216 um from the
       ``clk`` pin along one port net; the register tree and the clock
       gates' tree part right behind that net, and the builder evens them
       with chains of up to nine delay buffers. On run 14's final database
       the sinks arrive from 612.1 to 818.5 ps at SS with the derates off,
       and over 500 ps of each sink's latency lies where launch and capture
       part.
     - high
     - A trunk drawn from the outline (``flow/clock_trunk.tcl``, plan,
       Clocks and modes): a BUFx24 root beside the pin and repeaters to the
       centre, a binary tree of branch buffers to a tap at the centre of
       each eighth, each sink on the tap of its eighth, a local tree below
       each tap and each clock gate, and double width and spacing on the
       trunk nets. It is the flow's default; ``CLOCK_TRUNK=0`` gives the
       builder's tree back.
     - clock trunk trials record: at the tree stage 437.7 to 512.1 ps at
       SS (run 10's tree: 602.9 to 714.5 ps), 293.4 to 343.7 ps at FF,
       setup +1.9 ps on the placement estimate (run 10: -10.0 ps), 3,459
       hold buffers (5,510); first global route -265.6 ps against
       -337.8 ps; after one pass of detailed routing 440.4 to 587.9 ps at
       SS (run 10's tree after two passes: 588.3 to 791.8 ps). Not covered:
       the trunk has not been through the global-route repair, the full
       route and the ECO stage; the own clock check on the one-pass route
       gives 166.8 ps of skew and 628.3 ps of insertion at SS (run 14:
       232.1 and 855.8 ps), with 346 sinks below clock gate clones on slow
       leaves as the tail, so both limits stay open. Run 15, the first
       trunk through the whole flow, on its final database: skew 156.3 ps
       and insertion 579.2 ps at SS in ``func`` (620.0 ps in the scan
       modes), 108.6 and 375.2 ps at FF; the skew stays open.
   * - C36
     - In the first trunk trial every macro's clock pins went on a net
       behind a BUFx4f delay buffer, up to 83 ps later than the flops
       beside them. The step that delays early branches had moved the four
       registers of the macro's own leaf buffer behind a delay buffer, and
       the macro pins then joined the nearest leaf, which was that delay
       buffer's net.
     - medium
     - A macro's leaf buffer counts as one branch, so a delay goes in front
       of it and its registers stay on its net, and the macro pins join the
       nearest macro leaf net first (``flow/clock_tree.tcl``,
       ``flow/cts.tcl``).
     - clock trunk trials record, trial B: every macro on its own leaf, 3.3
       um from its buffer, within -10.2 to +1.8 ps of the flops' mean at SS
   * - C37
     - The core left done on a fall of the start bit whether or not the TAP
       had sampled done, and the TAP loaded any synchronized change into
       done without looking at whether a run was armed. A write of 0 or a
       ``trst_n`` at the end of a run then gave aborted or no result at
       all, a ``trst_n`` after a loaded result brought the result back, and
       with ``clk`` below 200 MHz the late done loaded beside aborted. A
       core reset in done also changed both state bits at one edge.
     - high
     - The TAP keeps ``mbist_taken``, its registered view that the state
       is done, and the core holds done until it sees it through a
       two-flop synchronizer. The status loads on the first done seen
       unless aborted is set, a TAP reset arms again on a run in progress,
       and a core reset leaves done through the one-bit step to 10
       (Interface specification, Memory BIST).
     - ``+test=mbist`` (start written 0 around done, ``trst_n`` around
       done and the load, TAP resets after a load, ``clk`` at 50 and 100
       MHz, ``trst_n`` then ``rst_n`` in one run, Test-Logic-Reset around
       done, ``rst_n`` around the first ``tck`` edge after done); 81
       errors on the earlier RTL, none on the mended one
   * - C38
     - With ``test_mode`` high ``rst_n`` bypasses the reset synchronizer
       and reaches the MBIST sequencer's reset terms straight from the pin,
       yet every mode bounded it as an asynchronous input with no hold
       check, so a change at a ``clk`` edge could act one edge early.
     - medium
     - In ``shift`` and ``capture`` ``rst_n`` has the scan input budget
       against the mean clock arrival with its hold check; ``func`` and
       ``mbist`` keep the asynchronous bound (integration notes, Port
       timing).
     - tree-stage build with estimated parasitics: hold +17.9 ps at FF at
       the sequencer, removal -18.5 ps at FF at the reset synchronizer,
       which the flow now repairs; run 15's final database in sign-off:
       sdc and constrained pass, recovery +222.2 ps at SS and removal
       +24.6 ps at FF in ``capture``
   * - C39
     - The ``shift`` SDC held ``scan_en`` at 1, so OpenSTA passed no clock
       edge through the clock gates and the chain flops behind them were
       untimed in the ECO's shift hold repair and in a chip's shift
       analysis with the delivered SDC.
     - medium
     - ``scan_en`` is free in ``shift`` and timed by its port budget.
     - tree-stage build: unconstrained endpoints in ``shift`` from 11,098
       to 0; run 15's ECO shift session: ``check_setup`` finds none (and
       stopped on 11,098 with the earlier SDC), shift hold +13.1 ps before
       the route; sign-off's constrained check passes on the final
       database
   * - C40
     - The bump model put the VSS columns 12.5 um east of the VDD columns
       and fed its last VSS bump from a strap 25 um away, while the
       integration notes asked for VSS half a pitch off, which puts every
       VSS pad on a VDD strap. The drop was also analysed at one vertical
       alignment of the chip's bumps only.
     - medium
     - Each pad is centred on a strap of its own rail (VSS 12.5 um west
       and 25 um north of VDD), the generator stops on any other case, and
       the integration notes make the alignment a condition on the chip.
     - bump arrangement and alignment record (estimates on a trial
       database: a single row raises the drop 1.3 to 3 times); sign-off's
       ir check on run 15's final database with the new file: VDD 1.60%,
       VSS 1.35% at the stated alignment; no other alignment run
   * - C41
     - The clock trunk's nets kept the tree stage's rule of double width
       and spacing into the detailed route. Where a wire of two tracks
       meets a via or a pin of one track, the union on the layer is no
       rectangle; on run 15 the ECO route left 110 to 226 router markers
       from its pass 10 to its pass 25, 108 to 177 of them Rect Only on
       those nets, and did not converge.
     - medium
     - The ECO stage's route gives every net whose rule is wider than a
       layer's width double spacing at the layer's own width before
       routing (``flow/eco.tcl``); the tree and the global route keep the
       wide rule.
     - run 15 record, ECO route session: 0 markers after 14 passes, and
       sign-off's routing check on the final database
   * - C42
     - The ECO stage repairs the routed database and then routes every net
       again, since its router routes every net whenever it routes any. On
       run 15 the repair reached -29.8 ps at SS and the route gave -242.1
       ps; runs 12 to 14 lost 160 to 165 ps the same way, so the repair's
       gain did not reach the final database.
     - high
     - A threshold-voltage ECO stage after the route (``flow/eco_vt.tcl``):
       the kit's three threshold voltages share each cell's size, pins and
       routing obstructions, so it changes only threshold voltages and
       keeps every wire, on the extraction of the route. A buffer or a
       resize still needs a route, so pins over the capacitance limit are
       not mended there.
     - run 16 record: stage summary (-242.1 to -67.3 ps at SS on the
       route's extraction, 736 to 10 endpoints) and sign-off's slack check
       on the final database; the capacitance trial of the same record
