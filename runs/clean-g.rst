clean-g: the top's late leaves driven from the root
===================================================

clean-g lays out the top again with a new step in its tree (a3e8f28). In
clean-f the registers on the top's port paths behind one branch of the east
strip came up to 98.6 ps after the mean at SS in sign-off, against 55.6 ps.
They were late from the tree step on. The tree builder balances its branches
before the long clock wires are repaired, and the branches into the channel
between lanes 2 and 3 and into the south strip's east end took up to six
repair buffers each. The trim only delays early leaves, so nothing pulled
those in.

The new step (``flow/scripts/top_late_leaves.tcl``) runs after the trim. A
leaf of free registers, or a clock gate with every register behind it, whose
registers arrive more than ``CLOCK_LATE_LEAF_PS`` (35 ps) after the mean at
any corner is cut from the tree. A trunk of branch buffers along the south
strip, shared by late leaves in nearby columns, and a tail of its own up the
nearest channel drive it from the root. The trunk's length is chosen by
trials so that the latest leaf on its shortest tail meets the mean, and each
tail's so that its registers come nearest the mean at every corner. All the
tails of one trunk go into each trial's estimate, which keeps the step to a
few minutes.

The run used the same partitions as clean-f (their stage digests were
unchanged) and the RTL of d5f1168 for the top. A clone of a3e8f28 in
``/work/clean`` ran the whole sign-off from 15:53 on 2026-12-25:

.. code-block:: text

   make -k -j8 signoff NUM_CORES=7

Two earlier starts of the same command were stopped by hand. The first, at
7665587, had free leaves only, and its tree step left thread 1's head and
skid clock gates 48 to 51 ps late at SS behind two repair buffers (below).
Its partition sign-off and release runs had passed. The second start at
-j4 held all four job slots with partition sign-off runs waiting for
memory, so the top's flow could not start.

The tree step
-------------

On a copy of clean-f's tree-step database the free leaves alone took
149 s: 19 late leaves, two trunks and 174 buffers, and the 1,528 registers
on the top's port paths then lay from -16.8 to +26.9 ps at SS and -15.1 to
+31.4 ps at FF by the placement estimate (up to +137.5 and +109.6 ps
before).

In this run the step found 12 late leaves and clock gates:

.. code-block:: text

   [INFO FLW-0944] Late leaves: 12 of the registers' leaves and clock gates more than 35 ps after the mean at a corner.
   [INFO FLW-0945] 2 late leaves at x 179 um: trunk of 18 buffers over 65 um, the latest leaf -0.8 ps from the mean on its shortest tail.
   [INFO FLW-0947] Late leaf g_thread__1___u_core_port_u_head_gate_u_icg (96 registers): tail of 1 buffers, WC +47.0, BC +20.5 ps from the mean before, WC +6.0, BC -7.7 after, before legalization.
   [INFO FLW-0945] 9 late leaves at x 364 um: trunk of 12 buffers over 119 um, the latest leaf -5.3 ps from the mean on its shortest tail.
   [INFO FLW-0947] Late leaf clkbuf_leaf_23_vclk_regs (18 registers): tail of 6 buffers, WC +69.2, BC +64.5 ps from the mean before, WC +0.7, BC -1.0 after, before legalization.
   [INFO FLW-0947] Late leaf wire9664 (2 registers): tail of 4 buffers, WC +122.7, BC +100.9 ps from the mean before, WC -9.3, BC -1.3 after, before legalization.
   [INFO FLW-0946] Late leaves: 114 branch buffers added, 3 repair buffers left without loads removed.

.. list-table:: registers on the top's port paths, from the mean, on the tree step's database (placement estimate)
   :header-rows: 1

   * - database
     - SS
     - FF
   * - clean-f
     - up to +137.5 ps
     - up to +109.6 ps
   * - clean-g, free leaves only (7665587)
     - -26.0 to +51.2 ps
     - -12.7 to +30.9 ps
   * - clean-g (a3e8f28)
     - -23.9 to +32.7 ps
     - -11.2 to +32.3 ps

The figures come from a report-only session on a copy of each ``4_cts.odb``
with the clock wires on M5, as in the tree step.

Routing moves the branches
--------------------------

