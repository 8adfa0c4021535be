top-route-b: clock tree and routing of top-place-h
==================================================

The top of ``top-place-h`` through the clock tree, global and detailed
routing, on the placed partition views (``vclk`` at 5 fF, as in
``top-route-a``).

Clock tree
----------

With the mesh stages now spread over 105 um of the row, the tree's leaves
came out further apart, and the leaf trimming, which then aimed at the mean
of each round, chased it upwards: five rounds delayed 131, 101, 123, 104 and
61 leaves while the mean rose from 388.5 to 427.1 ps. The hook now aims at the
untrimmed tree's mean throughout, which takes the same leaves up without
moving the target. This run kept the higher tree.

.. code-block:: text

   [INFO FLW-0924] WC u_lane0: pin 434.9 ps, insertion 0.9 ps, port registers +5.1 ps from the mean 430.7 ps; 151 top registers on its ports from -16.8 to +8.5 ps.
   [INFO FLW-0924] WC u_lane1: pin 441.7 ps, insertion 0.9 ps, port registers +12.0 ps from the mean 430.7 ps; 109 top registers on its ports from -16.3 to +7.4 ps.
   [INFO FLW-0924] WC u_vmem: pin 433.7 ps, insertion -0.8 ps, port registers +2.2 ps from the mean 430.7 ps; 75 top registers on its ports from -11.7 to +3.5 ps.

After repair at both corners, setup was +3.8 ps at SS and hold -67.7 ps at
FF, with 2,842 hold endpoints at the start of repair and 198 hold buffers
inserted. The failing endpoints are scan inputs (``SI``), whose chains now run
between registers behind clock gates and free ones:

.. code-block:: text

   232.84 ^ g_thread[3].u_result_queue/g_entry[2].data[22]$_DFF_P_/CLK (behind a clock gate)
   329.04 ^ g_thread[3].u_result_queue/entry_filled[1]$_SDFFCE_PN1P_/CLK (free)
   -67.68   slack (VIOLATED), corner BC

The leaves were balanced at SS. At FF the gated branches, which are mostly
cell delay (clock gate, two buffers, two trim buffers), speed up far more
than the free tree, whose long wires and repeaters (``wire10324``,
``wire10325``) set its delay, so the two drift about 100 ps apart. The repair
then stalled on the first endpoint for 2,800 iterations. Balancing has to
hold at both corners: trim on the fast corner's arrivals as well, or build
the free registers' tree with shorter wires, so that it scales like the gated
branches.

Global routing
--------------

The mesh pins spread over 150 um and the lighter M6 and M7 adjustment took
the congested cells from 3,280 to 431 after five iterations and to 26 (27
overflow, beside the east mesh pins near the bottom of their span) after 15.
ORFS's global route step then stopped in its power recovery pass, whose
incremental route refuses any overflow:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: global_route.tcl, 121 GRT-0116

The top's global routing now runs in ``flow/scripts/top_route.tcl``
(``make run RUN_SCRIPT=flow/scripts/top_route.tcl RUN_LOG_NAME_STEM=5_1_grt``
in the flow's terms), which allows that overflow in every pass and leaves it
to the detailed router.

With global-route parasitics and repair for setup only (``ROUTE_REPAIR_ARGS =
-setup`` for this run, because the hold repair advanced about one endpoint in
two seconds, and stalled at -60.6 ps on a scan input, with 726 endpoints
to go):

.. code-block:: text

   Total          6963210        975067           14.00%             6 /  1 / 1778
   worst slack max 3.03
   tns max 0.00
   worst slack min -84.72
   tns min -11665.50
   [INFO FLW-0924] WC u_lane0: pin 455.4 ps, insertion 0.9 ps, port registers +7.2 ps from the mean 449.1 ps; 151 top registers on its ports from -18.4 to +29.6 ps.
   [INFO FLW-0924] WC u_vmem: pin 440.7 ps, insertion -0.8 ps, port registers -9.2 ps from the mean 449.1 ps; 75 top registers on its ports from -12.0 to +20.0 ps.

The router's own table counts 1,778 overflowing edges over all layers, while
its congestion report lists 26 cells. Both leave it to the detailed router.

Detailed routing
----------------

Detailed routing started on 4 threads and was stopped 32 minutes in, during
its first pass, when its memory passed 12 GB and it was clear that it would
not end within the session:

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:02:16, memory = 7657.72 (MB).
       Completing 40% with 7654 violations.
       elapsed time = 00:11:40, memory = 11409.29 (MB).
       Completing 80% with 11671 violations.
       elapsed time = 00:25:44, memory = 12205.93 (MB).

No DRC report was written before the stop, so where the 11,671 violations
lie is not known yet. Global routing had left only 26 congested cells, so
they are more likely pin access in the crowded places than capacity: the two
mesh channels (576 stage flops and 576 port buffers in 12 um each), the ring
fence and the south strip with the hold buffers. That is the first thing to
look at in the next run, with a report after the first pass
(``DETAILED_ROUTE_ARGS`` with ``-drc_report_iter_step 1``), before anything
else is changed. No fill, GDS or final report exists for this run, and sign-off
was not run on it.

An early sign-off run on the global-routed database
(``signoff run signoff/kokanee_vpu.toml --early .../5_1_grt.odb``) passed
placement (taps), sdc and exceptions and failed constrained on 17 endpoints:
the 16 ``lstat_spare`` registers that the old lane views leave unconstrained,
and ``scan_lockup/D``, the lockup latch that the scan stitching puts ahead of
the ring-clock segment. The placement picture ``kokanee_vpu_placed.png`` is of
this run's ``3_place``.
