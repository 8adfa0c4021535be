top-latch-a: the scan lockup latch moved beside a clock leaf in the top's ECO stage
===================================================================================

The scan lockup latch of chain 7 is the farthest of the top's registers at
the partitions' ports: 91.0 ps after the mean of the top's flops at SS in
clean-c's sign-off (``make targets``), and +132.6 ps in the ECO session,
where no threshold-voltage swap reaches it (top-ports-a). Its D comes from
lane 3's ``scan_out[7]`` at the south edge, its Q starts the ring_clk
segment in the north strip, and the stitching places it at the first
ring_clk flop, 95 um of clock wire and two repair buffers from the nearest
vclk leaf. Placing it beside a vclk flop in the stitching (3265c4b) changed
the top's tree, and mesh registers came out up to 155.5 ps late after
routing, so that was taken back.

Fix
---

The latch now moves in the top's ECO stage, after the tree and routing,
where nothing else changes with it. ``eco_clock_moves.tcl`` takes a latch
further than ``ECO_CLOCK_LATCH_PS`` (27 ps) from the mean at any corner,
chooses among the leaf buffers that hang from the same clock root and arrive
within 27 ps of the mean at every corner the one nearest the pin that
drives its D, sets the latch at that buffer and joins its clock pin to the
leaf's net. The repair buffers left without loads are removed, and the
latch's three nets are routed again in the ECO's one router pass. The
placer legalizes the latch with the repair's new cells (``eco_top.tcl``
locks every cell that kept its master and its location). The shift-mode
scan wire from the latch to the ring_clk segment grows; that path has over
4 ns of setup slack.

Trial
-----

The ECO session of the top (``eco_top.tcl`` at the commit of this record,
with ``ECO_ROUTE_REPORT_ONLY=1``, which stops ahead of the router and
writes nothing) ran on a copy of clean-c's routed top and its extraction
(``5_3_fillcell``), at 4 threads:

.. code-block:: text

   [INFO FLW-0996] Clock levelling: no swap brings scan_lockup/CLK (+132.6 ps) nearer the mean; left as it is.
   [INFO FLW-0995] Clock levelling: 7 swaps, largest offset WC +132.4 ps, BC +101.3 ps after, against a goal of 27 ps.
   [INFO FLW-0998] Clock ECO: latch scan_lockup, +132.4 ps from the mean, to leaf clknet_leaf_25_vclk_regs, 93 um from its D driver, the leaf within 26.5 ps of the mean.
   [INFO FLW-0982] Clock ECO: 8 registers moved, 2 buffers removed, 8 nets to route again.
   [INFO FLW-0988] Clock ECO: scan_lockup/CLK now arrives at WC 460.5 ps, BC 301.4 ps, as estimated from its placement.
   [INFO FLW-0962] ECO: 101 cells added, 1 resized or moved, 206 nets to route again.
   [INFO FLW-0960] ECO legalized: WC setup 52.2 ps, hold 6.1 ps
   [INFO FLW-0960] ECO legalized: BC setup 217.5 ps, hold 6.0 ps

The three mesh registers moved to the same leaf are estimated at 426.4 ps
(WC) and 290.3 ps (BC), 23.6 ps before and 5.0 ps after the mean, which
puts the mean at about 450.0 and 285.3 ps.

.. list-table:: the lockup latch from the mean of the top's flops
   :header-rows: 1

   * - figure
     - clean-c's ECO session
     - this trial
   * - latch, WC (SS)
     - +132.6 ps
     - about +10.5 ps, estimated from placement
   * - latch, BC (FF)
     - +102.5 ps
     - about +16.1 ps, estimated from placement
   * - cells added by the repair
     - 106
     - 101
   * - ECO figures after the repair, WC setup / BC hold
     - +52.2 / +6.1 ps
     - +52.2 / +6.0 ps

What was not run
----------------

The router pass, the final stage and sign-off were not run on this
change; the latch's figures are the session's placement estimates. The
whole run of the commit before it (clean-e) does not have it, so the
``top_port_registers`` row stays open until a whole run routes and signs it
off.