The tree is balanced on placement estimates with the clock wires on M5.
The routed database (``5_3_fillcell``, the top's detailed route 27 minutes
at 14 threads) moved some branches by about 30 ps against the mean:

.. code-block:: text

   PORTREGS WC 1527 mean 442.3 from -53.8 (u_mesh_stage1/out_data[123]$_DFF_P_/CLK) to +45.3 (g_thread[2].u_core_port/skid_scalar[53]$_DFF_P_/CLK)
   PORTREGS BC 1527 mean 276.9 from -24.1 (u_mesh_stage1/out_data[29]$_DFF_P_/CLK) to +25.0 (g_thread[3].u_core_port/mem_accepted$_SDFF_PN0_/CLK)

Mesh stage 1's output registers, behind two trim buffers of the tree step,
came 53.8 ps early at SS, 1.8 ps inside sign-off's limit, and thread 2's
head and skid gates 45.3 ps late. The side script of clean-f that levels the
registers on the top's port paths by threshold-voltage swaps, run on a copy
of this database, needed two swaps (``wire9675`` and
``clkbuf_1_0_1_vclk_regs``, L to R) to bring the largest offset to +44.1 ps
at SS and +24.5 ps at FF, in 92 s. It became a step of the top's ECO session
(``flow/scripts/eco_port_level.tcl``, a9a166a), after the levelling at the
partitions' ports and before the clock moves and the repair. The ECO stage
was started again for it, and its session read:

.. code-block:: text

   [INFO FLW-0941] Port levelling: 1527 registers on the top's port paths, largest offset WC -54.1 ps, BC +24.9 ps, setup 5.0 ps, hold -20.0 ps before.
   [INFO FLW-0943] Port levelling: wire9675 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, largest offset WC -46.3 ps, BC +24.8 ps.
   [INFO FLW-0943] Port levelling: clkbuf_1_0_1_vclk_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_R, largest offset WC +43.8 ps, BC +24.4 ps.
   [INFO FLW-0941] Port levelling: 2 swaps, largest offset WC +43.8 ps, BC +24.4 ps, setup 5.0 ps, hold -12.3 ps after, against a goal of 45 ps.
   [INFO FLW-0980] Clock ECO: no register to move.

The clock ECO found no register more than 45 ps late to move, where clean-f
had 84.

The ECO and the final stage
---------------------------

The ECO session waited for the heavy lock behind revision B's lane patch
(17:16 to 17:47). Its repair added 60 cells, its router pass stopped once on
two pins that lost their access points (DRT-1231: a scan enable leaf and a
scan input of the ring registers), routed both nets again by the handling of
cdc2adc, and the second attempt left 362 markers. The final stage's reroute
took them to 0.

.. list-table:: the top's timing in the flow (worst slack, ps; extraction and one session a mode and corner)
   :header-rows: 1

   * - database
     - func SS setup
     - func SS hold
     - func FF hold
     - shift FF hold
   * - detailed route (5_3_fillcell; 20 slew pins at SS)
     - +5.0
     - -20.0
     - -13.3
     - -13.3
   * - ECO session (5_4_eco)
     - +4.0
     - +5.5
     - +3.2
     - +3.2
   * - after the final stage's reroute (5_7_eco)
     - +4.2
     - +9.6
     - +2.0
     - +2.0

Timeline
--------

.. code-block:: text

   14:24  a clone of d194d11: the top through placement (the late-leaf step came after)
   14:43  make signoff at 7665587 stopped by hand when the top's synthesis started again (a setting in
          config.mk); restarted at -j4, stopped again (four waiting sign-off runs held every job slot)
   14:45  make -k -j8 signoff at 7665587: synthesis to placement again, the tree step with free leaves only
   15:53  restarted at a3e8f28 (clock gates as late leaves); the tree step from 15:53 to 16:32 (its hold
          repair 23 minutes), global route to 16:37, detailed route to 17:04
   17:14  restarted at a9a166a (port levelling in the ECO session); the ECO stage again from its start
   17:22  the out-of-memory killer stopped revision B's vector memory patch (13.6 GB), with four partition
          sign-off runs beside it; rerun by hand once the top's ECO session held the heavy lock
   17:47  the top's ECO session (repair, one DRT-1231 restart, 362 markers) to 18:27
   18:38  the final stage's reroute (0 markers at 18:52); revision B's heavy sessions were held from
          17:56 until it had the lock, so that the top's sessions went first
   18:59  the top's GDS; the whole make was stopped from 18:50 to 19:17 while the figures were recorded
   19:15  revision B's vector memory patch and final stage ended (the hand rerun)
   19:17  the top's sign-off and release runs, revision B's lane sign-off runs, scan, reset and hand-off

