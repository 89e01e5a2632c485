Interface specification
=======================

``mcs_top`` is one plane of the fabric element's multicast cell scheduler.
It accepts cell descriptors on four enqueue lanes, keeps one queue per input
(32 inputs), and once per eight-cycle slot computes a matching of inputs to
outputs (32 outputs). The matching leaves as a crossbar configuration and as
a release stream of the descriptors that won. This document gives everything
that is visible at the ports and registers, to the cycle, so that a
testbench and a reference model can be written from it alone.

All functional timing is in cycles of ``clk``. The window depth ``D`` is the
parameter ``WINDOW_DEPTH`` of ``mcs_top`` (2 to 4). The delivered value is
given in the plan.

The RTL was frozen at commit fde062e, with D = 3, and opened again for the
enqueue changes under Revisions. The outline stays as fixed at the freeze:
the die is 432.864 by 86.4 um (37,399.5 um2) and the core 428.544 by 82.08
um, 2.16 um inside the die on every side. A later change to the RTL needs a
reason from a report, a review finding or a failing test.

Ports
-----

============== ===== === ===== ===============================================
Port           Width Dir Edge  Meaning
============== ===== === ===== ===============================================
clk            1     in  west  core clock, 900 MHz (100 MHz in scan shift)
rst_n          1     in  west  core reset, active low, asynchronous
tck            1     in  west  TAP clock, 25 MHz, asynchronous to clk
trst_n         1     in  west  TAP reset, active low, asynchronous
tms, tdi       1, 1  in  west  TAP mode select and data in, sampled on the rising edge of tck
tdo            1     out west  TAP data out, changes on the falling edge of tck
test_mode      1     in  west  0 in functional use, 1 in scan test
scan_en        1     in  west  scan shift enable, 0 in functional use
scan_in        16    in  west  scan chain inputs
scan_out       16    out west  scan chain outputs
enq_valid      4     in  north lane l offers a transfer
enq_ready      4     out north lane l accepts a transfer
enq_type       1     in  north lane 0 only: 1 marks a configuration packet
enq_input      20    in  north lane l input number in [5l+4:5l]
enq_desc       256   in  north lane l descriptor in [64l+63:64l]
enq_full       32    out north one bit per input queue
xbar_valid     1     out south high in the cycle in which a new configuration appears
xbar_sel       192   out south output o in [6o+5:6o] = {valid, input}
rel_valid      4     out south lane l carries a release or, on lane 0, a readback
rel_type       1     out south lane 0 only: 1 marks a readback
rel_input      20    out south lane l input number in [5l+4:5l]
rel_ptr        64    out south lane l buffer pointer in [16l+15:16l]
rel_fanout     128   out south lane l fanout in [32l+31:32l]
rel_seq        32    out south lane l sequence tag in [8l+7:8l]
============== ===== === ===== ===============================================

A transfer on lane l takes place in a cycle in which ``enq_valid[l]`` and
``enq_ready[l]`` are both high at the rising edge of ``clk`` that ends it.
``enq_ready`` is a registered output and does not depend on ``enq_valid``.
Every output is driven from a flip-flop, except that ``enq_ready`` is also
forced low while the core reset is asserted (see Resets).

Descriptor
----------

========== ====== ===================================================
Field      Bits   Meaning
========== ====== ===================================================
pointer    63:48  buffer pointer, carried to the release stream
fanout     47:16  bit o set: the cell goes to output o
flow       15:8   flow ID, local to the input
sequence   7:0    sequence tag, carried to the release stream
========== ====== ===================================================

Timing reference
----------------

The scheduler runs in slots of eight cycles. The slot phase counts 0 to 7.
The first cycle after the core reset is released (see Resets) has phase 0
and starts slot 0. In the text below, "at the end of cycle c" means at the
rising edge of ``clk`` that ends cycle c, and a register written there shows
its new value from cycle c+1.

Enqueue
-------

Lanes and skid buffers
~~~~~~~~~~~~~~~~~~~~~~

Each lane has a two-entry buffer. ``enq_ready[l]`` is high in a cycle exactly
when lane l's buffer holds at most one entry at the start of that cycle, the
core is out of reset, and (lane 0 only) the read reservation below allows
it. A transfer enters the lane's buffer at the end of its cycle, so nothing
that is accepted is ever lost.

