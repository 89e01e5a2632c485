Bump arrangement and alignment
==============================

The bump file that sign-off's ir check reads did not describe an array
that a chip could build, and the integration notes asked the chip for a
different one. Neither said that the result depends on where the block
sits in the chip's bump array. This record covers the generator, the bump
file and the alignment. The floorplan grid did not change.

Cause
-----

The M9 straps of the floorplan, read from ``2_floorplan.odb``, stand at
x = 19.66 + 25k um for VDD and 7.16 + 25k um for VSS (k = 0 to 16), 1.6 um
wide, from y = 2.15 um to 84.25 um (VDD) and 84.96 um (VSS). The generator
anchored each rail's columns on that rail's own first strap and added half
a pitch for VSS. The VSS columns so came out at 32.16 + 50k um, 12.5 um east
of the VDD columns and not half a pitch. The ninth VSS column fell at
x = 432.16 um, on the die's east edge, where no VSS strap lies. The
generator took the nearest strap without a distance limit, so that bump fed
the strap at 407.16 um, 25 um from its centre and well outside its 16 um
pad.

The integration notes asked for the VSS array half a pitch off in both
directions. That puts every VSS bump at x = 44.66 + 50k um, on a VDD strap,
with the nearest VSS strap 12.5 um away, outside the pad. Such an array
cannot feed this block.

Fix
---

``scripts/bump_sources.tcl`` now places the VDD columns on the first VDD
strap and every second one east of it, and the VSS array 12.5 um west and
25 um north of the VDD array, which centres each VSS pad on a VSS strap.
It stops when a pad has no strap of its own rail under it, or covers a
strap of the other rail. Both stops were seen on purpose, on copies of the
script with the old arrangement, with the notes' arrangement, and with the
VSS array 6.5 um west of the VDD array:

.. code-block:: text

   the VSS bump column at x 432.160 has no VSS strap under its pads      (old, 12.5 um east)
   the VSS bump column at x 44.660 has no VSS strap under its pads       (half a pitch)
   the VSS bump column at x 13.160 has its pads over the VDD strap at x 19.660

The committed bump file was written again by the script from the
floorplan of the trial database below. VDD is unchanged: columns 19.66 to 419.66 um, rows
6.25 and 56.25 um, 81 feed points. VSS now has columns 7.16 to 407.16 um
and rows 31.25 and 81.25 um, 72 feed points, all 18 bumps over their own
straps. ``BUMP_ROW_Y`` moves the rows for a trial.

A row counts where its centre lies over the straps. Both rails then keep
two rows only while the first VDD row lies 2.2 to 10.0 um or 27.2 to 34.2
um above the south edge, which is 30% of the possible heights. In the
other 70% one rail has a single row. The integration notes now give the
bump positions, and make the alignment (a VDD bump at x = 19.66 um,
y = 6.25 um from the south-west corner) a condition on the chip.

Estimates
---------

Run 14's final database was not on the build machine, and rebuilding it
through the ECO route (43.9 GB in run 10) was out of reach, so no sign-off
ir run was made. In its place, a trial database was built from synthesis
to the clock tree and the scan lockups (RTL and flow scripts of commit
328b71a, four threads, no timing repair after the tree, 108,686 cells).
OpenROAD's static drop analysis (``analyze_power_grid``) was run on it
with the kit's resistances, fed at the bump file's points, and with each
instance's power from OpenSTA (input activity 0.3) scaled to run 14's
47.15 mW, with 2.63 mW for each macro. At the committed
alignment this reads 0.89% on VDD, against run 14's sign-off figure of
1.86%, so only the ratios between rows below carry over. Figures in
parentheses use power in proportion to cell area.

.. list-table:: Trial database, full load, worst drop per rail (estimates)
   :header-rows: 1

   * - Bumps
     - VDD rows (um)
     - VSS rows (um)
     - VDD
     - VSS
   * - old file (VSS 12.5 um east, ninth column fed 25 um off)
     - 6.25, 56.25
     - 31.25, 81.25
     - 0.89% (0.72%)
     - 0.76% (0.62%)
   * - old file without its ninth VSS column
     - 6.25, 56.25
     - 31.25, 81.25
     - 0.89%
     - 0.89%
   * - new file, committed alignment
     - 6.25, 56.25
     - 31.25, 81.25
     - 0.89% (0.72%)
     - 0.79% (0.62%)
   * - first VDD row at 4.0, 8.5 or 30.0 um
     - two rows
     - two rows
     - 0.86 to 0.93%
     - not run
   * - first VDD row at 34.3 um
     - 34.3
     - 9.3, 59.3
     - 2.15% (2.13%)
     - 0.81%
   * - first VDD row at 10.0 um
     - 10.0, 60.0
     - 35.0
     - 0.85%
     - 1.50% (1.45%)
   * - first VDD row at 43.2 um
     - 43.2
     - 18.2, 68.2
     - 1.16% (1.02%)
     - 0.79%
   * - first VDD row at 18.2 um
     - 18.2, 68.2
     - 43.2
     - 0.81%
     - 1.20% (1.03%)

With a single VDD row at 34.3 um the worst cell is at the east end under
the macro row, 41 um above the row:

.. code-block:: text

   VDD: 2.15% (15.1 mV) at g_bank[6].u_bank.scan_enable_0_86 (418.635, 75.87), 45 points
   VSS: 1.50% (10.5 mV) at g_bank[6].u_bank._2549_ (418.743, 77.76), 45 points   (row at 35.0)

A single row raised the drop by 1.26 to 2.4 times on the trial database
(3.0 times with area powers), and the drop did not fall steadily as the
row moved to the middle. Single VDD rows at 34.3, 36.4, 38.0, 40.0, 42.0,
43.2 and 52.1 um read 2.15, 1.42, 1.33, 1.92, 1.12, 1.16 and 1.14%.
Applied to run 14's 1.86%, that is 2.3 to 4.5% on VDD, so the 2.4% limit
cannot be claimed for an alignment with a single row. The new VSS columns
read the same as the old file within 0.03 points, and dropping the old
file's ninth column alone would have cost 0.13.

Not checked
-----------

* No sign-off ir run was made with the new bump file. Run 14's VSS figure
  of 1.46% rests on the old file, and its VDD figure of 1.86% on VDD
  bumps that did not move.
* The trial database has no timing repair after the tree, no hold
  buffers, no routing and no workload activity. Its drop at the committed
  alignment is under half of sign-off's, so every figure above is an
  estimate, and the absolute figures at the single-row alignments are
  not a bound.
* The other set of VDD straps (x = 44.66 + 50k um) as columns, and pads
  whose centre lies off the end of a strap but whose edge covers it, were
  not analysed. The model drops such a row, which is pessimistic near the
  edges of the two-row bands.
* ``make bumps`` on run 15's floorplan (RTL of commit 328b71a) wrote a
  file identical to the committed one.
