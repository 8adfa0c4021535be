top-route-a: the first clock tree, and global routing stopped on M6
====================================================================

This run took ``top-place-g`` through the clock tree and into global routing,
on the same placed partition views. Those views give each partition's
``vclk`` pin about 1 pF, the unbuffered clock net of a partition without a
tree, which no routed view will have. For this run and the next, the copies of
the views in the build folder give ``vclk`` 5 fF instead, so that the
partitions' clock branches could be built and checked. Everything else in the
views is as written.

Clock tree
----------

The tree builder put the 40 clock gates on a tree of their own and the free
registers on another, and left them far apart. Measured at SS before any
trimming, with repeaters on the long clock wires:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - mean (ps)
     - range (ps)
   * - behind clock gates, south strip
     - 2,438
     - 346.1
     - 316.8 to 376.9
   * - free, south strip
     - 643
     - 296.2
     - 284.0 to 324.8
   * - first mesh stage
     - 288
     - 364.0
     - 298.5 to 376.7
   * - second mesh stage
     - 288
     - 361.3
     - 311.8 to 382.2

A first repair on that tree inserted 1,956 hold buffers and still ended at
-36.3 ps of hold, on paths from free registers to gated ones. The hook now
delays every leaf whose registers arrive more than 10 ps before the
registers' mean by one BUFx4f ahead of all its loads, and repeats this up to
five times (87, 71, 42, 18 and 13 leaves). The groups then came to 365.9,
357.4, 372.4 and 358.1 ps, and the hold buffers after repair to 1,791.

Each partition's ``vclk`` pin gets a chain of BUFx12f from the root of the
tree along the top of the south strip. The hook tries chain lengths until the
pin's arrival, plus the partition's insertion delay from its view, is within
5 ps of the registers' mean:

.. code-block:: text

   [INFO FLW-0923] Clock branch u_lane0: 14 buffers over 233 um from delaynet_8_vclk, insertion 0.9 ps from the view, pin target 359.7 ps, off by -4.2 ps before legalization.
   [INFO FLW-0924] WC u_lane0: pin 360.0 ps, insertion 0.9 ps, port registers -3.3 ps from the mean 364.3 ps; 143 top registers on its ports from -14.0 to +7.1 ps.
   [INFO FLW-0924] WC u_vmem: pin 359.4 ps, insertion -0.8 ps, port registers -5.6 ps from the mean 364.3 ps; 75 top registers on its ports from -13.6 to +7.0 ps.

All five partitions' port registers came within 6 ps of the mean, and the
top's registers on their ports within -14 to +7 ps. After the tree and repair
at both corners, setup was +1.6 ps at SS and hold -5.4 ps at FF (a few input
ports whose budget has no minimum delay, left by the repair's pass limit).

Global routing
--------------

Global routing ran its extra iterations at about a minute each and still had
overflow after five:

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:mesh_out_data[47] net:mesh_out_data[45] net:mesh_out_data[168] net:mesh_out_data[130]
       comment: capacity:3 usage:4 overflow:1

Of 3,280 congested cells all but 27 were horizontal and over the partitions,
where M6 is the only horizontal layer, and they lay between 50 and 120 um up
the die. The mesh link's 288 pins sat within 60 um of mid-height (80 to 140 um), and
the placer drew both mesh stages into that band (their flops lay between 79.7
and 133.1 um, median 97 um), so most of the link ran through it at three
tracks a cell. The run was stopped. The next run spreads the mesh
pins over 150 um of the row's height and keeps 90% of the M6 and M7 tracks
for global routing (an adjustment of 0.10 instead of the platform's 0.25),
since those layers have no pin access to leave room for over the partitions.
