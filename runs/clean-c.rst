clean-c: make signoff from a clean checkout, with the top's ECO routed once
=============================================================================

The machine had been replaced since clean-b, and its build folder was gone,
so every result below comes from the committed sources. A fresh clone of
commit 3219636 went to ``/work/clean`` with ``build/`` linked to an empty
folder under ``/var/cache``, on 2026-12-23 at 23:25.

- The first make (23:25) named only the partitions' steps and the top up to
  its detailed route. At 23:38 it was stopped in the partitions' global
  route and ``make -k -j5 signoff NUM_CORES=7`` was started in its place in
  the same build, at the same commit; the stages that had ended (synthesis
  to clock tree) were kept by their content stamps.
- clean-b had shown that a whole run does not fit a working session: the
  top's four routed ECO stages took three hours, each with a router pass
  over the whole top. Commit 3427415, with f2a55f4 after it, puts the clock
  ECO's moves into the timing ECO's session, ahead of its repair, so that
  the top is routed once after detailed routing, and makes the two passes
  after it threshold-voltage swaps that keep every wire (functional mode,
  then shift mode, violators only). The moves were tried on a copy of the
  lane's routed database first (below).
- At 00:33 the clone was brought to f2a55f4, which differs from 3219636 in
  the top's ECO scripts and recipe and in the README only. At 00:56, once
  both partitions' views were written and before the top's synthesis began,
  the make was stopped and started again at f2a55f4 in the same build; every
  stage that had ended was kept by its stamp, and the partitions' sign-off
  runs and revision B's patches that had begun were started again. So the
  partitions' flows ran at 3219636 with inputs identical to f2a55f4's, and
  everything from the top's synthesis on at f2a55f4.
- The side branches (sign-off runs, revision B, our own checks) ran at nice
  10. Revision B's two patch sessions take about 16 GB each; at 01:07 the
  kernel's out-of-memory killer stopped a lane patch session of the first
  make, which had outlived that make's stop and which the guard below had
  held since 01:03 beside the second make's own. From 01:03 a guard let only one
  patch session run at a time, stopping the later one until the earlier had
  ended (lane patch 01:03 to 01:34, vector memory patch after it). Thread
  counts were not changed.

The clock moves tried on the lane
---------------------------------

On a copy of the lane's routed database and its extracted parasitics,
``eco_top.tcl`` of 3427415 ran with the threshold lowered to 15 ps (10 ps:
159 registers to move, report only). It moved two issue-entry registers to
another entry's leaf, estimated the two changed nets from their placement
after the moves, and the repair started without the estimator's
inconsistent-state error (EST-0104); its router pass was stopped at 60% of
its first iteration (131 markers), to give the whole run the memory. A copy
of the script that ends after the moves then tried the report of the moved
registers' arrivals that f2a55f4 adds: its first version read no arrival,
since timing had not been brought up to date after the moves, and with that
mended it printed:

.. code-block:: text

   Clock ECO: u_issue/entry_vs1\[12\]$_DFF_P_/CLK, 15.7 ps after the mean at the slow corner, moved to clknet_3_4__leaf_u_issue\/g_entry\[5\].entry_clk.
   Clock ECO: u_issue/entry_vs1\[12\]$_DFF_P_/CLK now arrives at WC 309.6 ps, BC 177.5 ps, as estimated from its placement.

Revision A partitions
---------------------

Both partitions came out of the flow with the figures of clean-a and
clean-b, item for item.

.. code-block:: text

   lane  ECO before: WC setup 19.3 ps, hold 13.4 ps; BC setup 173.0 ps, hold 6.7 ps; 11 slew
         ECO: 1 cells added, 0 resized or moved, 2 nets to route again; 0 router markers
   vmem  ECO before: WC setup -21.6 ps, hold -6.3 ps; BC hold -1.2 ps
         ECO: 16 swapped to another threshold voltage; repaired: WC setup 7.4 ps, hold 4.7 ps; BC hold 1.0 ps

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=38.264 ... setup_slack_ns=0.019263 hold_slack_ns=0.006445
   SIGNOFF PASS vpu_vmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=44.169 ... setup_slack_ns=0.0074 hold_slack_ns=0.001004
   release: SIGNOFF PASS vpu_lane (29 passed), SIGNOFF PASS vpu_vmem (29 passed)