Cells are ordered by the cycle of their transfer, and inside one cycle by
lane number (lane 0 first). This is the acceptance order. The scheduler
keeps acceptance order among the cells of one input: they are written to
their queue, become eligible and are released in that order except where
the lookahead window lets a younger cell of another flow pass (see
Matching).

Writing to the queues
~~~~~~~~~~~~~~~~~~~~~

Input i belongs to bank ``i / 4``. Each bank writes at most one cell per
cycle. In each cycle, every lane offers the entry at the head of its buffer,
and the following rules decide which heads leave:

1. A configuration packet at the head of lane 0 leaves in the cycle in which
   it reaches the head.
2. A cell with an empty fanout leaves in the cycle in which it reaches the
   head. It is dropped and counted as an empty-fanout drop.
3. Any other cell may be written only if no lane buffer (heads and second
   entries) holds a cell of the same input that is older in acceptance
   order.
4. Of the heads that may be written to one bank, the oldest in acceptance
   order is written.

The oldest entry of all the buffers is never held back, so every entry
leaves within eight cycles of its transfer. For a cell selected in cycle t
the enqueue registers the choice of lane at the end of t. In t+1 the cell is
read from the lane entry that it left, which is not written again before the
end of t+1, and carried to its bank, which registers it at the end of t+1
and writes it to the SRAM at the end of t+2. If its queue already holds 32 cells at that point, the cell is dropped
instead (the drop cycle is t+2) and counted as a full-queue drop. Every cell
takes the same two register stages, so the order of the selections is the
order of the writes.

Example: in cycle 0, lanes 0 and 1 take cells P and X for bank 1. In cycle
1, bank 1 selects P, and lanes 1 and 2 take cells A and B for input 0. In
cycle 2 the heads are X (lane 1) and B (lane 2). Bank 1 selects X. B may not
go, because A (second entry of lane 1) is an older cell of input 0. In cycle
3, A is at the head of lane 1 and is selected, and B follows in cycle 4. P
reaches the SRAM at the end of cycle 3 and B at the end of cycle 6.

Queue occupancy and enq_full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The occupancy of input i counts cells of input i that were transferred and
have neither departed nor been dropped. A queue holds at most 32 cells,
counting its window and prefetch register.

``enq_full[i]`` is registered and counts every event one cycle late, so that
the enqueue pins land in flops and the departures and drops from the far
banks arrive from registers. It is high in cycle t+1 exactly when the cells
of input i transferred up to cycle t-1, less those departed (phase 7) or
dropped up to the end of cycle t-1, number 25 or more. The neighbour must
not offer a cell of input i in a cycle in which ``enq_full[i]`` is high.
With that rule no cell is ever dropped for a full queue: while the bit is
low, at most 24 cells are counted, and the two cycles that the count has
not yet seen add at most eight. Cells in the buffers and on their way to
the bank are counted too, so the write stages do not change this bound.
A cell offered
against the rule is still accepted and then dropped as described above.

Configuration
-------------

A configuration packet is a transfer on lane 0 with ``enq_type`` high. It
uses the lane's input and descriptor fields as follows.

============== =========== ===============================================
Field          Bits        Meaning
============== =========== ===============================================
input          enq_input   input number, for the priority register; echoed
write          desc[63]    1 writes, 0 reads
select         desc[57:56] 0 output enable mask, 1 priority of the input, 2 drop counters, 3 reserved
data           desc[47:16] write data (the fanout field)
tag            desc[7:0]   echoed in the readback
============== =========== ===============================================

Other bits are ignored. ``enq_type`` is ignored on lanes 1 to 3, which
always carry cells.

========== ====== ======= =================================================
Register   Select Reset   Meaning
========== ====== ======= =================================================
enable     0      all 1   bit o set: output o may be matched
priority   1      0       2 bits per input, data[1:0]; 3 is the highest
drops      2      0       {full-queue drops[15:0], empty-fanout drops[15:0]}
========== ====== ======= =================================================

A write is applied when the packet leaves the head of lane 0. Enable and
priority writes go to a shadow copy, and the shadow copy becomes active at
the end of phase 7, so the write takes effect from the next slot start. A
write that leaves the head in phase 7 itself takes effect one slot later.
A write to the drop counters clears both. The counters saturate at 65535.
A drop in cycle t is counted at the end of t+1, so a drop in the cycle
before a clearing write is lost with the clear.
Writes to select 3 are ignored.

