Run 4: match region over the full core height
=============================================

Run ``build/mcs_top`` at the RTL of commit a626076, with the floorplan of
this record, placement density 0.50 and one timing-driven pass, 8 threads.

Run 3 left 98,936 global-route overflow, all of it between x = 160 and
260 um, where the match unit sat in the 47 um below macros 3 and 4. We
counted the nets whose guides cross a north-south line through the unit
below the macros (``5_1_grt.odb`` of run 3): 1,544 from match cells to
repair buffers and 393 among match cells at x = 216 um, against about
2,300 derated east-west tracks in that height. The pairwise overlap
joins each input's request to every other's, so these nets cross any
line through the unit, and the placer had packed the unit to about 55%
in part of its fence.

The macros moved to the centres of the quarters west and east of the
fence, and the fence now spans the core height between two 6.48 um
bands, sized for 40% fill (130.8 by 69.1 um). The placement density went
from 0.55 to 0.50, so the unit spreads over its fence.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              887080        619443           69.83%             6 /  1 / 17961
   M4              936288        568224           60.69%             7 /  1 / 16060
   M6              638549        346182           54.21%             4 /  0 / 7624
   Total          5240405       2509683           47.89%            19 /  8 / 41980

Horizontal overflow by x (um), from the congestion report:

.. list-table::
   :header-rows: 1

   * - x
     - 160
     - 180
     - 200
     - 220
     - 240
   * - run 3
     - 1,770
     - 15,049
     - 15,279
     - 10,105
     - 6,802
   * - run 4
     - 165
     - 4,980
     - 14,114
     - 8,440
     - 622

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (density 0.55)
     - Run 4
   * - Overflow after global route
     - 98,936
     - 41,980
   * - Central quarter after placement
     - 48.6%
     - 40.0%
   * - WNS at placement (ps)
     - -187.3
     - -257.5
   * - WNS after global route (ps)
     - -792.5
     - -506.1
   * - Cells after placement
     - 95,103
     - 96,564

The overflow now lies only between x = 180 and 240 um, at the middle of the
unit, evenly over the height. That is where every request from the west
meets every request from the east. The next change splits the unit into
output slices that hand on their overlap terms towards the centre
(run 5). The worst placed path, -257.5 ps, runs from bank 6's write queue
to ``enq_full[26]`` over about 150 um, with no timing repair yet.
