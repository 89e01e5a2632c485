Power grid by region: M7 and M5 over the macros (grid trials 1 to 3)
=====================================================================

Run 7 missed the static drop limit of 2.4% on both rails, worst at macro 4
(x 296.4 to 304.7 um), in the middle half where only every fourth M6 strap
pair stays. The grid trials below were built on run 7's databases with the
trial ``pdn.tcl``. No stage of the flow was run again.

.. code-block:: text

   fail drop/VDD: 4.6827 % (at most 2.4), 32.8 mV at g_bank[4].u_bank.u_sram.u_macro (300.532, 67.584)
   fail drop/VSS: 4.1533 % (at most 2.4), 29.1 mV at g_bank[4].u_bank.u_sram.u_macro (300.532, 67.2)

Cause
-----

Run 7's power report splits the 45.5 mW of full load as below. A macro
draws 2.6 mW on 8.4 by 33.6 um, about ten times the density of the cells in
the middle half.

.. list-table::
   :header-rows: 1

   * - Region
     - Power (mW)
     - Current (mA)
   * - each macro (2.5 mW given, plus its Liberty leakage)
     - 2.64
     - 3.8
   * - cells, middle half, below the macro row
     - 9.7
     - 13.9
   * - cells, middle half, macro row
     - 4.9
     - 7.0
   * - cells, west quarter
     - 5.4
     - 7.7
   * - cells, east quarter
     - 4.3
     - 6.2

Macro 4 is crossed by one M6 strap of each rail (y 67.5 um) and lies between
the M7 pairs at x 283 and 308 um. Its current reached that M6 strap through
the four two-cut V5 vias of the macro grid's M5 straps, then ran 5 to 14 um
along the 0.288 um strap to M7. Adding up current times resistance along the
path from macro 4 to its bump, from the segment currents of run 7's IR
analysis, gives the split below (the sums match the reported drop).

.. list-table::
   :header-rows: 1

   * - Layer
     - VDD (mV)
     - VSS (mV)
   * - V5, M5 to M6
     - 8.1
     - 8.3
   * - M6
     - 16.8
     - 15.8
   * - V6
     - 0.7
     - 0.7
   * - M7
     - 4.5
     - 4.3, with M8 and M9
   * - M8 and M9
     - 3.1
     -

Fix
---

Half of the drop was on M6 and a quarter in the V5 vias. M6 cannot be added
to over the macros, because it is the only horizontal layer there, and run
7b's extra M6 straps over macros 3 and 4 raised the overflow from 171 to 816.
So the macro grid now has twice the M5 straps, and so twice the V5 vias on
the one M6 strap, and its current goes up to M7 right where it meets M6. We took the dense vertical straps, but not
the wider M7, because 0.544 um is already the last entry of the M7 width
table, and not the stacked vias from M7 to M5: both layers are vertical, so
each stack would need an M6 landing pad that blocks the east-west tracks.
M8 carries no signals, so it was made denser everywhere.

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
     - pairs every 5.4 um (was 10.8)
   * - middle half
     - pairs every 5.4 um
     - every fourth pair, 21.6 um
     - pairs every 12.5 um (was 25)
     - pairs every 5.4 um (was 10.8)
   * - over each macro
     - pairs every 1.08 um (was 2.16)
     - as the region
     - two pairs, 4.18 um apart (new)
     - pairs every 5.4 um (was 10.8)

M1, M2 and M9 are unchanged. The M9 straps did not move, and the bump file
that ``scripts/bump_sources.tcl`` writes from the new floorplan grid is the
committed one, line for line apart from the input's name.

Trials
------

Each grid was rebuilt on a copy of ``6_final.odb`` (supply wires and pins
removed, trial script sourced), with the signal wiring left as routed, and
judged by ``signoff run signoff/mcs_top.toml --only ir -D
final=<copy>``. The ir check needs extracted parasitics, so a placed
database cannot be judged, and ``--early`` takes no ``--only``. The bench of
the working tree did not build at the time, so these runs used an export of
commit 48485db, whose bench, RTL and configuration are run 7's. Power came
out at 45.4 mW against run 7's 45.5 mW.

Trial 1 is the plan above. Trial 2 added M5 pairs halfway between the others
in the middle half and kept the third M6 pair of each four instead of the
first, so that two pairs cross the macro row. The first rebuilds kept only 12
of the 34 M9 straps, because the old M9 block pins were still in place and
pdngen left out the straps under them. Trial 1 was run again with the pins
removed and moved by under 0.01 points, so trial 2's figures stand. The old
grid rebuilt that way gives the committed bump file again.

.. code-block:: text

   trial 1, 12 M9 straps:  fail drop/VDD: 2.9303 % (at most 2.4), 20.5 mV at clkbuf_leaf_66_clk_regs (293.49, 83.97)
                           fail drop/VSS: 3.1409 % (at most 2.4), 22 mV at clkbuf_leaf_66_clk_regs (293.49, 84.24)
   trial 2, 12 M9 straps:  drop/VDD pass 1.378 % (at most 2.4), 9.65 mV at clkbuf_leaf_73_clk_regs (330.642, 82.89)
                           drop/VSS pass 1.1911 % (at most 2.4), 8.34 mV at clkbuf_leaf_66_clk_regs (293.49, 84.24)
   trial 1, 34 M9 straps:  fail drop/VDD: 2.9363 % (at most 2.4), 20.6 mV at clkbuf_leaf_66_clk_regs (293.49, 83.97)
                           fail drop/VSS: 3.1409 % (at most 2.4), 22 mV at clkbuf_leaf_66_clk_regs (293.49, 84.24)

