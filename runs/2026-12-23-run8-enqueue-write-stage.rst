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
