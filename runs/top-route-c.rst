top-route-c: the top on the 200 um partitions
=============================================

The top was rebuilt from synthesis on the final RTL (scan enable pipeline,
scan stitching, both DMA ordering fixes) with early views of the 200 um
partitions: abstracts and one timing view a corner, each written in a
session of its own from the partitions' globally routed databases, with
propagated clocks and global-route parasitics and without driving cells.
Earlier top runs (``top-place-g``, ``top-place-h``, ``top-route-a``,
``top-route-b``) used the 170 um placed views and are superseded.

Floorplan and placement
-----------------------

.. code-block:: text

   [INFO FLW-0907] Outline: partitions 441.072 um wide, channels 11.988 um, core 489.024 x 237.330 um.
   [INFO FLW-0930] Scan stitch: 3755 flops in 8 chains of 469 to 470, 103 of them on ring_clk behind a lockup latch on chain 7.
   3_4_place_resized: worst slack max 23.21, tns max 0.00, worst slack min 10.01

The top is now 2.06 to 1 (core 489.0 x 237.3 um), against 2.6 to 1 on the
170 um row. Setup at placement is +23.2 ps at SS with the pipelined scan
enable; before it the top missed by 230 ps, all on ``scan_en``.

Clock tree
----------

The partitions' clock pins hang on their own buffered branches, each aimed
at the registers' mean less the partition's insertion delay from its view.

.. code-block:: text

   [INFO FLW-0924] WC u_lane0: pin 221.8 ps, insertion 257.3 ps, port registers +31.9 ps from the mean 447.2 ps
   [INFO FLW-0924] WC u_lane1: pin 195.3 ps, insertion 257.3 ps, port registers +5.5 ps from the mean 447.2 ps
   [INFO FLW-0924] WC u_lane2: pin 185.9 ps, insertion 257.3 ps, port registers -4.0 ps from the mean 447.2 ps
   [INFO FLW-0924] WC u_lane3: pin 226.9 ps, insertion 257.3 ps, port registers +37.1 ps from the mean 447.2 ps
   [INFO FLW-0924] WC u_vmem: pin 109.3 ps, insertion 339.0 ps, port registers +1.1 ps from the mean 447.2 ps
   after repair: worst slack max 0.00, tns max 0.00, worst slack min -57.98

Lanes 0 and 3, whose branches run 223 um to the row's ends, come out 32 and
37 ps late, beyond the 30 ps that the specification allows. Their branch
targets were met before legalization (+37.2 ps off for lane 3 was already
reported then), so the branch needs one buffer less or a smaller last stage.

Hold at FF misses by 58 ps after the tree, on scan inputs between registers
behind clock gates and free ones. The flow leaves the scan enable free, so
these paths are timed in the functional mode there; at sign-off the
functional mode holds the test enables low and only the shift mode sees them.

Global routing
--------------

The stock step failed in its power recovery pass (GRT-0116), with 25 cells
over capacity on M6 beside the east mesh pins (x 487 to 489 um, y 50 to
60 um), so global routing runs in ``flow/scripts/top_route.tcl``. Its hold
repair stalled for 45 minutes at -60.0 ps on one scan input while total hold
slack went from -5,583 to -1,001 ns:

.. code-block:: text

        0 |       0 |       0 |            0 |    +0.0% | -75.304 | -5582.750 | u_mesh_stage2/out_data[207]$_DFF_P_/SI
      600 |       0 |      97 |            0 |    +0.1% | -60.032 | -1001.374 | u_mesh_stage2/out_data[207]$_DFF_P_/SI

It was stopped and rerun with setup repair only (``ROUTE_REPAIR_ARGS =
-setup``), leaving the scan-input hold to an ECO in the shift mode.

The floorplan and scan check passes on the placed top: channels of
11.988 um, SLVT 14.5% of 29,204 cells, 3,755 scan flops in chains of 469
and 470, eight plain scan enable and synchronizer stages.

With setup repair only, global routing gave:

.. code-block:: text

   worst slack max 0.00, tns max 0.00, worst slack min -75.30, tns min -5582.75
   [INFO FLW-0924] WC u_lane0: pin 245.4 ps, insertion 257.3 ps, port registers +40.5 ps from the mean 462.2 ps
   [INFO FLW-0924] WC u_lane1: pin 197.6 ps, insertion 257.3 ps, port registers -7.2 ps from the mean 462.2 ps
   [INFO FLW-0924] WC u_lane2: pin 192.6 ps, insertion 257.3 ps, port registers -12.3 ps from the mean 462.2 ps
   [INFO FLW-0924] WC u_lane3: pin 250.1 ps, insertion 257.3 ps, port registers +45.3 ps from the mean 462.2 ps
   [INFO FLW-0924] WC u_vmem: pin 111.4 ps, insertion 339.0 ps, port registers -11.7 ps from the mean 462.2 ps

Global-route parasitics moved lanes 0 and 3 further late (+40.5 and
+45.3 ps). The next pass shortens their branches by a stage and balances
gated and free leaves at FF as well as SS. Detailed routing started at
20:02 on 6 threads.

Detailed routing
----------------

The detailed router ran from 20:02 on 6 threads and was stopped at 21:31,
in its nineteenth iteration, because it had stopped converging:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9143.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 2543.   (iteration 2)
   [INFO DRT-0199]   Number of violations = 1794.   (iteration 16)
   [INFO DRT-0199]   Number of violations = 2067.   (iteration 18)
   Viol/Layer          M3     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    202      0
   EOL                  0      0      0    139      0      0
   Metal Spacing        1      0      0    130      0     22
   Short                0     23     12    325     20     24
   eolKeepOut           0     58      0   1104      0      3

Nearly all markers are on M6 and its vias. Over the partitions M6 carries
the mesh link's 288 wires, the memory buses of lanes 0 and 3 and the top's
M6 straps, and the partitions block everything below it, so M6 has no room
to detour. The next top pass takes the mesh's long horizontal runs to M7
where they cross the partitions (or thins the M6 straps over them), and
checks the M6 demand at global route before starting detailed routing.
There is no top GDS or sign-off run from this pass.
