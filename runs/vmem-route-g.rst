vmem-route-g: the vector memory to GDS
======================================

The detailed route of ``vmem-route-f`` was lost at its 44th iteration, when
the process ended without a message at 19:13. The same globally routed
database (``vmem-cts-f``: final RTL, 105.4 x 200.1 um core, no overflow)
was routed again on 8 threads with the router stopped after its twentieth
iteration, since the markers had stopped falling near iteration 20 in
``vmem-route-f``. Fill, the final report with each corner's parasitics, the
GDS and the three timing views followed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11688.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 236.     (iteration 8)
   [INFO DRT-0199]   Number of violations = 110.     (iteration 20)
   setup_wns_WC_ps -22.9    setup_tns_WC_ps -87.2    hold_wns_WC_ps -3.7
   setup_wns_BC_ps 91.1     hold_wns_BC_ps -8.8      hold_tns_BC_ps -12.1
   utilization_pct 44.1     cell_area_um2 3620.7
   TREE clock vclk corner WC registers 3845 insertion_mean_ps 303.4 skew_ps 38.8 srams 8 sram_min_ps 282.6 sram_max_ps 313.3
   TREE clock vclk corner BC registers 3845 insertion_mean_ps 183.8 skew_ps 28.6

Of the 110 markers (68 metal spacing, 17 end-of-line keep-out, 14
end-of-line spacing, 7 shorts, 4 rechecks), 104 lie within 6 um of the
north or south die edge, where the 681 north pins on M3 and M5 meet the core
ring on M4. The next pass drops the ring.

Setup misses by 22.9 ps at SS on the paths from ``vrst_n``, which is not
registered at the pin. Hold misses by 3.7 ps at SS and 8.8 ps at FF after
routing, and the register skew at SS is 38.8 ps, above the 30 ps target:
the tree's levelling did not survive the hold buffers and detailed routing.
The ECO stage that the next pass adds repairs hold on the routed database.

.. image:: vpu_vmem_6_final.png
   :width: 240
