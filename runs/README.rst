Runs
====

One row per run that decided something. Timing is ``func`` at SS with the
flow SDC, estimated parasitics and ideal clocks unless noted. Hold, overflow
and DRC have no figures until the clock tree and routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - run1
     - before d21b5d3 (per-output arbiters)
     - detailed placement
     - -557.6
     - -313,772
     - not run
     - not run
     - not run
     - 13,799.5
     - ``2026-12-22-part-b.rst``
   * - sizing
     - d21b5d3
     - synthesis at D = 2, 3, 4
     - 
     - 
     - 
     - 
     - 
     - 14,175 / 13,742 / 15,869 with scan flops
     - Plan, Cell count and window depth
   * - run2
     - d21b5d3
     - detailed placement (database lost), global placement re-timed
     - -79.9, then -21.7 with scan_en bounded
     - -73,340, then -354
     - not run
     - not run
     - not run
     - 13,552.7
     - ``2026-12-22-scan-enable-and-pop.rst``
   * - run3
     - 29821cf
     - detailed placement
     - -37.3
     - -1,890
     - not run
     - not run
     - not run
     - 13,586.6
     - ``2026-12-22-run3-placement.rst``
