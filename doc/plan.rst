Scheduler plane plan
====================

``mcs_top`` is one plane of the fabric element's multicast cell scheduler.
The chip has four such planes for its 128 links. The block takes cell
descriptors from the ingress queue manager on its north side, keeps one
queue for each of its 32 inputs in eight two-port SRAMs, and once every
eight-cycle slot computes a matching of inputs to its 32 outputs. The
matching goes south to the crossbar as 32 six-bit selects, together with a
release stream of the descriptors that won. We build it flat in ASAP7 at
900 MHz, with about 48,000 cells and eight ``fakeregfile_128x64`` macros,
and it carries a TAP, memory BIST and full scan.

What is seen at the ports and registers is defined in the Interface
specification, and this plan does not repeat it. Here we describe how the
block is built, placed and clocked, and where its sizes and margins come
from. No run has been recorded yet. Every cell count, area, power and
congestion figure below is therefore a plan estimate until a record in
``runs/`` replaces it. Timing figures on SRAM paths rest on a typical-only
macro model and stay estimates throughout.

Data flow
---------

A cell enters on one of four enqueue lanes and lands in that lane's
two-entry skid buffer. Input i belongs to bank i/4, and each bank takes at
most one cell per cycle from the lane heads. The enqueue registers the
bank's choice of lane, reads the cell from that lane's entry in the next
cycle, and the bank registers it and writes it into its SRAM at address {input[1:0], place[4:0]}. From
there a refill read brings it into the input's list, which is a window of
D entries followed by one prefetch register. Cells in the window at the
start of a slot take part in that slot's matching. The window sends the
fanout of its oldest fitting cell to the match unit as a request, and the
match unit grants and accepts. At the end of the slot the accepted cells
leave their windows, the match unit registers the crossbar selects, and
each bank keeps copies of its departing descriptors for the release stream.

For example, take a unicast cell for output 9 from input 13 on an idle
queue. It is accepted in cycle t and sits at the head of its lane in t+1,
where the enqueue selects it for bank 3 and registers that choice. It is
read from its lane entry and crosses to bank 3 in t+2, which writes it to the SRAM at the end of t+3, reads it in t+4,
and it lands in window position 0 at the end of t+5. It is eligible from
the first slot that starts at t+6 or later. If it is matched
in that slot, ``xbar_sel`` shows {1, 13} for output 9 from the next phase 0,
and the cell goes out on release lane 1 four cycles after ``xbar_valid``,
because input 13 is lane 1 of bank 3.

