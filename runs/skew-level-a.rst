skew-level-a: the partitions' clock trees levelled by threshold-voltage swaps
=============================================================================

Both partitions miss the 30 ps register skew target: the lane by 1.9 ps
(31.9 ps at SS), the vector memory by 16.1 ps (46.1 ps at SS, 34.3 ps at FF;
``make targets`` on clean-c). This run tried one more fix for both, on
copies of clean-c's routed partitions, in a side build beside the clean run
clean-d, and measured the results on the flow's own extraction. The fix is
committed as 53fefc3 (``flow/scripts/eco_clock_level.tcl``); clean-d, which
started from f24039a before it, does not contain it.

Cause, read from the sinks
--------------------------

Every vclk sink of clean-c's final lane, with its arrival at SS (the middle
of early and late, as ``make targets`` takes it), its clock gate and its
leaf buffer, was listed with OpenROAD on the sign-off run's database and
parasitics (31.9 ps, as ``make targets``). Grouped by the gate above them:

.. code-block:: text

   group                                   sinks   earliest  mean    latest (ps)
   u_response_gate/u_icg                     39     280.6    281.6   282.1
   root (ungated leaves)                   1619     282.3    295.4   307.1
   u_issue/g_entry[2].u_gate/u_icg           70     283.2    288.1   291.6
   u_issue/g_entry[7].u_gate/u_icg           70     283.2    291.1   298.7
   ...
   u_issue/g_entry[6].u_gate/u_icg           70     299.9    305.1   308.8
   u_issue/g_entry[5].u_gate/u_icg           70     301.7    306.3   312.5
   u_issue/g_entry[4].u_gate/u_icg           70     303.3    306.6   309.8

Within the ungated leaves alone the spread is 24.8 ps, and within one issue
entry's gate up to 15.5 ps, so levelling whole groups, as the tree step
does (``post_cts.tcl``, on placement estimates), cannot reach the target,
and moving registers to other leaves (lane-skew-a) added long new wires
whose delay the estimate missed. What sets the ends are a handful of leaf
and branch buffers: the response branch's root and two ungated leaves at the
early end, three leaves of the g_entry[3] and [5] branches at the late end.

The fix
-------

A cell's R, L and SL variants share outline and pins in the kit's LEFs, so
a swap between them keeps every wire, and the extracted parasitics stay
valid: the timer reads the swapped tree exactly, with no estimate. In the
timing ECO's session, before any repair, ``clock_level`` looks at the
corner with the largest skew over all sinks (registers and SRAMs), tries
each cell from the earliest sink up to its clock gate (four at most) one
variant slower and each above the latest sink one variant faster, and keeps
the swap that leaves the smallest largest skew over all corners. It stops at
27 ps, after 40 swaps, or when no swap gains 0.05 ps. Setup and hold are
then repaired on the levelled tree in the same session, as before. The
Makefile turns it on for revision A's partitions; revision B keeps revision
A's tree.

Before the flow took it, the same search ran on the sign-off runs'
databases and parasitics of clean-c in a bare OpenROAD session (SS and FF
loaded): the lane came to 27.0 ps at SS in 5 swaps and the vector memory to
27.6 ps in 13, with setup and hold at both corners as before (lane setup
+19.3 ps at SS, hold +6.4 ps at FF; vector memory setup +7.4 ps, hold
+2.0 ps at FF).

Vector memory
-------------