A read takes a place in a four-entry readback queue at the end of the
cycle in which it leaves the head of lane 0. It can appear on the release
stream from the second cycle after that. A read leaves the queue at the end
of the cycle before the one in which it shows on release lane 0. It returns the value that the
register holds in the cycle in which it leaves the head: the shadow copy of enable
or priority, the drop counters, or zero for select 3. To make sure that a
read always finds a place, lane 0 reserves one: ``enq_ready[0]`` is low in
any cycle at whose start the readback queue and lane 0's buffer together
already hold four reads.

Readback
~~~~~~~~

A readback leaves on lane 0 of the release stream, in the first cycle, from
the second cycle after its entry, in which lane 0 carries no release,
oldest first. It shows ``rel_valid[0]`` and ``rel_type`` high,
``rel_input[4:0]`` = the packet's input field, ``rel_ptr[15:0]`` = the
select (zero-extended), ``rel_fanout[31:0]`` = the value, zero-extended (a
priority in bits 1:0), and ``rel_seq[7:0]`` = the tag.

To bound the wait under saturation, the scheduler masks inputs whose
release would use lane 0. At phase 0 of each slot s it counts k, the reads
in the readback queue, and f, the lane-0 cycles of the release stream of
slot s-1 that carry no release (that stream runs from phase 1 of slot s to
phase 0 of slot s+1). If k > f, it masks m = k - f of the inputs 0, 4, ...,
28 for the matching of slot s. The masked inputs are 4r, 4(r+1), ...,
4(r+m-1) (indices modulo 8), where r is a rotating index that starts at 0
after reset and advances by m after each such slot. A masked input is not
matched in that slot. Every read that is waiting at the start of slot s
therefore returns by the end of the release stream of slot s, at most two
slots later. At full load each read costs one match.

Queue store and windows
-----------------------

Each bank keeps its four queues in one two-port SRAM, at address
{input[1:0], place[4:0]}. The first D cells of a queue are held in the
window, the next cell in the prefetch register, and the rest in the SRAM.
Every cell is written to the SRAM and reaches the window by a read.

The window and prefetch register of a queue act as one list of D+1
positions, 0 being the oldest. Positions 0 to D-1 are the window and
position D is the prefetch register. The list is always filled from
position 0 without gaps.

Refill
~~~~~~

A cell written at the end of cycle t can be read from cycle t+1 on. In each
cycle a bank issues at most one read, for the lowest-numbered of its queues
(by input) for which the SRAM holds an unread cell and the list's filled
positions plus a read issued in the previous cycle are fewer than D+1. A
read issued in cycle t lands at the end of cycle t+1, in the first empty
position of the list after any departure at that same edge.

Eligibility
~~~~~~~~~~~

A cell is eligible in a slot when it is in a window position (0 to D-1)
during phase 0 of that slot. The set of eligible cells is frozen for the
slot. A cell that lands later in the slot takes part from the next slot.

An eligible cell is blocked when an older eligible cell of the same input
has the same flow ID. The blocked bits are also frozen at phase 0.

Departure
~~~~~~~~~

At the end of phase 7, the cell of each matched input leaves its window.
The positions above it move down by one, the prefetch cell moves into the
window, and a read landing at the same edge fills the first empty position.

Example (D = 3): input 5 holds A, B, C in its window and E in prefetch. In
slot s, B is matched. At the end of phase 7 the list becomes A, C, E and an
empty prefetch register. If a read for input 5 lands at that edge, it fills
the prefetch register. In slot s+1, A, C and E are eligible.

Matching
--------

Each slot runs three iterations of two cycles: iteration 1 in phases 1 and
2, iteration 2 in phases 3 and 4 and iteration 3 in phases 5 and 6. At
phase 0 the free mask is loaded from the active enable mask, and the set of
matched inputs is cleared.

Request
~~~~~~~

In the first cycle of an iteration, each input selects its oldest eligible
cell that is not blocked and whose whole fanout lies within the free mask,
and requests its fanout. An input with no such cell does not request. An
input that is already matched, or masked for a readback, does not request
either.

Grant
~~~~~

Each input has a class of three bits: its active priority (2 bits), then a
bit that is 1 when the input number is at or after the round-robin pointer
of its priority level. There are four pointers, one per level, shared by
all outputs. Each output grants the requester with the highest class and,
among equal classes, the lowest input number. In effect, every output takes
the highest priority present among its requesters, and inside that level
the first requester at or after that level's pointer, wrapping from 31 to 0.

Because the order of inputs is the same at every output, the first input in
that order that requests wins every output it asks for. Each iteration
therefore accepts at least one input while any input requests.