Configuration packets arrive on lane 0 and go to ``mcs_config``. Writes
land in shadow copies that become active at the slot boundary. Reads wait
in a four-entry readback queue and leave on free lane-0 cycles of the
release stream, with the masking of lane-0 inputs that bounds their wait
under saturation.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Module
     - Contents
     - Placement
   * - ``mcs_enqueue``
     - lane input registers, skid buffers, configuration decode, steering to
       the banks, queue occupancy, ``enq_ready`` and ``enq_full``
     - north band of eighths 2 and 5, beside its pins
   * - ``mcs_bank`` (8)
     - SRAM wrapper, write register, head and tail pointers, refill reads,
       four ``mcs_window`` lists, release copies and bus driver, MBIST
       compare
     - bank b in eighth b, beside and below its macro
   * - ``mcs_window`` (32)
     - D entries of descriptor with valid and blocked bits, the prefetch
       register, fit check, request select, compaction
     - inside its bank
   * - ``mcs_match``
     - class registers, precedence matrix, accept, free mask, matched
       inputs, four level pointers, slot phase
     - exclusive region at the centre of the length
   * - ``mcs_match_slice`` (4)
     - request registers, pairwise overlap and taken outputs and owners of
       eight outputs
     - exclusive regions, two on each side of ``mcs_match``
   * - ``mcs_output``
     - ``xbar_sel`` registers, release stream registers, readback insertion
     - south band of eighths 2 and 5, beside its pins
   * - ``mcs_config``
     - enable mask, priorities, shadow copies, drop counters, readback
       queue and lane-0 masking
     - eighth 1 or 6, below the macros
   * - ``mcs_mbist``
     - March C- sequencer, broadcast to the banks, state report to the TAP
     - eighth 1 or 6, below the macros
   * - ``mcs_tap``
     - IEEE 1149.1 controller, instruction register, BYPASS, IDCODE, MBIST
       control and status registers
     - west end, beside its pins
   * - ``mcs_sram_128x64``, ``mcs_clock_gate``, ``mcs_clock_mux``,
       ``mcs_sync``, ``mcs_reset_sync``
     - wrappers for the macro, the ICG, the TAP clock select, two-flop
       synchronizers and the reset synchronizers (one for the core, one
       beside each enqueue lane's ``enq_ready`` pin)
     - with their users

``mcs_top`` holds only instances and wiring. Configuration, MBIST and the
TAP are kept out of the central quarter because none of them is in the
free-mask loop.

Slot pipeline
-------------

A slot is eight cycles, with phases 0 to 7 counted by the match unit. The
table follows slot s. The three iterations of the matching take two cycles
each. Enqueue writes and refill reads run in every cycle, independently of
the phase.

.. list-table::
   :header-rows: 1
   :widths: 8 34 32 26

   * - Phase
     - Banks
     - Match unit
     - Ports
   * - 0
     - eligible cells and blocked bits frozen for the slot
     - free mask loaded from the active enable mask, matched inputs
       cleared, readback masking decided
     - ``xbar_valid`` with the selects of slot s-1, release of slot s-2
       for inputs 28 to 31
   * - 1
     - iteration 1 part A: fit check, oldest fitting unblocked cell, its
       fanout sent as the request
     - request registers capture, matched and masked inputs cleared
     - release of slot s-1, inputs 0 to 3
   * - 2
     -
     - iteration 1 part B: grant, accept, free mask and matched inputs
       updated, level pointers moved
     - inputs 4 to 7
   * - 3
     - iteration 2 part A
     - request registers capture
     - inputs 8 to 11
   * - 4
     -
     - iteration 2 part B
     - inputs 12 to 15
   * - 5
     - iteration 3 part A
     - request registers capture
     - inputs 16 to 19
   * - 6
     -
     - iteration 3 part B
     - inputs 20 to 23
   * - 7
     - at the end of the phase the accepted cells leave, the lists
       compact, the prefetch cells move in, release copies are taken
     - at the end of the phase the selects are registered and the shadow
       configuration becomes active
     - inputs 24 to 27

From the slot start to the crossbar configuration is therefore eight
cycles, against the specification's limit of nine. The release stream of a
slot runs in the eight cycles after its ``xbar_valid``, bank c driving the
shared four-lane bus in cycle c of that stream.

Free-mask loop
--------------

The loop runs from the free mask register in the match unit, out to the 32
windows, back into the request registers, through the arbiters and the
accept, and into the free mask again. It has two cycles and cannot be
pipelined further, because each iteration must see the outputs that the
previous one took.

Part A is the first cycle. The free mask is broadcast to all eight banks,
each window compares its D frozen entries against it, picks the oldest
entry that fits and is not blocked, and drives that entry's 32-bit fanout
back to the centre. Bank 0 sits about 145 um from the centre along the
length, and with the detours into the bank we allow up to 200 um each way.
Part B is the second cycle and stays inside the match unit. Each output
grants the highest class among its requesters, each input checks that it
holds every grant it asked for, and the taken outputs are cleared from the
free mask. How this is built to fit the cycle is described under
Arbitration.

Requests of inputs that are already matched, or masked for a readback, are
cleared in the match unit when the request registers capture. The banks need
no feedback inside the loop. The accepts go back to the banks one cycle
later, registered, for the departure at the end of phase 7. Because the
class bits are registered too, part B starts from flops only. The budgets of
both parts are in the timing table below.

Queue store, windows and prefetch
---------------------------------

Bank b holds inputs 4b to 4b+3 in one 128-word macro, 32 words per queue.
A queue holds at most 32 cells, counting its window and prefetch register,
so the SRAM places of a queue always suffice. Every cell is written to the
SRAM and reaches its list by a read, and there is no bypass around the
macro. A word can be read from the cycle after its write, which keeps a
read and a write off the same address.

``enq_full[i]`` counts transfers a cycle late, from registers, because the
enqueue pins have only about 520 ps to their flops and a 32-way count with
a threshold behind them did not fit. It rises when the counted cells reach
25. Two cycles of transfers, at most eight cells, are then still unseen,
which brings a queue to at most 32.

The prefetch register is what keeps D cells eligible in a busy queue. A
departure is known only at the end of iteration 3, and up to four inputs of
one bank can leave in the same slot. A read started after the departure
lands at the end of phase 1 at the earliest, after the next slot has frozen
its windows. A queue served every slot would then show only D-1 cells, and
at D = 2 it would have no lookahead at all. With the prefetch register the
waiting cell moves into the window at the departure edge. The bank then
refills up to four prefetch registers during the next slot, one read per
cycle, and the last of them lands at the end of phase 4, well before the
next departure. A read is issued whenever a list has room and the SRAM holds
that queue's next cell, not only after a departure. This also fills the
empty window of an idle input.

The SRAM read data arrives 218 ps after the clock in the typical model.
With 10% OCV on the macro this leaves about 650 ps for the path into the
list.

Arbitration
-----------

All 32 output arbiters see the same order of inputs. An input's class is
its priority (two bits) followed by one bit that is set when the input is
at or after the round-robin pointer of its priority level, and each output
grants the highest class, taking the lowest input number among equals.
Because the order is the same at every output, the first requester in it
wins every output it asks for and accepts. Each iteration therefore
accepts at least one input while any input requests.

Pointers private to each output would deadlock. If output 5's pointer
stands at 1 and output 6's at 0, inputs 0 and 1 both asking for {5, 6}
each get one grant, neither accepts, and nothing ever moves. The pointers
are therefore shared by all outputs.

A single shared pointer is not enough either, because a high-priority input
can pin it. Say input 0 has priority 3 and wins output 4 in every slot,
moving the pointer to 1 every slot. Inputs 1 and 2 at priority 0 both want
output 9. Input 1 is then always the first at or after the pointer, and
input 2 does not win at all. We therefore keep four pointers, one per
priority level. At the end of iteration 1 each level's pointer moves to one
past the first requester of that level at or after it, whether or not that
requester accepted. In the example the level-0 pointer alternates between 2
and 3, and inputs 1 and 2 take turns.

The pointers move only after iteration 1. If they also moved on later
accepts, an input's own younger cells or other inputs accepted in
iterations 2 and 3 would pull them past a waiting broadcast, which might
then not hold every grant in one slot. This rule is what gives the
specification's bound of 32 slots for a leading cell at equal priority.

The first RTL built one arbiter per output: the highest priority level
present, then a find-first from the pointer, then an AND over the grants of
each input and an OR over the accepts of each output. Mapped to ASAP7 at the
slow corner this chain was about 1,000 ps of LVT logic before any wire,
against the 700 ps that part B has. Because every output uses the same
order of inputs, the outcome can be formed without per-output grants. A
precedence matrix ``ahead[i][j]`` (input j goes before input i) is
registered every cycle from the classes; 496 flops hold it, since the
relation is antisymmetric. Input i accepts when it requests and no input
ahead of it shares one of its outputs, which needs the pairwise overlap of
the 32 requests (496 pairs of 32-bit ANDs reduced by OR). The grant cycle
is then an AND-OR for the overlap, one for the precedence, the accept and
an AND-OR for the taken outputs, about a dozen gates deep, and it uses
fewer cells than the 32 arbiters did. The outcome at the ports is exactly
that of the per-output arbiters, which the testbench compares with the
reference model.

The overlap is built in four slices of eight outputs each
(``mcs_match_slice``). A slice holds eight bits of every input's request,
ORs its part of each of the 496 overlaps into the terms that the slice
further from the centre hands it, and passes the result on. Slices 0 and 1
lie west of the accept logic and slices 2 and 3 east of it. With the whole
request in one place, every request from the west met every request from
the east in the middle of the unit, and global route of run 4 overflowed
there by 41,980. With slices a boundary carries one set of 496 terms, and
run 5 routed with 35 overflow (``runs/``). The taken outputs and the
crossbar owners of a slice's outputs are formed in the slice from the
accepts.

Order at the lane buffers
-------------------------

Each bank writes one cell per cycle, and the lanes drain at different rates
when their heads aim at the same bank. Taking only the oldest head per bank
would then reorder cells of one input across banks. Suppose lane 1 holds X
for bank 1 with A for input 0 behind it, and lane 2 holds B for input 0 at
its head, B being younger than A. While bank 1 is busy, bank 0 would write B
with A still stuck behind X, and B would leave the scheduler first. A head
is therefore written only when no buffer, head or second entry, holds an
older cell of the same input. The oldest entry of all buffers is not held
back, which limits any wait to eight cycles. ``mcs_enqueue`` tracks
acceptance order with a four-bit cycle stamp per entry and the lane number.

A cell with an empty fanout could not fit and would block its input. It
leaves the buffer as soon as it reaches the head and is counted in the
empty-fanout drop counter.

Clocks and modes
----------------

The core clock ``clk`` and the TAP clock ``tck`` enter on the west edge
and are asynchronous to each other. Setup uncertainty is 33 ps and hold
uncertainty 8 ps in every mode, with 5% OCV on cells and wires and 10% on
the SRAM, which has a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 14 12 16 24

   * - Mode
     - ``clk``
     - ``tck``
     - ``test_mode``
     - ``scan_en``
     - MBIST select
     - TAP flops clocked by
   * - ``func``
     - 1.111 ns
     - 40 ns
     - 0
     - 0
     - 0
     - ``tck``
   * - ``mbist``
     - 1.111 ns
     - 40 ns
     - 0
     - 0
     - 1
     - ``tck``
   * - ``shift``
     - 10 ns
     - 40 ns
     - 1
     - not set
     - not set
     - ``clk``
   * - ``capture``
     - 1.111 ns
     - 40 ns
     - 1
     - 0
     - not set
     - ``clk``

The MBIST select is a register in each ``mcs_sram_128x64`` wrapper, so
``func`` and ``mbist`` can each time their own macro paths by case
analysis on its output. ``test_mode`` selects ``clk`` at ``mcs_clock_mux``
for the TAP flops.

The crossings between ``clk`` and ``tck`` are the MBIST start level and
the TAP's flag that it has taken the result (into ``mcs_sync`` on
``clk``), the two-bit MBIST state (into ``mcs_sync`` on ``tck``) and the
eight fail bits, which are stable whenever the TAP loads them. They get a maximum delay of one ``clk`` period with the hold check
cut, and the two reset pins get the same bound in ``func`` and ``mbist``.
In the scan modes ``test_mode`` bypasses the core's reset synchronizer and
the tester drives ``rst_n`` in step with ``clk``, so ``rst_n`` gets the scan
input budget with its hold check. There are no multicycle paths.

