top-ports-a: the top's registers at the partitions' ports, by threshold-voltage swaps
=====================================================================================

The top's registers on paths to and from the partitions' pins must arrive
within 30 ps of the mean clock arrival of the top's flops. On clean-c's
final top ``make targets`` read 91.0 ps at SS and 83.1 ps at FF, the
farthest the scan lockup latch; without it the flow's final report read
-36.6 to +27.5 ps at SS. This run read the causes on clean-c's sign-off
database and parasitics and tried the partitions' clock levelling
(skew-level-a) on those registers, in timing sessions only; nothing was
routed or signed off.

Cause, read from the sinks
--------------------------

``scripts/targets.tcl`` was run on clean-c's sign-off database of the top
with a listing of each of the 81 registers, its offset and the clock cells
above it (SS, with the partitions' slow views):

.. code-block:: text

   -36.6 move_thread[0]$_DFF_P_/CLK  clock_trim_4_127 < clock_trim_3_120 < clock_trim_2_110 < clock_trim_1_91 < clock_trim_0_43 (BUFx4f_ASAP7_75t_L) < clkbuf_leaf_81_vclk_regs
   -32.3 u_broadcast/credit_return[1]$_SDFF_PN0_/CLK  clock_trim_2_104 < clock_trim_1_85 < clock_trim_0_37 < clkbuf_leaf_75_vclk_regs < wire9431 (BUFx16f_ASAP7_75t_SL)
   -30.4 u_ring_regs/lstat_spare_q[1..7]  clock_trim_2_102 < clock_trim_1_82 < clock_trim_0_34 < clkbuf_leaf_71_vclk_regs < wire9431
   ...
   +91.0 scan_lockup/CLK  wire9427 (BUFx4f_ASAP7_75t_SL) < max_length9428 (BUFx12f_ASAP7_75t_SL) < clkbuf_leaf_21_vclk_regs < wire9449 < ...

- The early end: registers behind the top tree's trim buffers (the tree
  step's own delay chains toward the partitions' insertion delay), which
  stop short of the mean by a few picoseconds, and one repair buffer of the
  tree in SLVT (``wire9431``).
- The lockup latch ends chain 7's vclk part: its D comes from lane 3's
  ``scan_out[7]``, its Q starts the ring_clk segment in the north strip,
  and the scan stitching places it at the first ring_clk flop, at
  (266.9, 226.8) um. No vclk buffer other than its own repair buffer lies
  within 80 um of it; its clock comes 95 um from ``clkbuf_leaf_21_vclk_regs``
  through two repair buffers, 91 ps after the mean. No swap reaches that.

Trial in a bare session
-----------------------

The search of ``eco_clock_level.tcl`` with the largest offset of the 80
edge-triggered port registers over SS and FF as its measure, on clean-c's
sign-off database and parasitics (SS and FF loaded), swapped five cells:

.. code-block:: text

   before: worst -36.6 at move_thread[1]$_DFF_P_/CLK (SS -36.6 FF -22.1)
   swap clock_trim_1_91 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_R: worst -32.3 at u_broadcast/credit_return[1]$_SDFF_PN0_/CLK (SS -32.3 FF -20.5)
   swap clock_trim_1_85 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_R: worst -31.7 at move_thread[1]$_DFF_P_/CLK (SS -31.7 FF -20.5)
   swap clock_trim_3_120 BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_R: worst -30.5 at u_ring_regs/lstat_spare_q[7]$_DFF_P_/CLK (SS -30.5 FF -18.9)
   swap wire9431 BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L: worst -27.2 at u_broadcast/mem_done[2][1]$_SDFF_PN0_/CLK (SS -27.2 FF -18.9)
   swap clkbuf_leaf_68_vclk_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_R: worst -27.0 at move_thread[1]$_DFF_P_/CLK (SS -27.0 FF -18.9)
   SS setup 53.1 ps, hold 7.7 ps; FF setup 216.3 ps, hold 3.6 ps

Setup at SS (+53.1 ps) and hold at FF (+3.6 ps) are sign-off's figures of
clean-c, unchanged.

In the top's ECO session
------------------------