Accept
~~~~~~

An input accepts when it holds the grant of every output in its request.
Its outputs leave the free mask and it joins the matched inputs, at the end
of the second cycle of the iteration. Outputs granted to an input that does
not accept stay free.

Pointer update
~~~~~~~~~~~~~~

At the end of iteration 1 only, each level's pointer that has any requester
of that level in iteration 1 moves to one past the first such requester at
or after the pointer, whether or not that requester accepted. Pointers are
0 after reset.

At equal priority, a cell that leads its window with all its outputs
enabled, on an input that no readback masks, requests in every iteration 1
and is matched within 32 slots.

Example: inputs 0 and 1 lead with cells for outputs {5, 6} at equal
priority and pointer 1. Both request both outputs. Input 1 comes first in
the order, so it wins outputs 5 and 6 and accepts, and the pointer moves to
2. In the next slot input 0 comes first and is matched.

Outputs
-------

Crossbar configuration
~~~~~~~~~~~~~~~~~~~~~~

At the end of phase 7 of slot s, ``xbar_sel`` takes the configuration of
slot s, for each output o {1, input} of the matched input whose cell goes
to o, or zeros. ``xbar_valid`` is high in the next cycle (phase 0 of slot
s+1) and low in the other seven. ``xbar_sel`` holds its value for the whole
slot. The configuration thus appears eight cycles after the start of its
slot. ``xbar_valid`` pulses in every slot, also when nothing was matched.

Release stream
~~~~~~~~~~~~~~

Call T the cycle in which ``xbar_valid`` shows the configuration of slot s.
In cycle T+1+c (c = 0 to 7), lane l of the release stream carries input
4c+l if that input was matched in slot s: ``rel_valid[l]`` high,
``rel_input`` = 4c+l, and the released cell's pointer, fanout and sequence
tag. Lanes that carry nothing show ``rel_valid`` low and zeros. The stream
of slot s thus runs from phase 1 of slot s+1 to phase 0 of slot s+2, and
each input's release has a fixed cycle. The flow ID is not released.

Resets
------

``rst_n`` resets the core (the ``clk`` domain) and ``trst_n`` the TAP. Both
are asynchronous inputs.

``rst_n`` forces ``enq_ready`` low at once. It must be held low for at
least 8 cycles of ``clk`` with the clock running. After it rises, the core
leaves reset at the fourth rising edge of ``clk`` (the fifth when the
first synchronizer stage misses the release). The first cycle
out of reset is phase 0 of slot 0. ``enq_ready`` rises one cycle later, in
phase 1 of slot 0, and a transfer in that cycle is accepted. The first
``xbar_valid`` follows seven cycles after that, at phase 0 of slot 1. A core reset empties every queue, window, buffer and the
readback queue, restores the configuration registers, and aborts a running
MBIST (see Memory BIST). It leaves the TAP, its instruction and the MBIST status
as they were.

``trst_n`` puts the TAP into Test-Logic-Reset with IDCODE selected, and
clears the MBIST control and status registers. Its minimum length is one
period of ``tck`` (40 ns). Its release passes a two-stage synchronizer on
``tck``, so the controller stays in Test-Logic-Reset at the first two rising
edges of ``tck`` after ``trst_n`` rises, whatever ``tms`` is, and follows
``tms`` from the third. It does not touch traffic. A run of MBIST that is
in progress finishes, and its result is loaded into the status register as
usual. Test-Logic-Reset entered through ``tms`` has the same effect on the
instruction and the two MBIST registers.

While MBIST runs, the functional logic is held in reset exactly as by
``rst_n``, so ``enq_ready`` is low. The start of a run therefore acts as a
core reset: ``enq_ready`` falls within two cycles of the core seeing the
start, and cells accepted before that are discarded with the queues. The
core leaves MBIST with empty queues and the configuration at its reset
values. When the run ends, the functional logic leaves the hold at the
second rising edge of ``clk`` after the core reaches done. The next cycle
is phase 0 of slot 0, and ``enq_ready`` rises in phase 1, as after
``rst_n``.

From the third rising edge of ``clk`` after ``rst_n`` falls, or after an
MBIST run starts, until the core leaves reset, ``xbar_valid``,
``xbar_sel``, ``enq_full`` and every release lane are 0. ``xbar_sel`` stays
0 until the configuration of slot 0 appears at phase 0 of slot 1.

Test access port
----------------