The flow's own SDC leaves ``scan_en`` and ``test_mode`` free. The other
modes set ``test_mode`` by case analysis, and ``scan_en`` too except in
``shift``. OpenSTA passes no clock through an ICG whose SE pin is held at
1, so with ``scan_en`` held in ``shift`` the chain flops behind the gates
would go untimed, in the ECO's shift hold repair and at the chip alike.
There it is timed by its port budget, and the capture paths are timed at
the shift period beside the chains.

The clock tree is built from the ``clk`` pin on the west edge and spans the
whole length. The builder's own tree was latest at the east end; the trunk
below reaches every eighth through the centre, so its taps are balanced by
their drawing. The spread matters for the shift hold of the chains, which
turn at the east end, and for the port registers, whose budgets count from
the mean clock arrival. The
window, release copy, skid buffer and bank write registers are gated through
``mcs_clock_gate``. The SRAM clock pins join the register tree after CTS.

We hold each clock to 95 ps of skew and 600 ps of insertion delay in every
mode, at SS and FF, measured over the register and SRAM clock pins with the
OCV derates taken off. The skew limit is half of the 190 ps margin of each
part of the free-mask loop, whose paths can start and end anywhere along the
length. The insertion limit is the 430 ps that buffered M6 needs to reach the
east end at about 1 ps/um, plus about 170 ps for the clock gates and the local
levels of the tree. ``tck`` only reaches the TAP at the west end and is held
to the same figures.

