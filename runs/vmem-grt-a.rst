vmem-grt-a: the vector memory's north pins at 200 um
===================================================

At the 200 um row height the vector memory's core shrank to 99.1 um, so the
logic band between its bank columns is 63.6 um wide. Pin placement then
stopped, because the 681 L2 and lane pins on the north edge did not fit on
M5 at two tracks a pin:

.. code-block:: text

   [WARNING PPL-0110] Constraint has 681 pins, but only 663 available slots.
   [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

The north pins now use M3 and M5 (``IO_PLACER_V``), and the vector memory
placed with setup +0.9 ps at SS and hold +10.1 ps at FF, 44.7% utilization.
After its tree (49.4 ps of register skew at SS, 2,873 cells added by the
repair, most of them hold buffers at the banks) global routing failed:

.. code-block:: text

   M2              246435         63506           25.77%             1 /  0 /  3
   M3              460035        188311           40.93%             0 /  1 /  3
   M4              340912         82320           24.15%             1 /  0 /  3
   M5              364537         90213           24.75%             0 /  1 /  3
   Total          1411919        424350           30.05%             2 /  2 / 12
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed cell lies between x 25 and 36 um and y 195 and 199 um,
beside the lane request and response pins, while only 30% of the whole
capacity is used. The layer adjustments for the vector memory went down
from 0.5, 0.3, 0.3 and 0.25 on M2 to M5 to 0.3, 0.15, 0.2 and 0.15.

The rerun of this database was stopped when the scan enable pipeline came
into the RTL, so the adjustments are judged on the next run of the vector
memory. Its cells grew by 18.6% from synthesis to the tree, which left the
routed partition at 46.5% against its 44% target, so its outline now counts
that growth (``CELL_GROWTH_PCT``).