The partitions
--------------

Their stage digests were unchanged, so their layouts are clean-f's (and
clean-e's). Their sign-off and release runs passed at every start of the
whole run: at 7665587 (14:50 to 15:21), at a3e8f28 (15:53 to 16:22) and at
a9a166a (17:14 on), with the bench cases of 4cad0b6 from a3e8f28 on:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_vmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's record
----------------

With the top's GDS written, the figure checks and the clocks check ran on
their own with ``--record`` (``signoff run signoff/kokanee_vpu.toml --only
size,placement,routing,power,slack,constrained,exceptions,clocks,record
--record``, 8.7 minutes), before the whole make went on to the top's sign-off
and release runs:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 94 s
   FAIL  clocks       16 of 17 items passed, 520 s
           fail pending/port_skew/*: nothing fails under the pending row kokanee_vpu*:clocks:port_skew/*: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row kokanee_vpu*:record: remove the row

Nothing failed under either pending row, so both rows came out (the record
row stays for revision B's top, whose figures are not yet recorded), and the
figures went to ``runs/signoff.csv`` (0da17d6): synth_cells 17,679 (16,471
before the mend), cell area 4,092.69 um2, wire length 434,863 um, power
208.391 mW, setup +4.181 ps, hold +2.014 ps, 23,032 timed endpoints.

Sign-off
--------

The top's first sign-off and release runs (from 19:21) failed crossings:

.. code-block:: text

   FAIL  crossings    9 of 12 items passed, 104 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.u_acknowledge_sync.sync_out (ring_clk) to scan_out[7] (vclk).
           fail other/u_ring_node.response_data: u_ring_node.response_data, scan_out: matches no crossing that an earlier entry has not taken

The flop that ends scan chain 7 follows the stitched chain's placement, and
on this layout it is the acknowledge synchronizer's output. The entry of
both revisions' configurations names it now (70b492c), and ``signoff run
--only crossings`` passes (12 of 12). Both runs were stopped and started
again by hand at 20:00 with the Makefile's own commands.

The out-of-memory killer stopped the top's sign-off run at 20:15, with the
top's release run, revision B's top sign-off and release runs, revision B's
hand-off and scan shift and a CI run beside it. The CI run and revision B's
top release run were stopped, a watchdog stops revision B's top sign-off run
should memory fall below 3 GB, and the top's sign-off run started again at
20:24.

.. list-table:: sign-off in clean-g
   :header-rows: 1

   * - level
     - sign-off run
     - release run
   * - vpu_lane
     - PASS, 29 passed
     - PASS, 29 passed
   * - vpu_vmem
     - PASS, 29 passed
     - PASS, 29 passed
   * - vpu_lane_b
     - PASS, 30 passed
     - PASS, 30 passed
   * - vpu_vmem_b
     - PASS, 30 passed (by hand, after the patch's rerun)
     - PASS, 30 passed (by hand)
   * - kokanee_vpu
     - PASS, 30 passed (by hand from 20:24, after the out-of-memory kill)
     - PASS, 30 passed (by hand from 20:03)
   * - kokanee_vpu_b
     - OPEN, 29 passed; record open (by hand from 20:05); PASS, 30 passed
       (by hand at dc2ac3c, 2026-12-25 23:05 to 2026-12-26 00:09)
     - stopped at 20:24 to spare memory; PASS, 30 passed (by hand at
       dc2ac3c, 23:06 to 00:10)

.. code-block:: text

   SIGNOFF PASS kokanee_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN kokanee_vpu_b (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults

The top's clocks check passes every item at every mode and corner, with a
port_skew figure of 44.1 ps against 55.6 ps (clean-f: 98.6 ps). Its mutant
draw catches 28 of 30 and 20 of 20 in control logic; revision B's top 28 of
30 and 19 of 20. Revision B's top fails only record, on the same figures
that moved for revision A, which its pending row lists.

Our own checks: the scan shift passes through every chain at every level of
both revisions on the final netlists (19,764 scan flops through the whole
hierarchy in revision A, 19,812 in revision B, no mismatch), the reset run
passes, and ``make handoff`` wrote revision A's views.

Flat timing (``make flat-timing`` on the top's sign-off folder, after the
runs above) meets setup and hold across the hierarchy in both modes at SS
and FF, and misses our own 30 ps target for the registers at the
partitions' ports, as in clean-f:

.. code-block:: text

   FLAT TARGET setup_func_SS_ps                   4.2          >= 0         PASS
   FLAT TARGET hold_func_SS_ps                    9.6          >= 0         PASS
   FLAT TARGET port_register_offset_SS_ps         36.7         <= 30        FAIL
   FLAT TARGET hold_func_FF_ps                    2.0          >= 0         PASS
   FLAT TARGET port_register_offset_FF_ps         33.3         <= 30        FAIL
   FLAT NOTE func SS: farthest port register u_lane0/lcfg_spare_q[0]$_SDFF_PN0_/CLK at -36.7 ps
   FLAT NOTE func FF: farthest port register u_ring_regs/lstat_spare_q[12]$_DFF_P_/CLK at +33.3 ps

Revision B's top figures were then recorded from the same layout
(``signoff run signoff/kokanee_vpu_b.toml --only
size,placement,routing,power,slack,constrained,exceptions,record --record``,
c3510fc): the figure checks pass again (slack 33 of 33), and record failed
only on its pending row, under which nothing failed, so the row came out.
Revision B's top sign-off and release runs were then started again on the
same build folder at dc2ac3c, side by side with 4 threads each and nothing
else on the machine (``signoff run signoff/kokanee_vpu_b.toml --out
build/signoff/kokanee_vpu_b -j 4``, and the same with ``--out
build/signoff/release/kokanee_vpu_b --release``). Both pass:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 792 s
   PASS  mutants      2 of 2 items passed, 2573 s
   PASS  drc          3 of 3 items passed, 3866 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS kokanee_vpu_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures are revision A's but for power, 208.6 mW against 208.4 mW
(setup +4.181 ps, hold +2.014 ps, port_skew 44.1 ps). The mutant draw
catches 28 of 30 and 19 of 20 in control logic in both runs, the same
three survivors as before.

``make targets`` on the sign-off folders passes at every level of both
revisions: lane skew 25.4 ps at SS and 19.8 ps at FF, vector memory 27.5 ps
at SS and FF, the top's registers at the partitions' ports 19.6 ps at SS and
27.3 ps at FF from the mean of its flops (flat timing, which measures them
across the hierarchy, reads 36.7 and 33.3 ps), SLVT 29.1%, 17.1% and 14.6%,
channels 11.934 um, and the IR total 0.958% on VDD and 0.923% on VSS.
Revision B's flat timing reads the same as revision A's (36.7 ps at SS,
33.1 ps at FF on the port registers; setup and hold met).

The top's ECO stage digest in the build folder does not match the one that
the checkout gives for the same scripts and settings, so a ``make signoff``
on this build would repeat the top's ECO and final stages. The cause was
not found: none of the stage's inputs changed after a9a166a, and the
digest of a9a166a's files does not match either. To see whether the
checkout still makes this layout, the two stages were repeated at dc2ac3c
on a copy of the top's flow folder, from the same routed database, with the
Makefile's recipes (``make do-eco-kokanee_vpu do-final-kokanee_vpu
NUM_CORES=7``, so the top at 14 threads as in the run). Every FLW line of
the ECO session is the same, and so are its results:

.. code-block:: text

   5_4_eco.def 5_5_eco.def 5_6_eco.def 5_7_eco.def 6_final.def   identical (cmp)
   6_final.odb   8d35dd6b...  the database that both tops' sign-off runs read
   6_final.v     identical
   6_final.gds   differs (not compared further; the GDS was not read)
