top-place-g: the pipelined scan enable
======================================

The top with the scan enable registered at its pin and again in each
partition (two flops), on the placed views of ``lane-place-e`` and
``vmem-place-c`` (flow variant ``base``, 4 threads, 23 minutes from synthesis
to the end of placement). The global placement gate reported the 16
``lstat_spare`` endpoints of the old lane views again and the run went on with
``PLACE_GATE=report``.

Every path now meets timing at placement. The scan enable's last stage
reaches its loads within the cycle, so the 288 scan-enable pins of the second
mesh stage and the lanes' ``scan_en`` pins that failed in ``top-place-f`` are
gone. The lanes' views still ask for ``scan_en`` 345 ps before the edge, as
they were written before the partitions registered it, and the top meets even
that.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-f
     - top-place-g
   * - setup WNS / TNS at SS (WC)
     - -230.2 ps / -28,733 ps
     - +21.2 ps / 0
   * - setup WNS at FF (BC)
     - -54.2 ps
     - +176.6 ps
   * - hold WNS at FF (BC)
     - +11.8 ps
     - +12.0 ps
   * - cells / cell area (own)
     - 27,972 / 3,496 um2
     - 27,982 / 3,495 um2
   * - SLVT share
     - 15.7%
     - 15.7%
   * - scan flops
     - 3,755 of 3,761
     - 3,757 of 3,763

The core is 548.100 x 207.360 um (2.6:1) because these views are 95.6 um
(lane) and 117.6 um (vector memory) wide and 171.2 um tall. The partitions
being routed with a 200 um tall core bring the top to about 470 x 236 um, 2:1.
``make check-floorplan-kokanee_vpu`` passed. Figures are with ideal clocks and
placement parasitics, on placed partition views, so they are estimates.
