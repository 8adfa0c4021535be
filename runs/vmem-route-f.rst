vmem-route-f and lane-route-d: detailed routing of the final RTL
================================================================

Both partitions went into detailed routing from the trees of vmem-cts-f and
lane-cts-d, without overflow at global routing. The vector memory routed on
8 threads from 17:18, the lane on 6 from 18:06.

.. code-block:: text

   vpu_vmem  [INFO DRT-0199]   Number of violations = 11688.   (iteration 0, 9 min 55 s, peak 13.4 GB)
   vpu_vmem  [INFO DRT-0199]   Number of violations = 2865.    (iteration 1)
   vpu_vmem  [INFO DRT-0199]   Number of violations = 580.     (iteration 3)
   vpu_vmem  [INFO DRT-0199]   Number of violations = 96.      (iteration 20, then 86 to 110 up to iteration 43)
   vpu_lane  [INFO DRT-0199]   Number of violations = 11454.   (iteration 0)
   vpu_lane  [INFO DRT-0199]   Number of violations = 2215.    (iteration 1)
   vpu_lane  [INFO DRT-0199]   Number of violations = 149.     (iteration 3)
   vpu_lane  [INFO DRT-0199]   Number of violations = 43.      (iteration 5 and after)

The vector memory's router report at iteration 40 holds 84 markers: 58 metal
spacing, 15 end-of-line keep-out, 8 end-of-line spacing, 2 shorts and one
cut spacing. 78 of them lie at the north die edge (y above 195 um), 68 of
those against VDD or VSS. The 681 north pins alternate between M3 and M5 at
about 0.3 um, and the top side of the core ring runs on M4 between them and
the rows, so every M5 pin needs its via down to M4 or M3 beside the ring.
The router stops clearing them and runs its 64 iterations. The lane, whose
pins are all on M5, shows the same: 37 of its 43 markers at iteration 5 lie
at the north and south die edges, between pin access shapes and the ring.

The ring leaves 0.14 um between its outer edge and the die edge, where the
pins are. It was added when the bank columns filled the 170 um core, so
that the straps over the columns could reach the band's straps through its
M4 sides. In the 200 um core the rows 16 um above and below the columns
carry followpins that join both sets of straps, so the next run goes
without the ring; that change has not been run yet.

Setup after global routing misses in both partitions on paths from
``vrst_n``. The input's 777.7 ps outside delay counts from the register
nearest the mean clock arrival, whose late latency (368.7 ps, with the 5%
derate) is compared with the capture register's early latency (308.5 ps),
and a fan-out tree of five BUFx12f then takes 205 ps:

.. code-block:: text

   Startpoint: vrst_n (input port clocked by vclk)
   Endpoint: g_queue[2].u_queue/read_select[4]$_SDFFE_PN0P_
      368.65 ^ u_dma/l2_req_data[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      777.70 1146.35 v input external delay
             1398.84   data arrival time
             1366.48   data required time
              -32.36   slack (VIOLATED)

The lane's two misses (-13.3 and -0.6 ps on ``u_issue/ready_hold``) have the
same start. Its next worst path keeps +13.7 ps, and the select-and-grant
loop +64.0 ps. The reset is the one partition input that is not registered
at its pin, so it needs a flop stage at the pin or its own budget; that is a
change to the RTL or the constraints, not to the flow.

Figures so far are from global routing, with estimated parasitics and the
SRAMs' typical-only view, so they are estimates. Detailed routing was still
running when this record was written; extraction, the final timing at each
corner, the GDS, the routed views and the sign-off runs are not yet done.
