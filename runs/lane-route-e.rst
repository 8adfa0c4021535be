lane-route-e: the lane to GDS
=============================

The lane of ``lane-cts-d`` (final RTL, 82.6 x 200.1 um core, tree with
the SRAM clocks on the register tree, global route without overflow) was
routed on 7 threads with the detailed router stopped after its eighth
iteration (``DETAILED_ROUTE_END_ITERATION = 8``). An earlier start of the
same database on 6 threads had 33 markers left at its sixteenth iteration
and about three minutes an iteration still to go to the router's 64, so it
was stopped. Fill, the final report with each corner's parasitics, the GDS
and the three timing views followed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11454.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2215.
   [INFO DRT-0199]   Number of violations = 149.     (iteration 3)
   [INFO DRT-0199]   Number of violations = 34.      (iterations 7 and 8)
   setup_wns_WC_ps -13.5    hold_wns_WC_ps 17.9
   setup_wns_BC_ps 58.2     hold_wns_BC_ps 0.6
   bank_address_slack_ps 99.3
   utilization_pct 45.8     cell_area_um2 4685.3
   TREE clock vclk corner WC registers 3006 insertion_mean_ps 287.1 skew_ps 28.2 srams 8 sram_min_ps 299.1 sram_max_ps 318.1
   TREE clock vclk corner BC registers 3006 insertion_mean_ps 161.7 skew_ps 17.8

The 34 router markers are 25 metal spacing, 5 end-of-line keep-out and 4
end-of-line spacing; 28 of them lie within 6 um of the north or south die
edge, between the pins' access shapes and the core ring, as in
``vmem-route-f``. The next pass drops the ring.

The one setup miss (-13.5 ps at SS) is the path from ``vrst_n``, the one
partition input that is not registered at its pin. The select-and-grant loop
into the bank address pins keeps +99.3 ps, twice the 50 ps that the first
later change needs. Skew is 28.2 ps at SS and 17.8 ps at FF, within 30 ps.
These figures are the flow's final report; the sign-off run's extraction
gives the ones that count.

.. image:: vpu_lane_6_final.png
   :width: 200