Up to run 14 the tree was the tree builder's, from the ``clk`` pin, with
BUFx12 and BUFx16f buffers estimated on M5 and the clock gates cloned by
groups of about 16 registers. The builder puts the 770 clock gates on a
tree of their own and the registers on another, and parts them right
behind the one buffer on the 216 um port net; it evens the two with chains
of up to nine BUFx16f delay buffers, so over 500 ps of each sink's latency
at SS lies past the point where launch and capture part. With the derates
off, run 10's tree spreads the register and SRAM arrivals over 111.6 ps
at SS (602.9 to 714.5 ps) on its placement estimate, 120.7 ps on its
first global route and 203.4 ps after two passes of detailed routing,
because single clock nets then run on whatever tracks the signals leave;
run 14's final database gives 206.4 ps (612.1 to 818.5 ps).

From the trunk trials (run record of 2026-12-26) the structure is drawn
from the outline (``flow/clock_trunk.tcl``):

* a BUFx24 root beside the ``clk`` pin, and BUFx24 repeaters at most 72 um
  apart along the middle of the core (y = 43.2 um) to its centre;
* from the centre, a binary tree along the length: BUFx24 branch buffers
  at the centres of the halves and the quarters, and a BUFx16f tap at the
  centre of each eighth, each tap 189 um of wire from the centre, so the
  trunk is balanced by its drawing;
* each sink of ``clk`` on the tap of its eighth (479 to 1,105 sinks a tap,
  the two central eighths the largest), and a local tree below each tap
  and below each clock gate clone, which the tree builder builds on the
  nets that the script lists;
* a non-default rule of double width and spacing on the trunk nets and
  the port net, which the global route keeps; the ECO stage's route gives
  these nets double spacing at the layers' own width instead, because
  where a wire of two tracks meets a via or pin of one track the router's
  checker marks the shape (Rect Only) and its passes did not clear it
  (run 15).