In trial 1 macro 4 fell to 8.3 mV on VDD and 8.0 mV on VSS. What was left
was the top cell row beside macros 3 and 4, whose rails end 4 to 5 um from
the nearest M5 strap and whose M5 runs 16 um down to the M6 pair at 67.5 um.
Trial 2 cured that, but its global route overflowed by 318, mostly on M4
and M6, where the extra M5 straps add via stacks through M3 and M4 and the
shifted M6 pair sits over the macro row. Trial 2 was not taken. Trial 3,
below, lies between the two.

Overflow was read by one script for every grid, on ``4_cts.odb`` with the
layer adjustments, the cleared clock rules and the 15 congestion iterations
of ``flow/global_route.tcl``. It reads no SDC, so the clock nets route from
M2 like the others, and the old grid reads 182 here against 171 in the flow.
The missing M9 straps do not matter there, since no signal is routed above
M7.

.. list-table::
   :header-rows: 1

   * - Grid
     - IR VDD
     - IR VSS
     - Macro 4, VDD / VSS
     - Overflow (M2 / M4 / M5 / M6 / M7)
   * - run 7
     - 4.68%
     - 4.15%
     - 32.8 / 29.1 mV
     - 182 (34 / 86 / 2 / 60 / 0)
   * - trial 1
     - 2.94%
     - 3.14%
     - 8.3 / 8.0 mV
     - 190 (38 / 95 / 0 / 55 / 2)
   * - trial 2
     - 1.38%
     - 1.19%
     - 5.3 / 4.5 mV
     - 318 (56 / 154 / 1 / 105 / 1, M3 1)

Not checked
-----------

Trial 1's overflow is 8 above the old grid's, mostly on M2 and M4, which
trial 1 did not change (M5 and M7 lost 1% and 4% of their capacity). The new
shapes have not been through DRC: M8 at 1.1 um spacing, the M4 to M6 vias
under the 1.08 um M5 straps, and the M6 to M7 vias of the macro grid at a
cut pitch of 0.078. Nothing was routed in detail, timing was not run, and
the grid has not been built by ``make floorplan``. Two variants without the
denser M5 over the macros, with and without the M6 shift of trial 2, were
built but their IR runs were stopped unfinished. Once a grid passes, sign-off
fails on the ``mcs_top:ir`` row until it is removed, as trial 2's run showed
(``nothing fails under the pending row mcs_top:ir``).

Trial 3: the third M6 pair kept
-------------------------------

Trial 3 is trial 1 with only one change.
Over the middle half the third M6 pair of each four stays instead of the
first, as in trial 2, but without trial 2's extra M5 pairs. Two pairs
(y 56.7 and 78.3 um) then cross the macro row in place of one (67.5 um), so
the top cell rows beside macros 3 and 4 are 6 um from M6 instead of 16.5 um.
It was judged like the earlier trials. The grid was rebuilt on copies of run
7's ``6_final.odb`` and ``4_cts.odb``, the ir check was run from the export
of commit 48485db, and the cts copy was routed by the congestion script with
the old layer adjustments (15% on M4 to M7) and with those of
``flow/global_route.tcl`` now (8% on M4 and M6). Both rails pass the ir check.

.. code-block:: text

   drop/VDD pass 2.0794 % (at most 2.4), 14.6 mV at clkbuf_leaf_66_clk_regs (293.49, 83.97)
   drop/VSS pass 2.04 % (at most 2.4), 14.3 mV at clkbuf_leaf_66_clk_regs (293.49, 84.24)

.. list-table::
   :header-rows: 1

   * - Grid
     - IR VDD
     - IR VSS
     - Macro 4, VDD / VSS
     - Overflow, 15% (M2 / M4 / M5 / M6 / M7)
     - Overflow, 8% on M4 and M6
   * - run 7
     - 4.68%
     - 4.15%
     - 32.8 / 29.1 mV
     - 182 (34 / 86 / 2 / 60 / 0)
     - 0
   * - trial 1
     - 2.94%
     - 3.14%
     - 8.3 / 8.0 mV
     - 190 (38 / 95 / 0 / 55 / 2)
     - 0
   * - trial 3
     - 2.08%
     - 2.04%
     - 5.3 / 4.5 mV
     - 204 (32 / 112 / 2 / 57 / 1)
     - 0

The worst cell is the same clock leaf buffer as in trial 1, which now drops
14.6 mV instead of 20.6 mV. With the old adjustments trial 3 overflows by 14
more than trial 1, nearly all on M4 (15 of it below the macro row, where
trial 3 has one M6 pair fewer than trial 1). With the adjustments of the flow
all three grids route with no overflow, at 55.5% (run 7), 55.2% (trial 1)
and 55.0% (trial 3) on M4 and 55.3%, 56.6% and 56.8% on M6. The run 7 and
trial 1 routes with the old adjustments were repeated and gave 182 and 190
again, line for line. No further variant was tried.

``flow/pdn.tcl`` holds trial 3 from commit 34a42d7, and run 8 is the first
to build it with ``make floorplan`` and route it in detail; its figures are in
run 8's record.
