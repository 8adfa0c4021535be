lane-place-e: the lane as committed, eight entries
==================================================

The committed lane RTL with ``ISSUE_ENTRIES`` = 8, through synthesis,
floorplan, timing-driven global placement, the scan-enable tree, repair at the
slow and fast corners and detailed placement on 8 threads in 13 min 16 s
(flow variant ``pd``):

.. code-block:: text

   [INFO FLW-0901] Scan swap: 3048 flops, 0 with an output inverter, 0 synchronizer first stages kept.
   [INFO FLW-0902] Outline: cells 4475.3 um2, taps 110.2 um2, macros 2809.0 um2, core 94.554 x 170.100 um at 46%.
   [INFO FLW-0904] Pins: 93 north, 168 south, band 9.900 to 85.734 um.
   [INFO FLW-0906] Global placement check passed: 8 macros, constraints and supplies sound.
   [INFO FLW-0912] Scan enable tree: 3031 loads, 109 placement buffers removed, 169 leaf, 13 branch and 2 trunk buffers.
   [INFO RSZ-0098] No setup violations found

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 39,858 (issue table 11,911, ALU 6,870, FMA 6,722)
   * - setup WNS / TNS at SS (WC)
     - +6.3 ps / 0
   * - hold WNS at FF (BC)
     - +10.8 ps (119 hold buffers)
   * - select-and-grant path to the bank address pins
     - +43.9 ps
   * - cells placed / cell area
     - 37,188 / 4,587 um2
   * - utilization
     - 46.0% (target 46%)
   * - SLVT share
     - 27.6% (limit 32%)
   * - scan flops
     - 2,994 of 2,994

The lane meets setup and hold at placement. The worst endpoint is
``u_issue/entry_issued[3]`` at +6.3 ps. The select-and-grant paths to the
bank address pins have 43.9 ps, short of the 50 ps that the plan keeps for
ECO 1. Figures are with ideal clocks, placement parasitics and the
typical-only SRAM view with its 10% derate, so they are estimates.
``make check-floorplan-vpu_lane`` passed, and ``make ci-flow`` on the same
RTL (variant ``ci``) passed in 10 min 40 s, its floorplan test included.
