top-place-h: scan chains stitched, ring node in the north strip, mesh pins spread
=================================================================================

The top on the current RTL (the DMA counting fix and the stitched scan
chains), on the same placed partition views as ``top-place-g``, with three
changes from ``top-route-a``: the mesh pins spread over 150 um of the row, M6
and M7 kept at 90% for global routing, and a fence for the ring node.

In ``top-place-g`` the placer had put the ring node's 106 flops and its reset
synchronizer in the south strip (y from 12.7 to 23.2 um), under the vector
memory, so ``ring_clk`` crossed the partition row from its north pin. The
ring pins now take the east 30 um of the vector memory's north edge, the L2
pins the rest, and the ring node and ``u_ring_reset_sync`` are fenced in the
north strip beneath them (551 cells).

The first attempt stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (2).
    u_ring_node/_797_
    u_ring_node/place5903
   [ERROR DPL-0033] detailed placement checks failed.

The fence's west edge was 30 um from the vector memory's east edge, which is
555.6 sites, and the legalizer had left two cells 24 nm outside it. The fence
is now a whole number of sites wide. Since only the fence's edge changed, the
run went on from the same placement, with the fence snapped to the site grid
in its database, and the later steps ran from there.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-g
     - top-place-h
   * - setup WNS / TNS at SS (WC)
     - +21.2 ps / 0
     - +12.8 ps / 0
   * - setup WNS at FF (BC)
     - +176.6 ps
     - +164.1 ps
   * - hold WNS at FF (BC)
     - +12.0 ps
     - +10.2 ps
   * - cells / cell area (own)
     - 27,982 / 3,495 um2
     - 28,445 / 3,544 um2
   * - SLVT share
     - 15.7%
     - 14.1%
   * - scan flops / chains
     - 3,757 of 3,763 / not stitched
     - 3,755 of 3,763 / 8 chains of 469 to 470
   * - ring node flops (y)
     - 12.7 to 23.2 um
     - 196.8 to 207.1 um
   * - mesh stage flops (y)
     - 79.7 to 133.1 um
     - 32.9 to 138.0 um

The worst setup path is now the L2 port's ``l2_req_valid`` output (+12.8 ps).
``make check-floorplan-kokanee_vpu`` passed, chains included. Figures are with
ideal clocks and placement parasitics, on placed partition views, so they are
estimates.
