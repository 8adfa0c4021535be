vmem-place-c: the vector memory as committed
============================================

The committed vector memory RTL, whose spare status now comes from flops,
through the same steps on 4 threads in 10 min 46 s (flow variant ``pd``):

.. code-block:: text

   [INFO FLW-0901] Scan swap: 3844 flops, 0 with an output inverter, 0 synchronizer first stages kept.
   [INFO FLW-0902] Outline: cells 2972.7 um2, taps 128.6 um2, macros 5617.9 um2, core 116.532 x 170.100 um at 44%.
   [INFO FLW-0912] Scan enable tree: 3893 loads, 150 placement buffers removed, 191 leaf, 15 branch and 2 trunk buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells at synthesis
     - 20,899
   * - setup WNS / TNS at SS (WC)
     - -0.8 ps / -1.4 ps
   * - hold WNS at FF (BC)
     - +10.4 ps
   * - worst path to a bank address pin
     - +265.5 ps
   * - cells placed / cell area
     - 23,580 / 3,232 um2
   * - utilization
     - 44.6% (target 44%)
   * - SLVT share
     - 19.4% (limit 32%)
   * - scan flops
     - 3,844 of 3,844

Two endpoints miss by less than a picosecond: the head register of lane 1's
request queue (-0.81 ps) and a DMA channel register (-0.27 ps). The run before
it on the previous RTL (``vmem-place-b``, in the ``base`` variant) met setup by
5.4 ps, so this is within the run-to-run spread of placement and stays open
for the clock tree and routing stages. Figures are estimates for the same
reasons as the lane's. ``make check-floorplan-vpu_vmem`` passed.
