Run 5: the match unit in output slices
======================================

Run ``build/mcs_top`` at commit fde062e (match unit in four output slices,
regions per slice), placement density 0.50, 8 threads, global route of the
placed database without a clock tree.

Run 4 left 41,980 overflow in the middle of the match unit. There every
request from the west banks meets every request from the east banks,
because each overlap gate pairs two full 32-bit requests, and about 4,000
east-west nets crossed the middle against about 3,600 derated tracks.

Each slice now holds eight bits of every input's request, computes its
part of the 496 pairwise overlaps, and ORs in the part that the slice
further out hands it. Slices 0 and 1 sit west of the accept logic and
slices 2 and 3 east of it, each in a region sized by its cells, so a slice
boundary carries one set of 496 overlap terms and the requests only reach
their own slice. The logic of each accept is unchanged. The bench,
coverage and mutants pass on it.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              887294        562043           63.34%             1 /  0 / 9
   M4              936288        516304           55.14%             1 /  0 / 14
   M6              638549        351717           55.08%             1 /  0 / 12
   Total          5240619       2326357           44.39%             3 /  0 / 35

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Synthesized cells
     - 94,046
     - 97,736
   * - Match unit cells (um2, synthesis)
     - about 3,450
     - 3,609
   * - Cells after placement
     - 96,564
     - 102,008
   * - WNS at placement (ps)
     - -257.5
     - -388.4
   * - Global route overflow
     - 41,980
     - 35
   * - Wire length after global route (m)
     - 1.66 (run 3)
     - 1.60
   * - WNS after global route, no repair (ps)
     - -506.1
     - -607.4

The placement now routes. The worst placed paths run inside the enqueue
unit, from the lane read pointers through the occupancy count to
``enq_full`` (about 16 gates and 150 um), and from the enqueue to bank 7's
write registers. Neither had timing repair at this stage; the clock tree
stage repairs them.
