lane-place-d: eight issue-table entries
=======================================

With ``ISSUE_ENTRIES`` at 8 and the lane's RTL as committed, the lane
synthesized to 39,858 cells (the issue table 11,911) and its core came out at
94.554 x 170.1 um:

.. code-block:: text

   [INFO FLW-0901] Scan swap: 3048 flops, 0 with an output inverter, 0 synchronizer first stages kept.
   [INFO FLW-0902] Outline: cells 4475.3 um2, taps 110.2 um2, macros 2809.0 um2, core 94.554 x 170.100 um at 46%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS
     - +6.3 ps / 0
   * - hold WNS at FF
     - +10.8 ps
   * - select-and-grant path to the bank address pins
     - +43.9 ps
   * - cells / cell area
     - 37,188 / 4,587 um2
   * - utilization
     - 46.0%
   * - SLVT share
     - 27.6%

The log of global placement showed a second buffer removal after the flow's
own removal of synthesis buffers:

.. code-block:: text

   [INFO RSZ-0026] Removed 3720 buffers.
   [INFO RSZ-0026] Removed 6530 buffers.
   [INFO FLW-0912] Scan enable tree: 3031 loads, 109 placement buffers removed, 169 leaf, 13 branch and 2 trunk buffers.

The second line comes from the tree's ``remove_buffers`` call on 109 names.
It looked as if every buffer had gone, but the instance count before repair
was 37,077, the same as in ``lane-place-e``, where the tree takes its 109
buffers out in odb instead and the message does not appear. The count in the
message is the resizer's running total for the session. Both runs ended with
the same figures. The tree keeps the odb removal, because ``remove_buffers``
with a name that it cannot match removes every buffer in the design.