Two steps follow the builder. Each macro gets a leaf buffer of its own
beside its clock pins, fed from the net of the nearest register leaf,
because the two pins load 25 fF each; the macro's pins join that leaf
buffer's net. Then every branch whose earliest register arrives more than
25 ps before the mean at SS gets BUFx4f delay buffers, about 17 ps each,
in front of its clock gate, in front of a macro's leaf buffer, or on its
early registers. At the tree stage of trial B the register and SRAM
arrivals span 437.7 to 512.1 ps at SS (74.3 ps) and 293.4 to 343.7 ps at
FF (50.3 ps), against run 10's 602.9 to 714.5 and 394.7 to 497.1 ps; the
trial needs 3,459 hold buffers against 5,510 and 916 lockups against
1,784. The detailed route is the step that doubled the builder's spread.
After one pass of detailed routing of trial B's first global route, with
the kit's extraction, the arrivals span 470.1 to 587.9 ps at SS (117.8 ps,
one lockup of an east turn left out at 440.4 ps) and 293.8 to 399.5 ps at
FF, against 588.3 to 791.8 ps (203.4 ps) for run 10's tree after two
passes. All but 346 of the 16,692 sinks lie within 60 ps; the tail is the
registers below clock gate clones that the builder hung on slow leaves of
a tap's tree (bank 3's write gate, the enqueue's lane entries). The own
clock check on that route, which also counts the lockups' falling edges,
gives 166.8 ps of skew and 628.3 ps of insertion at SS (125.7 and 425.6 ps
at FF), against run 14's 232.1 and 855.8 ps. Run 15 took the trunk
through the whole flow: on its final database the own check gives 156.3
ps of skew and 579.2 ps of insertion at SS in ``func`` (620.0 ps in the
scan modes), and 108.6 and 375.2 ps at FF, so the insertion limit holds
in ``func`` and ``mbist`` and the skew limit stays open. The clock nets
are not yet routed ahead of the signals.

Run 12 shows where the routed spread comes from (``scripts/clock_arrivals.tcl``,
derates off, ``func`` at SS). With the placement estimate on the tree
stage's database the arrivals span 602.9 to 714.5 ps (111.6 ps, the SRAMs
of bank 7 the latest); on the final database's extraction they span 595.6
to 800.8 ps (205.2 ps). The latest sink, a lane entry register of the
enqueue below a clock gate clone at the north edge, is 149 ps later than
estimated: 50 ps of it on the 100 um root net from the port buffer to the
``clk`` tree's first buffer, and 89 ps on the three routed nets below its
clock gate clone (x = 290 to 308 um, y = 77 to 84 um). The earliest sinks,
on the register tree's branch, which leaves the port buffer through a
short net, moved by 7 ps. The ECO route did not cause this: it routed the
clock nets again much as run 10's route had, the root net identically
(``scripts/net_wires.tcl`` and ``scripts/compare_wires.py``, run 13
record), so the growth is the step from the estimate to any route of
these nets. The root net and the gated leaves at the north edge are
therefore the first places for the trunk's rule and layers and for
routing the clock ahead of the signals. On run 13, whose clock nets got new
guides in the ECO's new global route of every net, the arrivals span 601.3
to 745.3 ps (143.9 ps), the root net takes the same time as on run 12, and
the latest sinks are bank 4's write registers; the own clock check gives
171.5 ps of skew with OCV at SS against the plan's 95 ps.

TAP and scan ports get 40% of their periods. ``tdo`` changes on the
falling edge of ``tck`` at 20 ns, which leaves it 4 ns before the 16 ns
output delay. In shift the scan ports have 4 ns on each side. In the scan
modes the TAP flops run on ``clk``, and the TAP ports take the scan
budget.

Resets
------

``rst_n`` resets the core and ``trst_n`` the TAP, and both are asynchronous
at the pins. ``mcs_reset_sync`` asserts the core reset at once and releases
it on ``clk``. Every core flop uses it as a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. The functional reset that the units
see is the core reset or an active MBIST run, and units with a wide reset
fan-out take a registered copy of it. ``enq_ready`` is also gated by a
synchronized core reset, which makes it the one output that does not come
straight from a flop. This keeps every lane from accepting while the core is
in reset. The gating term comes from a second ``mcs_reset_sync`` inside the
enqueue, placed beside the ``enq_ready`` pins, so the path from its flop to
the pins stays short (run 7 missed it by 318 ps from the core's synchronizer
at the west edge). The two copies can release one cycle apart. The ready
registers rise one cycle after the core's copy releases, which is never
before the enqueue's copy, so the first accepting cycle is unchanged. The specification's minimum reset lengths cover the synchronizers,
the skid buffers and the slot timer.

The TAP flops use ``trst_n`` as an asynchronous reset. The MBIST start is
a level held in the TAP, and the core's edge detector for it resets to 1,
so neither reset alone can start a run. The MBIST status lives in ``tck``
flops, where a core reset after the TAP has sampled done leaves the result
to load and stay readable. The core holds done until it sees that the TAP
has taken the result, so neither a start write nor a TAP reset can hide a
finished run. With
``test_mode`` high the core's reset synchronizer is bypassed, and ``rst_n``
reaches the core directly for the tester to control. The lane copies then
stop gating ``enq_ready``, which leaves no path from ``rst_n`` across the
die to the enqueue pins in capture mode.

Test
----

TAP and MBIST
~~~~~~~~~~~~~

The TAP sits at the west end beside its pins and is reached through the
chip's internal test chain. Its instruction codes, the IDCODE and the
MBIST procedure are in the Interface specification.