Revision B partitions
---------------------

.. code-block:: text

   lane  ECO 1: 124 cells added, 0 removed, 207 nets with changed pins; 0 cells of revision A moved; 0 router markers
   vmem  ECO 2: 35 cells added, 1 removed, 73 nets with changed pins; 0 cells of revision A moved; 0 router markers

   SIGNOFF PASS vpu_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: cells_added=124 cells_moved=0 ... power_mw=38.315 setup_slack_ns=0.019094 hold_slack_ns=0.006493
   SIGNOFF PASS vpu_vmem_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: cells_added=35 cells_moved=0 ... power_mw=44.17 setup_slack_ns=0.007346 hold_slack_ns=0.001008
   release: SIGNOFF PASS vpu_lane_b (30 passed), SIGNOFF PASS vpu_vmem_b (30 passed)

Every partition of both revisions thus passes its sign-off and release runs
with the figures of clean-a and clean-b. Both partitions' revision B
abstracts are the same files as revision A's.

The top's detailed route, killed
--------------------------------

At 01:57 the kernel's out-of-memory killer stopped the top's detailed route
(13.4 GB, 14 minutes in, at 80% of its first pass), just after the four
sign-off and release runs of revision B's partitions had started beside it
(their flows had ended at 01:48 and 01:56). Make went on with everything that did not
need it and ended at 02:19 with every partition's sign-off and release runs
passed. At 02:20 make was started again in the same build, at the same
commit, for the top and what hangs on it:

.. code-block:: text

   make -k -j4 signoff NUM_CORES=14 SIGNOFF_RELEASE=0 -o revb-source -o revb-designs \
     -o revb-vpu_lane -o revb-vpu_vmem -o signoff-level-vpu_lane ... -o release-level-vpu_vmem_b

The ``-o`` options keep the partitions' finished steps, whose status files
stay in the status folder. With the partitions done, the top had the
machine to itself, and its remaining steps ran at 14 threads rather than
7, so that the run could still end within the working session; the top's
layout from here on is that of 14 threads. The release runs of the top were
left out of that make, to be started beside the sign-off runs once the
memory the top's sign-off runs take had been seen.

The top
-------

The top's detailed route, started again at 02:20 on 14 threads, ended by
02:45. Its timing at the start of the ECO stage equals clean-b's
(``eco_before``), and its timing ECO session, with the clock ECO ahead of
the repair, chose the seven registers that clean-b's separate clock ECO
moved, and then repaired the hold that those moves left, before one router
pass:

.. code-block:: text

   ECO before: WC setup 52.2 ps, hold -0.7 ps; BC setup 217.4 ps, hold -6.7 ps; 0 slew
   Clock ECO: 7 registers moved, 1 buffers removed, 5 nets to route again.
   Clock ECO: u_mesh_stage2/out_data\[248\]$_DFF_P_/CLK now arrives at WC 426.3 ps, BC 290.2 ps, as estimated from its placement.
   ECO clock_moves: WC setup 52.2 ps, hold -22.6 ps; BC setup 217.4 ps, hold -7.9 ps
   ECO repaired: WC setup 52.2 ps, hold 6.2 ps; BC setup 217.4 ps, hold 6.1 ps
   ECO: 106 cells added, 0 resized or moved, 215 nets to route again.

The hold that the moves leave (-22.6 ps at SS, -7.9 ps at FF) is the one
that clean-b's fourth ECO stage repaired after its own router pass (-20.8
and -7.9 ps there); here the same repair runs before the one pass, and
adds 106 cells where clean-b's two repairs added 102 and 12.

