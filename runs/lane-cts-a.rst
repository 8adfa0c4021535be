lane-cts-a and -b: the lane's clock tree
========================================

The lane was placed again in the 200 um row (core 80.6 x 200.1 um, setup
+11.3 ps, path to a bank address pin +70.2 ps, hold +10.4 ps at FF) and
its tree built from the vclk pin with BUFx12f, the clock wires estimated
on M5 and the eight bank clock pins kept off the tree builder's macro tree.
After the tree each bank pin got a buffer of its own, fed from the net
that feeds the nearest ungated register leaf.

The first tree (lane-cts-a) missed the 30 ps skew target at SS, and the
select-and-grant loop kept only 23.8 ps of the 50 ps that the plan holds
for the first later change. The tool builds the 37 clock gates on a tree
of their own and levels it with the register tree only coarsely:

.. code-block:: text

   [INFO CTS-0011]  Clock net "vclk" for macros has 37 sinks.
   [INFO CTS-0011]  Clock net "vclk_regs" for registers has 1609 sinks.
   LATE  clknet_leaf_26_vclk_regs 18 registers 305.8 to 310.9 ps
   EARLY clknet_1_0__leaf_u_operands/g_unit[2].g_operand[1].operand_clk 6 registers 276.4 ps

The worst address path starts at a register behind the response clock
gate, clocked at 313.5 ps, and ends at a bank clocked at 276.4 ps (early
derate). The two clock paths part at the vclk port, so the full 5% of
derate on both stays in the slack. The bank read paths, by contrast, had
515 ps to spare.

Two changes followed in the clock-tree hook (lane-cts-b). Each pass puts
one more buffer in front of every clock gate whose registers arrive more
than 8 ps before the ungated registers' mean (26 gates in one pass), and
the lane's banks get one buffer more than their registers
(``SRAM_CLOCK_DELAY_BUFFERS``), which moves them about 16 ps later.

.. list-table::
   :header-rows: 1

   * - figure (after the repair that follows the tree)
     - lane-cts-a
     - lane-cts-b
   * - register skew at SS / FF
     - 34.5 / 29.8 ps
     - 28.9 / 26.1 ps
   * - insertion delay, mean at SS / FF
     - 290.0 / 160.2 ps
     - 294.1 / 162.7 ps
   * - bank clock pins at SS
     - 296.1 to 314.9 ps
     - 312.3 to 331.4 ps
   * - setup WNS at SS
     - +13.3 ps
     - +16.0 ps
   * - path to a bank address pin
     - +23.8 ps
     - +38.4 ps
   * - hold WNS at FF
     - +6.4 ps
     - +4.2 ps
   * - cells added by the repair after the tree
     - 322
     - 361
   * - utilization / SLVT share
     - 46.4% / 30.4%
     - 46.5% / 30.5%

The run lane-cts-a went on to global routing without overflow (M2 37%,
M3 43%, M4 19%, M5 18% of the capacity used, with adjustments of 0.5,
0.3, 0.3 and 0.25), setup +10.6 ps and hold +6.8 ps after its repairs.
Figures rest on placement parasitics and on the SRAM's typical-only view
with its 10% derate, so they are estimates. The select-and-grant loop is
still 12 ps short of its 50 ps. Hold at FF came out 1.8 ps under the
6 ps repair margin after legalization, and the tree builder added 196
dummy loads, which the next runs leave out (``-dont_use_dummy_load``).