MBIST runs March C- on all eight macros in parallel, one operation per
cycle. Ten operations on each of the 128 words give 1,280 cycles, about
1.42 us at 900 MHz. ``mcs_mbist`` broadcasts the operation, address and
data to the banks, and each bank compares its own read data and keeps its
fail flag. Only about 50 broadcast nets cross the length. While MBIST
runs the functional logic is held in reset, and it leaves MBIST with empty
queues.

Scan
~~~~

The core has about 15,100 flops at D = 3 by the count below (16,218 in
the synthesis of the reopened RTL, run 8), and the TAP adds a few
dozen in test mode. Over 16 chains that is about 1,010 flops a chain, and
the specification's 2% spread allows about 20 flops between the longest
and the shortest. A full load takes about 10.1 us at the 100 MHz shift
clock.
The chains are stitched in placement order, with heads and tails on the
west edge. Each chain runs out along the length and comes back. Every
``clk`` flop is on a chain except those of the reset synchronizers, which
``test_mode`` bypasses or silences. ``scan_en`` drives the SE pin of every ICG.

Lockup latches (``DLLx1``) go where a chain passes from one clock-tree
branch to another with more skew than the shift hold margin, and at every
turn at the far east end. The shift hold problem is set by these long chains
between the west clock entry and the east end, and it is checked at FF.

In test mode the TAP flops are clocked from ``clk`` through
``mcs_clock_mux``, and their asynchronous reset is held off. They can then
be stitched into the chains like any core flop. Otherwise a fault such as a
stuck-at-pass on the status load path would stay untested. The clock mux and
the reset gating are in the RTL. The flow stitches them at scan insertion,
and the RTL drives ``scan_out`` low.

The platform's default don't-use list excludes the ``SDF*`` and ``ICG*``
cells. The flow must allow them for scan and clock gating.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 5:1, with its long side running east to west
between the queue manager on the north and the crossbar on the south. At
D = 3 we expect about 8,000 um2 of standard cells with scan flops (14,600
``SDFHx1`` at 0.3645 um2 give 5,300 um2, and about 33,400 other cells at
about 0.08 um2 give 2,700 um2). The eight macros add 8 x 8.36 x 33.6 =
2,250 um2. At 46% utilization the core needs about 22,300 um2, which at
5:1 is about 335 by 67 um. The outline is resized from the first
synthesis with scan and fixed at RTL freeze (commit fde062e): a die of
432.864 by 86.4 um and a core of 428.544 by 82.08 um.

The first synthesis came out larger (see Cell count and window depth). In
the placement run of commit d21b5d3 (``runs/``), the floorplan script sized
the core from 13,813 um2 of cells with scan flops and 2,247 um2 of macros at
46.0%, which gives a core of 414.72 by 84.24 um (4.92:1, its height a whole
number of 2.16 um row pairs) and a die of 419.04 by 88.56 um. The rest of
this section keeps the plan's reasoning, and its eighths are now about
52 um wide.

Macros and regions
~~~~~~~~~~~~~~~~~~

The match unit takes the centre of the length over the full core height,
except for a band of 6.48 um (three row pairs) along each long edge. We
first placed the macros at the centres of the eighths, with the match unit
below macros 3 and 4 only. Global route of that floorplan left 98,936
overflow, all of it between x = 160 and 260 um: the pairwise overlap
joins every input's request to every other's, so about 2,000 nets cross
any north-south line through the unit, and the 47 um below the macros
holds about 2,300 east-west tracks after the router's derating. Over the
full height the same line has about 3,900.

The floorplan script sizes the fence so that the unit's synthesized cells
fill 40% of it, which leaves room for the buffers that placement adds. In
the placement run of this floorplan (``runs/``) that is 130.8 um by 69.1
um (9,040 um2), from x = 150.9 to 281.7 um.

The macros sit in one row flush with the north core edge, four west of the
fence and four east of it. Each one is at the centre of a quarter of its
side, so the macros are about 37 um apart and each bank has a pocket of
that width with its macro at the top. A macro is 33.6 um tall, about 40%
of the core height. The macro pins are all on one vertical side. The macros
of banks 0 to 3 are placed MY and those of banks 4 to 7 R0, which turns
every pin side towards the centre, where the requests go. Macros 3 and 4
sit about 14 um from the fence, and that gap holds those banks' SRAM
interface registers.

The enqueue registers go in the north band and in the pockets of banks 2
to 5, close to their pins, and the output registers in the south band. The
enqueue registers every bank's choice of lane, and in the next cycle the
cell is read from its lane entry and selected by that choice into the
bank's write register, so the wire of up to 200 um to banks 0 and 7 starts from a
register and has a whole cycle. Run 7 missed the version without the
register by 505 ps, and run 9 missed the one that registered the selected
cell in the same cycle as the choice by 427 ps.
Configuration, MBIST and the TAP are placed further out by the placer.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - Extent
   * - north
     - ``enq_*``
     - 317
     - middle half, about 0.4 um each
   * - south
     - ``xbar_valid``, ``xbar_sel`` in output order, then the release
       stream
     - 442
     - middle half, about 0.4 um each
   * - west
     - ``clk``, ``rst_n``, TAP, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 41
     - whole edge
   * - east
     - none
     - 0
     -