The router pass then ran into a pin that had lost its access point
(DRT-1231) in its third iteration, and the session started a second pass
with that net's wires taken away too. The second pass held the clock
roots' existing wires to the tree's non-default spacing against the rails,
as a new router session does (eco-stage-a), and ended at 350 markers after
20 iterations, 336 of them metal spacing between a gated clock's root net
and VDD or VSS on M1 and M2 (``clknet_0_g_thread[0].u_result_queue/out_clk``
and the like), 9 shorts, 3 end-of-line keep-outs, 1 end-of-line spacing and
1 cut short. The two hold passes by threshold-voltage swaps followed:

.. code-block:: text

   ECO: 350 router markers after the ECO.
   after the route (eco_after): func SS setup 51.9 ps, hold 5.0 ps; func FF hold 4.4 ps; shift FF hold -21.7 ps (1 endpoint)
   5_5 functional mode: 0 cells swapped to slower variants for hold
   5_6 shift mode: before BC hold -20.0 ps; 6 cells swapped to slower variants; repaired BC hold 4.4 ps
   eco_shift: func SS setup 51.9 ps, hold 5.0 ps; func FF setup 219.3 ps, hold 4.4 ps; shift FF hold 4.4 ps; 0 slew, 0 capacitance

The shift-mode miss and its six swaps are clean-b's (-19.9 ps there, six
swaps). Since "zero markers is the bar" and a fresh router session reads
those spacing markers again, the make was stopped at 03:38, once the ECO
stage had ended, and commit 5da10bc makes the top's final stage route the
nets that the ECO's router report names again, after every net has lost
the tree's non-default rules, as revision B's vector memory patch does
(``flow/scripts/eco_reroute.tcl``). The clone was brought to 5da10bc, which
differs from f2a55f4 in that script and the final stage's recipe only, and
make started again at 03:38 with the same options; the ECO stage was kept
by its stamp, and the final stage ran from the reroute on.

.. code-block:: text

   Reroute: 98 nets lose their non-default rule, 158 nets named in the router report lose their wires.
   Number of violations = 306, 7, 2, 0
   Reroute: 0 router markers.
   eco_reroute: func SS setup 53.1 ps, hold 7.8 ps; func FF setup 218.0 ps, hold 3.6 ps; shift FF hold 3.6 ps; 0 slew, 0 capacitance

The reroute took 20 minutes on 14 threads (03:39 to 03:59), its timing
sessions seven more, and the final stage took its result.

The top's sign-off runs
-----------------------

Both revisions' sign-off runs of the top started at 04:09, beside each
other, and ended at 05:15:

.. code-block:: text

   SIGNOFF PASS kokanee_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_elem_ops_per_cycle=6.359 synth_cells=16471 die_area_um2=1.1676e+05 cell_area_um2=3818.3
            wire_length_um=4.1769e+05 power_mw=207.4 setup_slack_ns=0.053109 hold_slack_ns=0.003588
   SIGNOFF PASS kokanee_vpu_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=207.6 setup_slack_ns=0.053109 hold_slack_ns=0.003588

Among the 30: slack 33 of 33, routing, clocks 16 of 16, LVS, DRC (69
minutes), mutants, IR, levels and record. Setup is 0.9 ps better than on
clean-a's repaired top (+52.6 ps), hold 2.3 ps worse (+5.9 ps there); both
lie within the record check's 2% of the period of runs/signoff.csv.

The release runs of the top
---------------------------

The top's release runs were left out of the make above and started at
04:13 in a second make in the same build, beside the sign-off runs
(``make -k -j2 release-level-kokanee_vpu release-level-kokanee_vpu_b`` with
``-o`` on the steps they hang on, at nice 15). Four runs of the top at once
had not been seen to fit the 48 GB, so a guard outside the project stopped
the release runs' processes (SIGSTOP) while less than the set memory was
free and let them go on when it came back: they were held from 04:20 to
04:30, and the kernel was told to take them first if memory ran out. Both
ended at 05:48:

.. code-block:: text

   SIGNOFF PASS kokanee_vpu: 30 passed; not applicable: frozen, antenna, rebuilt, faults     (--release)
   SIGNOFF PASS kokanee_vpu_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