The ECO stage (``make do-eco-vpu_vmem`` at 53fefc3's scripts, 4 threads, on
a copy of clean-c's ``5_3_fillcell``), then the final stage:

.. code-block:: text

   [INFO FLW-0990] Clock levelling: skew WC 46.1 ps, BC 34.3 ps before.
   [INFO FLW-0991] Clock levelling: g_queue\[0\].u_queue/g_entry\[5\].u_gate/u_icg_clone1 ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L, skew WC 38.1 ps, BC 31.8 ps.
   [INFO FLW-0991] Clock levelling: clkbuf_2_0__f_vclk_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, skew WC 35.3 ps, BC 30.8 ps.
   ...
   [INFO FLW-0992] Clock levelling: 15 swaps, skew WC 27.5 ps, BC 27.5 ps after, against a goal of 27 ps.
   [INFO FLW-0972] Footprint ECO: 2 cells swapped to slower variants for hold.
   [INFO FLW-0960] ECO repaired: WC setup 7.4 ps, hold 4.7 ps
   [INFO FLW-0960] ECO repaired: BC setup 165.7 ps, hold 2.0 ps
   [INFO FLW-0962] ECO: 0 cells added, 30 swapped to another threshold voltage, 0 nets to route again.

``scripts/targets.tcl`` (clock group) on the final database and the flow's
final extraction:

.. code-block:: text

   TARGET vpu_vmem     clock_skew_SS_ps                   27.5         <= 30        PASS
   TARGET NOTE vpu_vmem: SS 420 registers at partition ports, farthest u_dma/cmd_vmem_addr_q[10]$_DFF_P_/CLK at -15.6 ps from the mean 296.0 ps
   TARGET vpu_vmem     port_register_offset_SS_ps         15.6         <= 30        PASS
   TARGET vpu_vmem     clock_skew_FF_ps                   27.5         <= 30        PASS
   TARGET vpu_vmem     port_register_offset_FF_ps         14.0         <= 30        PASS

On clean-c's final lane the flow's final extraction gives the same skew as
sign-off's (31.9 ps at SS and 23.3 ps at FF, both ways), so these figures
stand for what ``make targets`` would read; no sign-off run of the levelled
partitions has been made.

.. list-table::
   :header-rows: 1

   * - vector memory
     - clean-c
     - skew-level-a
   * - register skew at SS / FF
     - 46.1 / 34.3 ps
     - 27.5 / 27.5 ps
   * - port registers from the mean, SS / FF
     - 18.3 / 15.3 ps
     - 15.6 / 14.0 ps
   * - setup at SS, hold at FF (ECO's timing after, functional mode)
     - +7.4 ps, +1.0 ps
     - +7.4 ps, +2.3 ps
   * - cells swapped by the ECO stage
     - 16
     - 30 (15 in the tree)

Lane
----

The same two stages on a copy of clean-c's lane. The lane's ECO stage is
the full repair with a router pass; it started at 07:55, once the clean
run's own lane ECO had ended, since each takes about 15 GB. A first start at
07:00 had been stopped in its router pass when the clean run's two partition
routes (15 GB each) ran beside it.

.. code-block:: text

   [INFO FLW-0990] Clock levelling: skew WC 32.4 ps, BC 23.5 ps before.
   [INFO FLW-0991] Clock levelling: clkbuf_3_5__f_u_issue\/g_entry\[5\].entry_clk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, skew WC 30.3 ps, BC 22.7 ps.
   [INFO FLW-0991] Clock levelling: clkbuf_0_response_clk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, skew WC 28.4 ps, BC 22.7 ps.
   [INFO FLW-0991] Clock levelling: clkbuf_3_7_0_vclk_regs BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, skew WC 27.4 ps, BC 18.9 ps.
   [INFO FLW-0991] Clock levelling: clkbuf_3_0_0_u_issue\/g_entry\[2\].entry_clk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, skew WC 27.4 ps, BC 18.9 ps.
   [INFO FLW-0991] Clock levelling: clkbuf_0_u_issue\/g_entry\[7\].entry_clk BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, skew WC 25.1 ps, BC 19.9 ps.
   [INFO FLW-0992] Clock levelling: 5 swaps, skew WC 25.1 ps, BC 19.9 ps after, against a goal of 27 ps.
   [INFO FLW-0960] ECO repaired: WC setup 19.3 ps, hold 12.8 ps
   [INFO FLW-0960] ECO repaired: BC setup 173.0 ps, hold 6.7 ps
   [INFO FLW-0962] ECO: 1 cells added, 0 resized or moved, 2 nets to route again.
   [INFO FLW-0964] ECO: 0 router markers after the ECO.

   TARGET vpu_lane     clock_skew_SS_ps                   25.4         <= 30        PASS
   TARGET NOTE vpu_lane: SS 133 registers at partition ports, farthest lcfg_spare_q[0]$_SDFF_PN0_/CLK at -10.6 ps from the mean 297.4 ps
   TARGET vpu_lane     port_register_offset_SS_ps         10.6         <= 30        PASS
   TARGET vpu_lane     clock_skew_FF_ps                   19.8         <= 30        PASS
   TARGET vpu_lane     port_register_offset_FF_ps         7.5          <= 30        PASS

.. list-table::
   :header-rows: 1

   * - lane
     - clean-c
     - skew-level-a
   * - register skew at SS / FF
     - 31.9 / 23.3 ps
     - 25.4 / 19.8 ps
   * - arrival at SS, earliest to latest
     - 280.6 to 312.5 ps
     - 285.6 to 310.9 ps
   * - port registers from the mean, SS / FF
     - 15.5 / 9.7 ps
     - 10.6 / 7.5 ps
   * - setup at SS, hold at FF (ECO's timing after, functional mode)
     - +19.3 ps, +6.4 ps
     - +19.3 ps, +6.4 ps
   * - cells added by the ECO stage, router markers
     - 1, 0
     - 1, 0

What this run has shown, and what it has not
--------------------------------------------

- Both partitions' register skew comes within the 30 ps target at SS and
  FF on their final databases, with setup and hold kept, in a flow stage
  that adds no cell and moves no wire for it.
- It was measured with ``scripts/targets.tcl`` on the flow's extraction,
  not in a sign-off run, and on copies of clean-c's databases, not in a
  whole run. The top was not built on the levelled partitions; their mean
  insertion delay moved by 1.3 ps (lane) and 0.6 ps (vector memory) at SS.
- Revision B keeps revision A's tree, so its partitions take the levelled
  trees through their patches; revision B's lane, which read 32.4 ps in
  clean-c, was not measured on them.
