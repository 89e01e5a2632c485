Run 8: the reopened RTL, regional grid, ECO stage
=================================================

RTL of commit eb16b20, the first after the freeze at fde062e was opened
(Interface specification, Revisions). Stage scripts of commit 34a42d7,
built from synthesis in its own folder by ``make groute`` and then
``make route`` with ``NUM_THREADS=8``. Placement trials 8a and 8b were
earlier builds of the same folder, each stopped after placement.

Changes against run 7, each from run 7's routed timing or a finding of the
review of the enqueue changes (review rows C11 to C16):

* the enqueue registers every bank's selected write and the bank registers
  it again, so the wire of up to 200 um to banks 0 and 7 runs from flop to
  flop; the stage of bank b is placed in the b-th eighth of the span of the
  enqueue pins;
* full-queue drops leave the bank from a register, decoded to their queue,
  and every removal (drops and departures) is decoded to its input before
  it is registered, so the occupancy counters count them one cycle late;
* each lane has its own reset synchronizer, placed with the gates to its
  pin below its ``enq_ready`` pin, and silent in test mode;
* a bounded setup repair at placement;
* the floorplan keeps the outline of the freeze instead of sizing it from
  the netlist;
* the regional power grid of grid trial 3 (``2026-12-23-grid-by-region.rst``);
* clock-gate leaves of the tree kept to 30 um;
* global route holding back 8% of M4 and M6 (was 15%);
* the detailed route bounded at 16 passes (was 2), then the new ECO stage.

Placement trials
----------------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Placed WNS at SS (ps)
     - Worst classes
   * - run 7
     - RTL of fde062e
     - -261.5
     - lane heads to ``enq_full`` (-261.5), lane heads to the far banks'
       write registers (-199.1)
   * - 8a
     - write stage, late removals from shared registers, lane reset copies
       (flops moved to the pins)
     - -96.8
     - part B of the iteration, ``request_q`` to ``free_mask`` (-96.8);
       transfers into ``enq_full`` (-95.3); bank drops into ``enq_full``
       (-66.8); lane reset to ``enq_ready`` (-51.5)
   * - 8b
     - every event decoded to its input before its register, setup repair
       at placement
     - -188.0
     - lane reset to ``enq_ready`` (-188.0): the reset copy's gate stayed
       at the west edge, because the move skipped any gate with an input
       from a port; lane heads into bank 6's write stage, which placement
       put beside bank 6 at x = 380 um (-128.8); ``enq_input`` into the
       decoded transfer registers (-121.9)
   * - 8c
     - transfers registered by lane again, write stages placed in the
       enqueue's span, reset gates moved with their flops
     - -27.8
     - release bus into ``u_output`` (-27.8), one transfer path into
       ``enq_full`` (-20.0); the die had grown to 432.0 x 88.56 um, because
       the floorplan still sized the outline from the netlist
   * - run 8
     - outline of the freeze, grid trial 3
     - -4.1
     - one lane reset path to ``enq_ready`` (-4.1)

From 8c on the placed design meets the bar of -55 ps. In the outline of
the freeze the reopened netlist fills 47.1% of the core at the floorplan,
against the 46 +-1 of the starting utilization, which stands as an open row
of the floorplan check.

.. code-block:: text

   cells                  105449
   cell area              14780.2 um2
   setup WNS at SS        -4.1 ps
   setup TNS at SS        -4.1 ps
    slack ps  paths  depth  from -> to
        -4.1      1      9  u_enqueue.g_lane_reset.u_reset_sync.stages -> enq_ready

Clock tree
----------

The tree stage took 24.2 minutes (run 7: 19.0). Its setup repair spent its
800 moves on the TAP's ``tms`` and ``tdi`` paths, which the flow's SDC times
against ``clk`` as in capture, and sign-off's own capture mode passed them
in run 7 (``u_tap.state_fresh`` +273 ps). Outside the TAP the worst path is
``enq_valid`` into a lane's clock-gate enable (-38.4 ps).

.. code-block:: text

   cells                  117341
   cell area              16794.8 um2
   setup WNS at SS        -85.5 ps
    -85.5      8      5  tms -> u_tap.status_fail
    -38.4      1      7  enq_valid -> u_enqueue.g_lane.g_entry.u_gate.u_icg_clone1
   hold buffers           6767, 493.3 um2, 2.94% of 16794.8 um2 of cells (limit 8%)
   clk mean arrival slow  557.3 ps
      480.7         network latency u_tap.g_fail_sync[2].u_sync.q$_DFF_PN0_/CLK
              637.6 network latency g_bank[4].u_bank.g_queue[2].u_window.release_ptr[4]$_DFF_P_/CLK
   lockups: 16273 links measured, worst skew 75.1 ps, 1702 lockups added

With the clock-gate leaves kept to 30 um the tree builder made 194 leaf
groups of the 770 clock gates (run 7: 183 of 730), so that change did
little. The estimated spread of register arrivals is 157 ps at SS (run 7:
182 ps), and the latest register is clocked 638 ps after the pin.