Our own checks
--------------

.. code-block:: text

   scan-shift (revision A): chains 0 to 7, 2,446 to 2,452 flops each, 0 mismatches;
             SCAN 19604 flops in the chains, 19604 scan flops in the netlists; SCAN PASS  (revision B: PASS)
   reset-sim: exit 0
   handoff (A and B): exit 0
   flat-timing, revision A:
     func SS  setup +7.4 ps, hold +7.8 ps    port_register_offset_SS_ps 82.5  FAIL (scan_lockup/CLK)
     func FF  setup +218.2 ps, hold +1.0 ps  port_register_offset_FF_ps 82.2  FAIL
     shift SS setup +4326.2 ps, hold +7.8 ps PASS;  shift FF setup +4547.1 ps, hold +1.0 ps PASS
   flat-timing, revision B: the same setup and hold (func SS +7.3 / +7.8 ps), port registers 82.2 (SS), 82.0 ps (FF) FAIL
   targets, revision A:
     vpu_lane    clock_skew_SS_ps 31.9 FAIL, FF 23.3; port registers 15.5 / 9.7; utilization 46.4; SLVT 29.1
     vpu_vmem    clock_skew_SS_ps 46.1 FAIL, FF 34.3 FAIL; port registers 18.3 / 15.3; utilization 45.1; SLVT 17.0
     kokanee_vpu port_register_offset_SS_ps 91.0 FAIL, FF 83.1 FAIL (scan_lockup/CLK); channels 11.934; SLVT 16.3
     ir_total_VDD_pct 0.958, ir_total_VSS_pct 0.923 PASS
   targets, revision B: lane skew 32.4 ps at SS FAIL, the rest as revision A's (IR total 0.959 and 0.924)

Flat timing now reads the final top: setup and hold hold across the
hierarchy in both modes at SS and FF. What fails in flat timing and in the
targets is what signoff/pending lists: the partitions' skew and the
registers at the partitions' ports, whose farthest is the scan lockup
latch (without it the flow's final report reads -36.6 to +27.5 ps at SS).

The whole make ended at 05:49 with every sign-off and release run at exit
0 and our own flat-timing and targets steps at exit 2 (the misses above).

What this run has shown, and what it has not
--------------------------------------------

- From an empty build folder, every level of both revisions gives SIGNOFF
  PASS in its sign-off run and in its release run: ``vpu_lane``,
  ``vpu_vmem`` (29 passed each), ``vpu_lane_b``, ``vpu_vmem_b``,
  ``kokanee_vpu`` and ``kokanee_vpu_b`` (30 passed each).
- The top's ECO routed once takes the top from its detailed route to its
  final database in about 1.4 hours on 14 threads (02:45 to 04:08,
  reroute included), where clean-b's four routed stages took three hours
  on 7; setup +53.1 ps and hold +3.6 ps at sign-off, against +52.6 and
  +5.9 ps on clean-a's repaired top.
- The run was not one uninterrupted ``make signoff`` at one commit: make
  was started five times in the same build, at three commits (3219636 for
  the partitions, f2a55f4 for the top up to its ECO stage, 5da10bc for its
  final stage and after), whose differences are the top's ECO and final
  stage scripts and recipes; the top's steps from its detailed route on ran
  at 14 threads, not the 7 that ``make signoff NUM_CORES=7`` gives; and the
  top's release runs came from a second make, held for ten minutes by a
  memory guard outside the project. So release 1.0 is not marked on it.
- Time, measured here: partitions to their views 1.5 hours, the top from
  synthesis to detailed route 1 hour, its ECO and final stages 1.4 hours,
  the top's sign-off runs 1.1 hours beside each other, our checks 0.6
  hours. Without the restarts the whole run fits a working session, if the
  memory of its parallel steps is kept under 48 GB: the out-of-memory
  killer struck twice, first on a lane patch session (16 GB) left over from
  the first make beside the second make's own, then on the top's detailed
  route when revision B's four partition sign-off and release runs started
  beside it.