The TAP follows IEEE 1149.1. It has the 16-state controller, a 4-bit
instruction register, BYPASS, a 32-bit IDCODE and two data registers of its
own for the memory BIST. The block has no chip pins, so there is no boundary
register and none of the boundary-scan instructions. The TAP is reached
through the chip's internal test chain, with ``tck`` at up to 25 MHz.

The controller and the shift registers act on the rising edge of ``tck``.
The instruction, the MBIST start bit and ``tdo`` change on the falling edge.
Every register shifts least significant bit first: ``tdi`` enters at the
top bit of the selected register, and ``tdo`` shows its bit 0 in Shift-IR
and Shift-DR. In every other state ``tdo`` is 0. It has no output enable
and is always driven. A tester changes ``tms`` and ``tdi`` after a falling
edge of ``tck`` and samples ``tdo`` at the next rising edge.

Instructions
~~~~~~~~~~~~

============== ==== ====== ================== ==========================
Instruction    Code Length Register           Captures
============== ==== ====== ================== ==========================
IDCODE         0001 32     identification     0x14D5301F
MBIST_CONTROL  1000 1      MBIST start        the start bit as it stands
MBIST_STATUS   1001 10     MBIST result       the status bits below
BYPASS         1111 1      bypass             0
============== ==== ====== ================== ==========================

Every code not in the table, 0000 included, selects BYPASS as well. Only
MBIST_CONTROL is written in Update-DR. The other data registers ignore the
bits shifted into them.

========================================== ==============================================
Instruction register                       Value
========================================== ==============================================
length                                     4 bits
captured in Capture-IR                     0101 (bits 1:0 = 01, as the standard requires)
takes the shifted code                     at the falling edge of ``tck`` in Update-IR
after ``trst_n`` and in Test-Logic-Reset   IDCODE
========================================== ==============================================

IDCODE
~~~~~~

======== ================ ======== ===================================
Bits     Field            Value    Note
======== ================ ======== ===================================
31:28    version          0x1
27:12    part number      0x4D53
11:1     manufacturer     0x00F    placeholder, see below
0        fixed            1        required by the standard
======== ================ ======== ===================================

The manufacturer field holds a placeholder and not a JEDEC code of the
chip's owner. The value is a constant in ``mcs_tap`` (``IDCODE_VALUE``) and
not a parameter, so the chip's own code needs a change of that line and a
new netlist.

MBIST registers
~~~~~~~~~~~~~~~

The control register is one bit, the start bit. It captures its own value,
so a tester can read it back, and takes the shifted bit at the falling edge
of ``tck`` in Update-DR. It is a level that stays until it is written again
or the TAP is reset.

The status register is 10 bits and read only. It captures these bits in
Capture-DR:

===== ========= ==========================================================
Bit   Name      Meaning
===== ========= ==========================================================
0     done      the latest run finished and bits 9:2 hold its result
1     aborted   the latest run was cut short by a core reset
9:2   fail      bit 2+m set: macro m (bank m) failed
===== ========= ==========================================================

================== ====================================================
Status (bits 9:0)  Meaning
================== ====================================================
0x000              no result: no run since the status was cleared, or a
                   run still in progress
0x001              pass: the run finished and no macro failed
0x001 | 1 << (2+m) the run finished and macro m failed (0x081 for macro
                   5); several failed macros set several bits
0x002              aborted
================== ====================================================

Done and aborted are never both set, and the fail bits are set only with
done.

Resets of the TAP
~~~~~~~~~~~~~~~~~

The TAP is reset by ``trst_n`` or by entering Test-Logic-Reset through
``tms`` (five rising edges of ``tck`` with ``tms`` high reach it from any
state). The minimum length of ``trst_n`` is given under Resets.

=================== ============================ ==================================
Item                ``trst_n`` low               Test-Logic-Reset entered by ``tms``
=================== ============================ ==================================
controller          Test-Logic-Reset, and held   Test-Logic-Reset, left with ``tms``
                    there at the first two       low
                    rising edges of ``tck``
                    after the release
instruction         IDCODE                       IDCODE, set at every falling edge
                                                 while the controller stays there
instruction shifter 0101                         unchanged
start bit           0                            0, held there while the controller
                                                 stays there
status register     0x000                        0x000, cleared on entry only
``tdo``             0                            0
run in progress     finishes, and its result     finishes, and its result loads
                    loads when the reset has     even while the controller stays in
                    ended                        Test-Logic-Reset