Bench, coverage and mutants on the reopened RTL
-----------------------------------------------

The model carries the same write stage and late counting as the RTL. The old
model against the new RTL, and the new bench against the RTL of fde062e,
each fail all twelve runs. On the reopened RTL the twelve runs pass, lines
are 100% (609 of 609) and branches 99.26% covered, and the default mutant
draw is caught in full (30 of 30 and 20 of 20). The four-state reset run
(``make check-xprop``) passes, with the lane copies released one edge early,
one edge late and mixed.

A second draw (``--seed 2``) left five survivors. Two now fail tests: the
inverted test-mode reset of ``mcs_reset_sync`` (``+test=reset`` ends with a
capture-mode reset and traffic) and the doubled first march element of
``mcs_mbist`` (``+test=mbist`` reads the status at the latest load time
that the specification gives). The other three are equivalent at the ports,
by the following reasoning, which was not proved by a tool:

* ``mcs_bank`` writing the SRAM on a full-queue drop (banks 4 and 7): the
  write goes to the tail place, which holds no unread cell, because a queue
  with 32 unread cells would need 32 writes without a refill read, and the
  lower queues win the read port only while their lists have room. The
  place is read again only after a real write there.
* ``mcs_match`` capturing the requests in phase 7 as well (slice 0): those
  registers are loaded again at the end of phase 1 before anything reads
  them, since the accepts count only in phases 2, 4 and 6 and the owners
  are cleared in phase 0.

Gate simulation of the new tests on a netlist of the reopened RTL has not
been run.

Global route
------------

18.5 minutes, no overflow on any layer (run 7: 171), at 66% on M2, 59% on
M4 and 59% on M6. The congestion map is ``run8_congestion.png``.

.. code-block:: text

   M2              626472        415269           66.29%             0 /  0 /  0
   M4             1151358        681551           59.20%             0 /  0 /  0
   M6              831409        486366           58.50%             0 /  0 /  0
   Total          5553970       2474267           44.55%             0 /  0 /  0
   setup WNS at SS        -420.0 ps
   setup TNS at SS        -177743.1 ps
    -420.0    512     17  u_enqueue.read_pointer -> u_enqueue.g_bank_port.desc_q
    -297.9    910     17  u_match.free_mask -> u_match.g_slice.u_slice.request_q
    -187.3      4     11  u_enqueue.g_lane_reset.u_reset_sync.stages -> enq_ready

The placed -4.1 ps became -420 ps on the global route's parasitics, about
the loss of run 7 (-261.5 to -431.8 ps). The worst path, from a lane's read
pointer into bank 1's write stage, reads three causes:

* clock skew against it: the read pointer is clocked at 709 ps and the
  stage's gated registers at 614 ps, 95 ps earlier, because the gated
  subtree is shallower than the free one, which the tree builder pads with
  a chain of ten delay buffers from the pin;
* weak cells on long nets that no repair has seen since the tree stage
  (``AND5x1`` into 21 fF, 147 ps; ``AO21x1`` into 24 fF, 106 ps), because
  the tree stage's setup repair spent its 800 moves on the TAP ports;
* a repair buffer of the stage's input legalized 60 um away from both of
  its pins, in the crowded north band where the write stages sit.

The ECO stage is the first repair on routed parasitics; on run 7's routed
database it took setup from -505 to -212 ps. The stage placement and the
tree stage's repair budget are the next changes at placement.

Detailed route
--------------

The route ran at 10 threads, bounded at 16 passes, and peaked at 43.5 GB.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Markers, run 8
     - Markers, run 7
   * - 0
     - 20.4 min
     - 63,825
     - 65,791
   * - 1
     - 25.2 min
     - 19,363
     - 15,730
   * - 2
     - 20.4 min
     - 16,402
     - not run

.. code-block:: text

   pass 1     Viol/Layer   M2     V2     M3     V3     M4     V4     M5
              EOL          1263   0      435    0      513    0      35
              Metal Spac.  430    0      1914   0      584    0      26
              Short        1276   46     650    4      894    5      49
              eolKeepOut   5595   0      1478   0      2386   0      179

Half of the markers after pass 1 are end-of-line keep-outs, most on M2, the
pin-access layer, and then on M4. With no overflow in global route the
markers fell to 30% of the first pass's, but more stay than in run 7 (19,363
against 15,730), with 2.7% more cells after the tree and 8% instead of 15%
held back on M4 and M6. Pass 2 took them to 16,402, and the route was
stopped in pass 3, at 22:51 UTC, to land the work of this session: it saves
its database only at its end, so run 8 has no routed database, and the ECO
stage, the final stage, GDS and sign-off were not run on it. The rate
(-67%, then -15%) does not yet show whether the route would reach zero
within its 16 passes.

Not checked
-----------

Sign-off, the own checks on a routed database, the ECO stage's route, the
views, the abstract comparison and gate simulation were not run on any
database of the reopened RTL. Run 7's sign-off figures remain the last
signed-off ones.