The north pins leave room for the macro columns of banks 2 to 5. The pin
placement, the macro placement and the regions are scripts that find their
objects by query.

Routing
~~~~~~~

Signals use M1 to M7, and M8 and M9 carry only power. In ASAP7 the
horizontal layers are M2, M4 (48 nm tracks) and M6 (64 nm tracks). M2 serves
the cells, and the long east-west nets go on M6 and on M4. About 1,100 nets
cross the cut beside the centre (512 request bits, about 270 bank write
nets, 224 release bus nets, about 50 MBIST nets, 32 free mask, 16 accepts
and 32 scan). At a macro column the macro blocks M1 to M4 in the north half,
so the capacity there is about 1,040 M6 tracks over the full height and
about 690 M4 tracks in the south half, less the straps. The nets need both
layers. The M6 straps therefore stay sparse over the central columns and the
congestion at the columns of macros 2 to 5 is read at every global route.
Long nets are buffered every 40 to 60 um, which keeps buffered M6 at about 1
ps/um.

Power grid and IR drop
----------------------

The grid has the M1 and M2 rails of the standard-cell rows, straps on M5
and M6, a macro grid that picks up each SRAM's M4 power pins, and a mesh
on M8 and M9. Bumps are modelled at a 50 um pitch for each rail, each pad
centred on an M9 strap of its own rail, as the feed points on that strap
under its 16 um pad. The M9 straps of the two rails are 12.5 um apart, so
the VSS array sits 12.5 um west and 25 um north of the VDD array, and no
pad covers a strap of the other rail. The block is flat and the
bumps are its sources, which leaves the whole drop limit to this level.