run finished, its   loads when the reset has     loads even while the controller
result not loaded   ended                        stays in Test-Logic-Reset
=================== ============================ ==================================

A core reset (``rst_n``) leaves the TAP, its instruction, the start bit and
a loaded status as they are. Its effect on a run is under Memory BIST. With
``test_mode`` high the TAP runs on ``clk`` and ``trst_n`` has no effect
(see Scan).

Memory BIST
-----------

The memory BIST runs March C- on all eight macros at once, one operation
per cycle of ``clk``. A sequencer in the core broadcasts each operation,
address and data bit to the eight banks, and every bank compares its own
read data with the expected word and keeps a fail flag. The TAP starts a
run with a rising edge of its start bit and loads the flags into the status
register when the run has finished. While a run is in progress the
functional logic is held in reset (see Resets).

Algorithm
~~~~~~~~~

A macro is 128 words of 64 bits. Below, 0 and 1 stand for the all-zero and
the all-one word. The two operations of a pair go to one address in two
consecutive cycles, the read first.

======== ========= ========== ================ ==========
Element  Direction Operations Addresses        Operations
======== ========= ========== ================ ==========
M0       either    w0         0 up to 127      128
M1       up        r0, w1     0 up to 127      256
M2       up        r1, w0     0 up to 127      256
M3       down      r0, w1     127 down to 0    256
M4       down      r1, w0     127 down to 0    256
M5       either    r0         0 up to 127      128
total                                          1,280
======== ========= ========== ================ ==========

A read that differs from the expected word in any bit sets the fail flag of
its macro. The flags are cleared when a run starts and by a core reset, but
not by the functional reset that a run holds.

Run length
~~~~~~~~~~

The start bit rises at the falling edge of ``tck`` in Update-DR. From there
the core counts these rising edges of ``clk`` until it reports done:

=================================================== ======
Step                                                Edges
=================================================== ======
two-flop synchronizer of the start bit              2
edge detector, the run starts                       1
first operation registered onto the broadcast bus   1
1,280 operations, one per edge                      1,280
read data of the last read compared                 1
state becomes done                                  1
total                                               1,286
=================================================== ======

The total is 1,287 edges when the synchronizer's first stage misses the
start. The core then stays done until it sees that the TAP has taken the
result, and returns to idle by itself. At 900 MHz (1.111 ns) that is at most 1,430 ns. The done state then
crosses to ``tck`` through a two-flop synchronizer, and the status loads at
the following rising edge, which takes at most four rising edges of
``tck`` (160 ns at 25 MHz). The result is therefore in the status register
at most 1,590 ns after the falling edge of ``tck`` in Update-DR.

Conditions
~~~~~~~~~~

A run needs ``test_mode`` and ``scan_en`` low, ``rst_n`` and ``trst_n``
high, and ``clk`` running. The TAP looks for the running state at the first
rising edge of ``tck`` after the start, half a ``tck`` period later, and
the core needs up to four cycles of ``clk`` to get there. With ``tck`` at
25 MHz, ``clk`` must therefore run at 200 MHz or faster, or the status
shows aborted. The procedure is verified at 900 MHz only.

Procedure
~~~~~~~~~

1. Select MBIST_CONTROL and write the start bit 0, then 1. A run starts
   only on a rising edge, and the write of 1 clears the status.
2. Wait until the result has loaded, as computed above.
3. Select MBIST_STATUS and read it. 0x001 is a pass.

The table below gives the whole pattern from any state of the controller.
Edges are rising edges of ``tck`` counted from 1 in each step, and ``tms``
and ``tdi`` are applied before the edge that they are listed for. The
strings are in edge order, and x is a don't-care.

==== ============================ ===== ================= ================= ==========================
Step Action                       Edges ``tms``           ``tdi``           ``tdo`` compared
==== ============================ ===== ================= ================= ==========================
1    go to Run-Test/Idle          6     111110            xxxxxx
2    IR scan, MBIST_CONTROL       10    1100000110        xxxx0001xx        edges 5 to 8: 1010
3    DR scan, start = 0           6     100110            xxx0xx            edge 4: the start bit
4    DR scan, start = 1           6     100110            xxx1xx            edge 4: 0
5    wait in Run-Test/Idle        50    0 at every edge   x
6    IR scan, MBIST_STATUS        10    1100000110        xxxx1001xx        edges 5 to 8: 1010
7    DR scan of the status        15    100000000000110   x at every edge   edges 4 to 13: the status
==== ============================ ===== ================= ================= ==========================

