First placement within the timing target (run3)
================================================

Run ``build/run3``, commit 29821cf, ``make place`` with eight threads. It
carries the precedence-matrix match unit, the registered enqueue count, the
readback pop from configuration flops, ``scan_en`` bounded by the shift
budget in the flow SDC, the floorplan's choice of the row height whose die
is nearest 5:1, and a fence that takes only cells that repair added.

.. code-block:: text

   die           432.864 x 86.400 um
   core          428.544 x 82.080 um (5.22:1)
   cells         13933.1 um2
   macros        2247.2 um2
   utilization   46.0%
   match fence   130.7 um wide below the macros, 6571.8 um2, 55.0% filled

   cells                  93507
   flops                  15575
   buffers                8047
   cell area              13586.6 um2
   SLVT share             22.9%
   central quarter        51.0% (4197.3 um2 of cells in 8231.9 um2)
   setup WNS at SS        -37.3 ps
   setup TNS at SS        -1889.7 ps

    slack ps  paths  depth  from -> to
    -37.3    153     18  u_enqueue.read_pointer -> g_bank.u_bank.write_desc_q
    -26.2      7     18  u_enqueue.read_pointer -> g_bank.u_bank.write_queue_q

The worst part-A path, free mask to request register, has 64.1 ps of slack
(arrival 985.0 ps, required 1049.1 ps). The only failing paths now run from
the lane buffers' read pointers through the head selection of the enqueue
unit to the write registers of the far banks, 18 gates and up to 200 um of
wire. This is within the target of -55 ps for this stage. The next step is
to register the head selection per bank close to the enqueue unit, or to
let timing repair work on these paths; neither was done in this run.

The match unit grew with the precedence matrix and the pairwise overlap to
about 3,600 um2, so the fence that keeps it at 55% fill is 130.7 um wide
below the macros instead of the plan's 40 um. The picture
(``layout_placed.png``) shows the cells drawn towards the centre, with the
outer pockets of banks 0 and 7 almost empty, because the placer pulls each
bank's logic towards the fence that its requests go to.

The floorplan check (``make check-floorplan``) passes on this database in
every item but ``floorplan_chains``, which stays pending until scan
stitching.

Not run: timing repair after placement, clock tree, routing, hold, any
corner other than SS, and the modes other than the flow's ``func`` SDC.