Commit 2bac5dd puts the search into ``eco_top.tcl``, ahead of the clock
moves. Its report-only mode (``ECO_CLOCK_REPORT_ONLY=1``, which ends the
session after the moves are chosen) ran on a copy of clean-c's routed top
and its extraction:

.. code-block:: text

   [INFO FLW-0993] Clock levelling: 80 registers at the partitions' ports, largest offset WC -36.9 ps, BC -22.4 ps before.
   [INFO FLW-0994] Clock levelling: clock_trim_1_91 BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R, largest offset WC -32.3 ps, BC -20.8 ps.
   ...
   [INFO FLW-0995] Clock levelling: 6 swaps, largest offset WC -26.9 ps, BC -17.6 ps after, against a goal of 27 ps.
   [INFO FLW-0986] Clock ECO: 7 registers to move; report only, nothing written.

The clock ECO then chose the same seven registers as in clean-c.

What this run has shown, and what it has not
--------------------------------------------

- The top's edge-triggered registers at the partitions' ports can be
  brought within 27 ps of the mean at SS and FF by six swaps that keep every
  wire, with setup and hold as before in the bare trial.
- The repair, the router pass and the sign-off run after the swaps were
  not run; the figures are the session's own.
- The target still fails on the lockup latch, at 91.0 ps in clean-c.

The lockup latch
----------------

Near lane 3's ``scan_out[7]`` (431.3, 24.6 um), which launches into the
latch, the top has vclk leaves within 60 to 66 um at +0.7 to +14.3 ps from
the mean at SS (clean-c's sign-off database). Commit 3265c4b sets the latch,
in the scan stitching after global placement, beside the ungated vclk flop
nearest its input, so that the tree clocks it from that flop's leaf; the
long wire is then the scan data wire to the ring_clk segment, whose
shift-mode setup slack across the hierarchy is over 4 ns (clean-c). A copy
of clean-c's top floorplan went through placement and the tree with it, at 4
threads in a side build:

.. code-block:: text

   [INFO FLW-0931] Scan stitch: lockup latch beside the vclk flop nearest its input, 62.8 um from it.
   scan_lockup/CLK on clknet_leaf_38_vclk_regs (12 pins) <- clkbuf_leaf_38_vclk_regs @ 373.0,9.5

.. list-table:: after the tree, placement estimates, SS / FF
   :header-rows: 1

   * - figure
     - clean-c
     - latch moved
   * - latch from the mean of the flops
     - +285.4 / +252.7 ps
     - +58.2 / +70.6 ps
   * - the other 80 port registers
     - -26.2 to +32.2 / -29.9 to +54.3 ps
     - -44.0 to +28.8 / -35.3 to +37.6 ps

The estimates after the tree read far from the routed figures (clean-c's
latch came to +91.0 ps routed), so this shows the direction only; the tree
and the later repairs differ between the two runs for the other registers
too. A global route of the side copy was stopped at 09:54:25 by the side
runs' memory guard, when the clean run's ECO session routed beside it; at
09:53 the kernel's out-of-memory killer had stopped the clean run's lane
patch session of revision B (``runs/clean-d.rst``). The global route was
started again at 10:41, after the clean run was stopped.

``clock_level_ports`` now counts the latch too, and where no swap brings
the worst register nearer the mean it leaves that register and goes on.
In report-only mode on clean-c's routed top:

.. code-block:: text

   [INFO FLW-0993] Clock levelling: 81 registers at the partitions' ports, largest offset WC +137.3 ps, BC +102.5 ps before.
   [INFO FLW-0994] Clock levelling: clkbuf_leaf_21_vclk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, largest offset WC +132.6 ps, BC +101.4 ps.
   [INFO FLW-0996] Clock levelling: no swap brings scan_lockup/CLK (+132.6 ps) nearer the mean; left as it is.
   ...
   [INFO FLW-0995] Clock levelling: 7 swaps, largest offset WC +132.4 ps, BC +101.3 ps after, against a goal of 27 ps.

(The latch reads +137.3 ps in the ECO session's timing of the routed
database before the ECO, against the +91.0 ps of sign-off's final
database.)