In step 1, right after ``trst_n`` the first two edges are ignored, and the
sequence still ends in Run-Test/Idle. In the IR scans the controller passes
Select-DR-Scan, Select-IR-Scan and Capture-IR, captures 0101 at edge 4,
shifts at edges 5 to 8 and leaves Shift-IR with the last of them, then
passes Update-IR at edge 9. In the DR scans it captures at edge 3, shifts
at edges 4 up to the register length plus 3, and passes Update-DR two edges
after the last shift. The start bit therefore rises at the falling edge
after edge 5 of step 4.

The status is captured at edge 3 of step 7, 2,540 ns after the start bit
rose, well past the 1,590 ns above. With this sequence,
the wait of step 5 may be shortened to 27 edges. We use 50, 2 us at 25 MHz,
because the testbench also reads the status 2 us after the start.

Expected ``tdo`` at edges 4 to 13 of step 7, bit 0 first:

=========================== ========== ==========
Result                      ``tdo``    Status
=========================== ========== ==========
pass                        1000000000 0x001
macro 5 failed              1000000100 0x081
aborted by a core reset     0100000000 0x002
no result yet               0000000000 0x000
=========================== ========== ==========

A second run repeats steps 2 to 7. Writing 0 leaves the status as it is,
so the last result can still be read. Writing 1 then clears the status at the next rising edge of ``tck``,
and a read before the new run has finished shows 0x000, never the old
result. Writing 1 over a 1 is no edge and does nothing, so the 0 must come
first. If the TAP was reset since the last run, the start bit is already 0
and step 3 changes nothing.

Resets and restarts during a run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================== ===================================================
Event                                Outcome
==================================== ===================================================
start written 0 during a run or at   the run goes on, and its result loads as usual and
its end                              stays until the next rising edge
start written 0 and then 1 during    the run starts again from M0, and the fail flags
a run                                and the status are cleared
core reset during a run              the run stops and the flags are cleared; the status
                                     shows aborted (0x002) within four rising edges of
                                     ``tck``
core reset after the start is        no run starts; the status shows aborted
written, before the core sees it
core reset after done, before the    the result is lost; the status shows aborted
next rising edge of ``tck``
core reset from that edge on         the result loads as usual and stays readable
``trst_n`` or Test-Logic-Reset       the run goes on, and its result loads as usual
during a run
``trst_n`` or Test-Logic-Reset       the result loads when the reset has ended, or for
after done, before the status has    Test-Logic-Reset entered by ``tms`` even while the
loaded                               controller stays there
``trst_n`` or Test-Logic-Reset       the status is 0x000 (a ``trst_n`` within about one
after the status has loaded          cycle of ``clk`` of the load lets the result load
                                     once more when it ends)
==================================== ===================================================

After a core reset the start bit is still 1, and the core's edge detector
comes out of reset as if it had already seen a 1, so no run starts by
itself. The next run needs the write of 0 and then 1. After a TAP reset
the start bit is 0, and a write of 1 starts the next run.

Scan
----

Scan test holds ``test_mode`` at 1 for the whole test. The pin is static and
changes only while ``clk`` is stopped. With ``test_mode`` high:

* the core's reset synchronizer is bypassed, so ``rst_n`` reaches every
  core register directly as a synchronous reset;
* the TAP registers run on ``clk`` through the TAP's clock mux and their
  asynchronous reset is held off, so ``tck`` and ``trst_n`` have no effect,
  ``tms`` and ``tdi`` are ordinary inputs, and ``tdo`` changes on the
  falling edge of ``clk``;
* ``scan_en`` high opens every clock gate and selects the scan input of
  every chain element.

======== ============= =========== ===================================
Phase    ``test_mode`` ``scan_en`` ``clk``
======== ============= =========== ===================================
shift    1             1           100 MHz at most (10 ns)
capture  1             0           900 MHz at most (1.111 ns)
normal   0             0           900 MHz, functional use and MBIST
======== ============= =========== ===================================

Shift timing
~~~~~~~~~~~~

In shift the scan ports get 40% of the 10 ns period on each side of the
block. ``scan_in`` and ``scan_en`` may arrive up to 4 ns after a rising
edge of ``clk`` and must not change before it, and ``scan_out`` is valid
4 ns before the next rising edge and does not change before the current
one. The edge here is the mean arrival of ``clk`` at the block's registers
(see the integration notes). ``scan_en`` drives about 15,000 scan-enable
pins and is timed at the shift period only, never at 900 MHz. It must therefore change at least one shift
period (10 ns) before the next rising edge of ``clk``, also before the
first capture edge and before the first shift after capture.