The rows are placed so that each rail has two over the 86.4 um height,
with VDD at 6.25 and 56.25 um and VSS at 31.25 and 81.25 um. For most
other heights of the block in the chip's bump array one rail would have a
single row, with cells up to 50 um from it instead of 29 um. On a trial
database that raised the drop by 1.3 to 3 times (run record "Bump
arrangement and alignment"). The drop is analysed at this alignment only,
and the integration notes (Power grid) make it a condition on the chip.

The specification allows 3% per rail at 1.25 times full-load power.
Static drop is linear in current, so at full load the limit is 2.4%, or
16.8 mV at 0.7 V. Until the first power run the grid is sized for
3 W/mm2, which for a 22,300 um2 core is about 67 mW, or 96 mA per rail.

Each macro is counted at 2.5 mW, the specification's estimate, given to
sign-off as its macro power. The macro Liberty also charges 1.345 pJ on
each edge of ``rclk`` and ``wclk``, 4.8 mW at 900 MHz, which is a
placeholder and would be counted on top. We therefore read a run-time copy
of that Liberty with the internal power left out. The flow makes that
copy in the build area, and it is not committed. With the placeholder left
in, each macro would count about 7.3 mW, nearly three times its share, and
the drop would exceed the limit.

The grid is sized by region, because the middle half keeps only every
fourth M6 strap pair for the east-west nets. A macro draws about 2.6 mW
(3.8 mA) at full load over 8.4 by 33.6 um, about ten times the density of
the cells around it (1.0 W/mm2 in the middle half), so the macros and the
cell rows beside them set the plan. In run 7's grid a single M6 strap of
each rail crossed each middle macro, and all of its current passed four
two-cut vias where the M5 straps met that strap (about 8 mV) and then ran
up to 14 um along the 0.288 um strap to M7 (about 17 mV), which gave 4.68%
on VDD. The vertical layers had room, so the current now goes up through
M5 and M7 instead of along M6.

.. list-table::
   :header-rows: 1

   * - Region
     - M5
     - M6
     - M7
     - M8
   * - outer quarters
     - pairs every 5.4 um
     - every pair, 5.4 um
     - pairs every 25 um
     - pairs every 5.4 um
   * - middle half
     - pairs every 5.4 um
     - the third pair of each four, 21.6 um
     - pairs every 12.5 um
     - pairs every 5.4 um
   * - over each macro
     - pairs every 1.08 um
     - as the region
     - two pairs 4.18 um apart
     - pairs every 5.4 um

Keeping the third M6 pair of each four, rather than the first, puts two
pairs across the macro row, so the top cell rows beside macros 3 and 4 are
6 um from M6 instead of 16.5 um. M9 keeps one strap of each rail every 25
um under the bumps. On run 7's routed database this grid drops 2.08% on VDD
and 2.04% on VSS at full load (grid trial 3, in ``runs/``), and its global
route has no overflow with the flow's layer adjustments.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Budget
     - Derivation
     - Figure
   * - usable cycle at SS
     - 1,111 ps less 33 ps uncertainty, 85 ps clock-to-Q and 38 ps setup
       leaves 955 ps, and 5% OCV takes about 20 ps on the clock paths and
       45 ps on the data path
     - about 890 ps
   * - iteration part A
     - about 200 ps of buffered M6 out, 300 ps for fit check, select and
       fanout mux, and 200 ps back
     - about 700 ps, 190 ps margin
   * - iteration part B
     - class compare, 32-way first-at-pointer pick, accept over 32 grants,
       free-mask update, all inside the match region
     - about 700 ps, 190 ps margin
   * - input ports
     - 1,111 ps less the 500 ps input delay, 33 ps uncertainty, 38 ps
       setup and derating
     - about 520 ps, registers within 100 um of their pins
   * - output ports
     - 1,111 ps less the 555 ps output delay, 33 ps uncertainty and 85 ps
       clock-to-Q
     - about 440 ps, registers within 60 um of their pins
   * - refill read
     - 218 ps SRAM clock-to-out plus 10%
     - about 650 ps left
   * - slot start to ``xbar_valid``
     - phase 0 to the next phase 0
     - 8 cycles, limit 9

Port delays count from the mean clock arrival at the registers, so the
insertion delay of the tree drops out and only a port register's skew from
that mean is left in the budget. The output registers sit closer to their
pins than the input registers because their budget is about 80 ps smaller
and their drivers also carry the 4 fF pin load.

SLVT cells may make up at most 35% of the instances, and LVT is
unrestricted. We expect SLVT mainly in parts A and B. On the routed
database the last setup repair changes threshold voltages only, since the
kit's three threshold voltages share each cell's footprint and any other
change needs a new route of every net (review row C42); on run 16 it left
SLVT at 26.4% of the instances. Hold buffers must
stay under 8% of cell area over all modes, which is about 640 um2 at the
planned area. The SRAM inputs need about 50 ps of hold each, and the shift
paths at FF are the other main consumer.

Cell count and window depth
---------------------------

At D = 3 we expect about 48,000 cells, of which about 14,600 are flops.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Storage
     - Count
     - Flops
   * - windows
     - 32 lists x 3 entries x (64 + valid + blocked)
     - 6,336
   * - prefetch registers
     - 32 x 64
     - 2,048
   * - release copies
     - 32 x (16 + 32 + 8 + valid)
     - 1,824
   * - match unit
     - 1,024 request bits, 192 owner bits, classes, masks, pointers
     - 1,475
   * - port registers
     - 281 enqueue inputs, 36 enqueue outputs, 442 crossbar and release
     - 759
   * - skid buffers, bank choice and bank write registers
     - 4 lanes x 2 x 70, 8 x 5 choice, 8 x 67 bank write, 4 read pointer copies
     - 1,140
   * - queue pointers
     - 32 x (5 + 5 + 6)
     - 512
   * - MBIST and configuration
     - registers, shadow copies, counters, readback queue, sequencer
     - 530
   * - total
     -
     - 14,624

Each step of D moves 2,112 window flops and their fit, select and
compaction logic. D is set to the value whose cell count after the first
synthesis with scan comes nearest 48,000. The sizing run
(``make sizing``, RTL of commit d21b5d3, record in ``runs/``) gave the
figures below, so D = 3 is the delivered value of the parameter
``WINDOW_DEPTH`` of ``mcs_top``.

.. list-table:: Window depth, from the sizing run
   :header-rows: 1
   :widths: 10 18 18 22 18

   * - D
     - Cells
     - Flops
     - Area with scan flops (um2)
     - Distance from 48,000
   * - 2
     - 102,841
     - 13,399
     - 14,175
     - 54,841
   * - 3
     - 94,046
     - 15,575
     - 13,742
     - 46,046
   * - 4
     - 109,579
     - 17,751
     - 15,869
     - 61,579

Every depth comes out at about twice the estimate. The flop count is close
to the plan (15,575 against the 14,584 that the table gave before the
enqueue write stage, the difference being the 496 flops of
the precedence matrix and the registered enqueue count), but the kit's scan
flop and its plain twin have only an inverted output, which costs about
13,000 inverters, and the delay-driven mapping adds about 6,000 buffers.
The area with scan flops, 13,742 um2, is 1.7 times the plan's 8,000 um2,
and the outline follows it. D = 2 maps to more cells than D = 3 in this
run. We have not traced the cause.

Checks outside sign-off
-----------------------

Our own scripts check what the ``signoff`` command does not measure. They
cover the scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, the
utilization of the outline and of the central quarter, keep-outs, pin
sides, macro orientation, routing layers, chain balance, the SLVT share,
hold-buffer area, and the skew and insertion delay of both clocks.
