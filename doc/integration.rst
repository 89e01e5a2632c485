Integration notes
=================

These notes are for the chip team that places ``mcs_top`` in the fabric
element. The ports, their timing and the register behaviour are in the
interface specification, and the floorplan and clocking in the plan. Here
we list what the block hands over and how to use its test features.

Hand-off views
--------------

``make gds views`` builds every view from a checkout into
``build/mcs_top/``.

============================== ===============================================
File                           Contents
============================== ===============================================
``6_final.gds``                layout, kit cells as instances, the SRAMs as empty cells
``6_final.odb``, ``6_final.def`` routed database and its DEF
``6_final.v``                  netlist without fill, decap and tap cells
``6_final_slow.spef``          extracted parasitics (the kit has one rule set, so
                               ``6_final_fast.spef`` is the same file)
``mcs_top.lef``                abstract with pins and obstructions
``mcs_top_slow.lib``,          timing views at SS and FF, from ``constraints/func.sdc``
``mcs_top_fast.lib``           without the driving cells
``mcs_top.chains``             scan chain order
``constraints/*.sdc``          one SDC per mode: ``func``, ``mbist``, ``shift``, ``capture``
============================== ===============================================

The timing views rest on the SRAM's typical-only Liberty view, so their
arcs through the macros are estimates.

Outline and pins
----------------

The die is 432.864 by 86.4 um with a 2.16 um margin around the core. The
long side runs east to west. Pins are on M5 along the north and south edges
and on M4 along the west edge, 0.024 um wide on the routing tracks. The
floorplan script (``flow/floorplan.tcl``) writes the order:

* north, in the middle half of the edge: lane 0 to lane 3, each as
  ``enq_valid``, ``enq_ready``, ``enq_type`` (lane 0 only), ``enq_input``,
  ``enq_desc`` and that lane's eight ``enq_full`` bits, low bits first;
* south, in the middle half: ``xbar_valid``, ``xbar_sel`` in output order,
  then the release stream lane by lane (``rel_valid``, ``rel_type`` on lane
  0, ``rel_input``, ``rel_ptr``, ``rel_fanout``, ``rel_seq``);
* west, around the middle of the edge: ``scan_in``, ``test_mode``,
  ``scan_en``, ``rst_n``, ``clk``, ``tck``, ``trst_n``, ``tms``, ``tdi``,
  ``tdo``, ``scan_out``.

No pin is on the east edge.

Scan
----

Scan test uses ``test_mode`` = 1 for the whole test. Shift runs with
``scan_en`` = 1 at up to 100 MHz, and capture with ``scan_en`` = 0 at up to
900 MHz. In test mode ``rst_n`` reaches the core flops directly, as a
synchronous reset, and the TAP flops run on ``clk``.

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. The stitching
stage writes ``mcs_top.chains``, one line per element:

.. code-block:: text

   # chain position instance kind inverts
   0 0 g_bank\[0\].u_bank.head\[3\]$_SDFFE_PP0P_ flop 1

``position`` counts from ``scan_in``. ``kind`` is ``flop`` or ``lockup``.
A lockup latch holds its input for half a cycle and is not a shift stage.
Every flop inverts, because the kit's scan flop has only an inverted output,
so the value that leaves ``scan_out[k]`` after n shifts is the value that
entered n flops earlier, inverted once per flop (an even chain length
leaves it as it was).

Each chain holds 972 or 973 flops (15,565 in all, within 0.1% of each
other). The 87 rising-edge TAP flops are on the chains through a scan mux
in front of their data input. Six TAP flops that run on the falling edge
(the instruction register, ``tdo`` and the MBIST start) and the two
reset synchronizers stay off the chains. A lockup latch sits at each turn
from the east end back west, and after the clock tree another wherever a
link's clock skew at FF exceeds the 15 ps shift hold margin.

TAP and MBIST
-------------

The instruction codes, the IDCODE value and the MBIST procedure are in the
interface specification (sections Test access port and Memory BIST). An
MBIST run takes about 1.5 us at 900 MHz and must be started with ``clk``
running and ``rst_n`` released.