``rst_n`` has no effect on the chains while ``scan_en`` is high, because
every element then takes its scan input. In capture it is a data input
like any other, timed to reach its registers within one cycle of ``clk``.
With ``test_mode`` high, ``rst_n`` acts at the rising edges of ``clk``:
``enq_ready`` is low from the second edge that samples ``rst_n`` low, and
the core leaves reset at the second edge that samples it high. The next
cycle is phase 0 of slot 0, and ``enq_ready`` rises in phase 1.

Chains
~~~~~~

There are 16 chains. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``,
and its elements are numbered from ``scan_in`` (position 0). The elements
are the core's scan flops and the rising-edge TAP flops, each behind a scan
mux. Both kinds of cell in this kit have only an inverted output (QN), so
every flop hands its bit on inverted. Lockup latches sit between some
flops. Each is transparent while ``clk`` is low and passes its bit on
uninverted half a cycle later, so it is no shift stage. The number of flops
in each chain, their order and the latches are in the chain order table
that the flow writes from the final database (see the integration notes).

For a chain of L flops, the bit applied to ``scan_in[k]`` before shift
edge n (n = 1 to L) ends in the flop at position L-n, inverted L-n times,
so the first bit applied ends at the far end. On unload the flop at
position p reaches ``scan_out[k]`` after L-1-p shift edges and arrives
inverted L-p times, once for each flop from p to the end. A bit that passes
a whole chain is inverted when L is odd. The chain order table marks every
inverting element and is the reference for a pattern.

Not on the chains are the flops of the reset synchronizers, which test mode
bypasses, and the six TAP flops that run on the falling edge (the
instruction register, the start bit and ``tdo``). The pattern tool treats
these six as non-scan cells that load from the TAP's scan flops on the
falling edge of ``clk``. The macros are tested by MBIST, not by scan.

Full load
---------

Full load is the traffic used for power and throughput figures. At every
slot start every input holds multicast cells (fanout of two or more) whose
fanouts let every output be matched in that slot, the enqueue lanes carry
cells into every bank at the departure rate, and every bank refills its
windows from its SRAM. The scheduler then matches all 32 outputs in every
slot, one configuration per eight cycles, which is 112.5 M cells/s per
output at 900 MHz.

Where requests meet
-------------------

============================================ =====================================================
Case                                         Outcome
============================================ =====================================================
Four lanes into one bank in one cycle        One write per cycle, oldest first; the others wait in their buffers and ready falls when they fill
Two lanes with cells of one input in a cycle Lane order; the lower lane's cell is older
Cells of one input in different lanes        Written in acceptance order (rule 3 above)
Enqueue write and refill read, one address   Cannot meet: a word is read only from the cycle after its write
Configuration write at a slot boundary       A write leaving the head in phase 7 applies one slot later
Configuration read and a release on lane 0   The release has the cycle; the read waits for a free lane-0 cycle
Several reads and no free lane-0 cycle       Masking of lane-0 inputs, as above
Configuration write and read, same register  In lane order; a read after a write returns the written value
Drop counter increment and clearing write    The clear wins in that cycle
MBIST against traffic                        MBIST holds the functional logic in reset; traffic is refused
Core reset during MBIST                      The run stops; status shows aborted
TAP reset during MBIST                       The run finishes; its result loads as usual
Start written while a run is in progress     Start is already 1, so no edge and no new run
Core reset at a start or status crossing     No run starts; a result loads if the TAP sampled done before the reset, and otherwise the status shows aborted
============================================ =====================================================

Revisions
---------

The RTL was frozen at commit fde062e and opened again for two changes,
because the routed timing of run 7 missed setup by 505 ps on the path from
the lane heads to the write registers of banks 6 and 7, and ``enq_ready``
by 318 ps from the core's reset synchronizer. The enqueue now registers each
bank's selected write before carrying it across the die, which adds one
cycle to every cell's way from a lane head to the SRAM. Run 9 then missed setup
by 427 ps on the same selection, registered with the cell, so the enqueue
now registers only each bank's choice of lane and reads the cell from its
lane entry in the following cycle. That change keeps every cycle count of
this specification. Departures and drops
now reach the occupancy count and the drop counters one cycle later, from
registers, and ``enq_ready`` is gated by reset synchronizers of its own
beside the enqueue pins.
