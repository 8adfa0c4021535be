lane-cts-c and -d, vmem-cts-e and -f: levelling the tree
========================================================

These runs start from the RTL with the pipelined scan enable and the chains
stitched by placement. The lane placed at 82.6 x 200.1 um and the vector
memory at 105.4 x 200.1 um, whose outline now counts 18% of cell growth:

.. list-table::
   :header-rows: 1

   * - placement
     - lane
     - vector memory
   * - setup WNS at SS
     - +26.8 ps
     - +9.1 ps
   * - hold WNS at FF
     - +10.0 ps
     - +9.4 ps
   * - path to a bank address pin
     - +80.6 ps
     - +231.6 ps
   * - utilization (taps included)
     - 44.5%
     - 42.0%

The hook after the tree now groups the registers by the clock gate ahead of
them, or else by their leaf buffer, and puts a buffer in front of every group
that arrives more than 10 ps before the latest one. In the first version
(lane-cts-c, vmem-cts-e) the latest group was measured again at every pass.
Each buffer loads its parent net less than the leaf it feeds, so the latest
group moved on and the target with it:

.. code-block:: text

   [INFO FLW-0924] Clock balance pass 0: latest group at 323.3 ps, 94 of 105 groups delayed.
   [INFO FLW-0924] Clock balance pass 1: latest group at 325.2 ps, 86 of 105 groups delayed.
   [INFO FLW-0924] Clock balance pass 2: latest group at 331.4 ps, 51 of 105 groups delayed.
   [INFO FLW-0924] Clock balance pass 3: latest group at 337.5 ps, 51 of 105 groups delayed.

The registers' skew fell to about 20 ps, but the banks stayed where they
were, now 20 to 50 ps before their registers. In the lane that took the
useful skew off the bank address pins, and it was stopped. The target is now
fixed at the first pass, and each bank is a group of its own, levelled with
the registers plus ``SRAM_CLOCK_OFFSET_PS`` (25 ps in the lane, none in the
vector memory). The lane's repairs also see 83 ps of setup uncertainty at the
banks' clock pins, 33 ps of clock uncertainty and the 50 ps that the
select-and-grant loop keeps for the first later change.

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - vmem-cts-e
     - vmem-cts-f
     - lane-cts-d
   * - register skew at SS / FF
     - 24.3 / 20.3 ps
     - 21.0 / 15.6 ps
     - 22.9 / 15.5 ps
   * - insertion delay, mean at SS
     - 337.0 ps
     - 329.0 ps
     - 334.1 ps
   * - banks at SS
     - 285.8 to 316.0 ps
     - 321.4 to 336.3 ps
     - 351.6 to 365.1 ps
   * - setup WNS / TNS at SS
     - -12.9 / -184.9 ps
     - -18.2 / -326.7 ps
     - +10.7 / 0 ps
   * - hold WNS at FF
     - +4.9 ps
     - +4.9 ps
     - -3.7 ps
   * - path to a bank address pin
     - +185.9 ps
     - +234.6 ps
     - +79.1 ps
   * - cells added by the repair
     - 3,422
     - 3,766
     - 1,210

At global routing neither partition overflowed; the vector memory used 23.5%
of its capacity with the lower adjustments of vmem-grt-a.

.. list-table::
   :header-rows: 1

   * - after global routing and its repair
     - vmem-cts-f
     - lane-cts-d
   * - setup WNS / TNS at SS
     - -32.2 / -1,698.7 ps
     - -13.1 / -13.5 ps
   * - hold WNS at FF
     - +5.9 ps
     - -1.4 ps
   * - path to a bank address pin
     - +206.0 ps
     - +64.0 ps
   * - register skew at SS / FF
     - 25.9 / 26.4 ps
     - 24.5 / 21.4 ps
   * - utilization / SLVT share
     - 44.1% / 18.5%
     - 45.8% / 29.4%

The levelling meets the 30 ps skew target, but it lengthens the part of each
clock path that the launch and capture registers don't share, and 5% of
derate applies to all of it. The vector memory's tree without levelling
(vmem-grt-a) had 49 ps of skew but missed setup by only 6.1 ps after the
tree, against 18.2 ps with it, and needed 2,873 repair cells against 3,766.
Its worst paths after global routing end on the read pointers of lane 2's
request queue (-32.2 ps) and on a DMA channel register (-24.6 ps before the
last legalization), and repair could not close them (RSZ-0062). The lane's
two misses end on ``u_issue/ready_hold[2]``. Both went on to detailed
routing, which gained 20 to 45 ps over global routing on earlier blocks; a
tree levelled only where skew exceeds the target, with fewer buffers on the
unshared paths, is the next change to try.
