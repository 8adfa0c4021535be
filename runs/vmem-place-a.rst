vmem-place-a: first placement of the vector memory
==================================================

The vector memory's RTL at its first synthesis went through synthesis,
floorplan, timing-driven global placement, repair at both corners and detailed
placement on 4 threads in 12 min 43 s, with ``scan_en`` at 650 ps outside from
the start:

.. code-block:: text

   [INFO FLW-0901] Scan swap: 3836 flops, 0 with an output inverter, 0 synchronizer first stages kept.
   [INFO FLW-0902] Outline: cells 3130.1 um2, taps 128.6 um2, macros 5617.9 um2, core 118.638 x 170.100 um at 44%.
   [INFO FLW-0904] Pins: 681 north, 96 south, band 18.260 to 101.458 um.
   [INFO FLW-0906] Global placement check passed: 8 macros, constraints and supplies sound.

The north edge carries the L2 port and the four lanes' memory ports, 681 pins
on M5 in the 83 um band between the bank columns. They fit at the flow's
default pin spacing.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS (WC)
     - -0.2 ps / -0.7 ps
   * - hold WNS at FF (BC)
     - +9.4 ps (386 hold buffers)
   * - worst path to a bank address pin
     - +250.1 ps
   * - cells / cell area
     - 23,573 / 3,228 um2
   * - utilization
     - 43.8% (target 44%)
   * - SLVT share
     - 20.6% (limit 32%)
   * - scan flops
     - 3,836 of 3,836

Repair started from 181 failing endpoints. The logic gathers under the north
pins and along the path to the south ones, and the hold strips beside the
bank pin faces stayed nearly empty, as intended. Figures are with ideal clocks,
placement parasitics and the typical-only SRAM view with its 10% derate, so
they are estimates. ``make check-floorplan-vpu_vmem`` passed. The picture is
``vpu_vmem_placed.png``.

Not done in this run: clock tree, routing and chains.
