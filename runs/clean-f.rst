clean-f: the two RTL mends laid out from an empty build
=======================================================

clean-f is the first layout of the RTL with the load-ordering mend in the
broadcast (3902f92) and the ring read-data mend in the register block
(a63bd3c). The build folder started empty on a new machine. Both partitions
ran from ``/work/main`` with ``make -k -j2 final-vpu_lane views-vpu_lane
final-vpu_vmem views-vpu_vmem NUM_CORES=7`` at 5b0d52f (06:30 to 08:03 on
2026-12-25), since their synthesis reads only the files that their design
files list (5b0d52f) and neither mend touches them. A fresh clone of 66396c5
in ``/work/clean``, with ``build/`` linked to the same folder and the lock
copied in, then ran the whole sign-off from 08:06:

.. code-block:: text

   make -k -j5 signoff NUM_CORES=7

Every partition stage found its digest unchanged and was not run again. The
commits between 5b0d52f and 66396c5 change the top's RTL, the bench, the
documents, the top's ECO settings (5c14382) and the sign-off record of the
bench figures (66396c5, ``signoff run --only bench --record`` at every
level). The seven load-range cases of ad28aab came after the clone and are
not in this run's sign-off benches.

Timeline
--------

.. code-block:: text

   06:30  both partitions' flows side by side
   07:18  lane detailed route ended; vector memory's at 07:49
   07:40  lane ECO stage (5 levelling swaps); views 07:49
   07:55  vector memory ECO stage (15 levelling swaps); views 08:03
   08:06  make signoff in /work/clean: the top's synthesis, partition sign-off and release runs
   08:23  the top's tree (its hold repair to 08:42); global route to 08:51
   08:29  SIGNOFF PASS vpu_lane and vpu_vmem, sign-off and release runs
   09:21  the top's detailed route ended (28 minutes at 14 threads, 0 markers)
   09:24  revision B's vector memory patch took the heavy lock; the top's ECO session from 09:34
   09:53  the ECO session's router pass: DRT-1231 in five attempts (10:01, 10:12, 10:22, 10:43, 11:26)
   11:51  the sixth attempt routed, with 2,218 markers left for the final stage's reroute
   11:56  the functional hold pass (2 swaps); the shift-mode pass after it
   12:10  the final stage's reroute (403 nets named by the router report), 0 markers at 12:36
   12:35  the top's sign-off and release runs; revision B's partitions and top beside them
   12:47  the out-of-memory killer stopped the top's sign-off run (6.4 GB free at 12:47, nine sign-off
          runs and the hand-off at once); its release run went on

The partitions
--------------

Their layouts are clean-e's: the same levelling swaps and the same timing to
the last digit (lane SS setup +19.3 ps, FF hold +6.4 ps; vector memory SS
setup +7.4 ps, FF hold +2.3 ps). Both passed their sign-off and release runs
with the new top RTL in their benches:

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_vmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: the partitions' sign-off figures, clean-f
   :header-rows: 1

   * - figure
     - lane
     - vector memory
   * - setup SS / hold FF, ps
     - +19.3 / +6.4
     - +7.4 / +2.3
   * - clock skew (sign-off), ps
     - 25.4
     - 27.5
   * - workload, element operations per cycle
     - 6.184
     - 6.184
   * - mutants, all / control
     - 26 of 30 / 16 of 20
     - 28 of 30 / 17 of 20
   * - power, mW
     - 38.34
     - 44.20

The top
-------

The mended RTL put 4,305 cells in the broadcast after synthesis. At
placement the worst setup path is the one of clean-e, the reset register into
``l2_req_valid`` (+3.0 ps at SS), not the new load range logic. After the
detailed route the top read, in the ECO stage's own timing:

.. code-block:: text

   func SS setup_wns_ps -2.9 setup_tns_ps -4.5 setup_endpoints 2 hold_wns_ps -10.0 ... slew_pins 36
   func FF setup_wns_ps 213.9 ... hold_wns_ps -5.9 hold_tns_ps -18.2 hold_endpoints 10 slew_pins 31

The ECO session levelled the registers at the partitions' ports (6 swaps),
moved the scan lockup latch beside a leaf 185 um from its D driver (from
+172.2 ps to about +34 ps at SS by its placement estimate) and three mesh
stage 2 output registers from +119.6 ps to the net ahead of their repair
buffers, and repaired to +13.3 ps of setup and +6.0 ps of hold at SS and FF
with 234 cells:

.. code-block:: text

   [INFO FLW-0998] Clock ECO: latch scan_lockup, +172.2 ps from the mean, to leaf clknet_leaf_37_vclk_regs, 185 um from its D driver, the leaf within 22.1 ps of the mean.
   [INFO FLW-0985] Clock ECO: 84 registers up to 68.9 ps after the mean at the slow corner have no leaf in time within reach and no repair buffer ahead; left as they are.
   [INFO FLW-0960] ECO repaired: WC setup 13.3 ps, hold 6.0 ps
   [INFO FLW-0960] ECO repaired: BC setup 198.8 ps, hold 6.0 ps
   [INFO FLW-0962] ECO: 234 cells added, 2 resized or moved, 471 nets to route again.

The 84 registers are 58 mesh stage 2 output registers and 26 of thread 3's
core port, decoder and result queue registers, all on paths to the top's
ports. They hang behind one long branch in the east strip, whose leaves
(clknet_leaf_24 to 26) sit behind three repair buffers of the tree step
below ``clkbuf_3_7_0``; the nearest leaf in time is 122 um away. In a side
session on a copy of the routed top (5_3), a levelling of the 1,528
registers on the top's port paths by threshold-voltage swaps of their tree
cells, kept only where setup and hold stay above 6 ps, brought the cluster
from +65.2 ps at SS and +62.9 ps at FF to +59.9 ps at FF and no nearer (nine
swaps; ``scripts/port_levelling.tcl``, run on the copy with the flow's run
target, ``RUN_SCRIPT`` set to it and ``ECO_SOURCE_DB`` to the copy of
``5_3_fillcell.odb``). Swaps cannot reach sign-off's 55.6 ps there, so that
script is not in the flow.

The cluster comes from the tree step, not from routing. On the tree step's
database (4_cts) with its own clock wire estimate (M5), ``u_mesh_stage2/
out_data[252]`` arrives +79.8 ps after the mean at SS and +70.2 ps at FF, and
thread 3's result queue +62.2 and +63.1 ps; routing brought them to about
+65 ps. The trims of the tree step only delay early leaves. Sizing the
branch does not help: on the same database, each of the five cells from the
leaf up to ``clkbuf_3_7_0`` as BUFx24, BUFx16f or BUFx12f in SLVT moved the
register by -13 to +4 ps, and all five as BUFx24 in SLVT left it at +78.8 ps
at SS (a side session, placement estimates). The fix is in the branch's
shape: the mesh stage 2 registers and thread 3's port registers held back
from the tree builder and driven by a branch of their own from the root,
its length chosen against the registers' mean at every corner, as the
partitions' clock pins already are in the tree step. The branch itself has to change: a leaf driven from
ahead of the repair chain, or the tree step building the strip's branch near
its registers.

The ECO's router pass stopped five times on pins of nets that the ECO had not
touched, each without an access point (DRT-1231: SE, SI and D pins of scan
flops in the broadcast, the core ports, the DMA control and thread 3's result
queue), and each attempt routed again from the start; the sixth routed
through its 20 iterations and left 2,218 markers for the final stage's
reroute. The second named two pins, and the script then took
only the first, which cost one attempt; cdc2adc, after the run began, takes
every pin that a pass names.

After the ECO session and its hold passes, the flow's own timing (one session
a mode and corner on the extracted database):

.. code-block:: text

   func SS setup_wns_ps 9.2 setup_tns_ps 0.0 setup_endpoints 0 hold_wns_ps 5.4 hold_tns_ps 0.0 hold_endpoints 0 slew_pins 0
   func FF setup_wns_ps 204.6 setup_tns_ps 0.0 setup_endpoints 0 hold_wns_ps 5.2 hold_tns_ps 0.0 hold_endpoints 0 slew_pins 0
   [INFO FLW-0962] ECO: 0 cells added, 2 swapped to another threshold voltage, 0 nets to route again.   (functional hold pass, 6 ps)

The final stage's reroute took the 2,218 markers to 0, and the flow's timing
of the rerouted top:

.. code-block:: text

   func SS setup_wns_ps 8.7 setup_tns_ps 0.0 setup_endpoints 0 hold_wns_ps 5.3 hold_tns_ps 0.0 hold_endpoints 0 slew_pins 0
   func FF setup_wns_ps 203.7 setup_tns_ps 0.0 setup_endpoints 0 hold_wns_ps 2.8 hold_tns_ps 0.0 hold_endpoints 0 slew_pins 0
   shift FF ... hold_wns_ps 2.8

FF hold fell from +5.2 to +2.8 ps in the reroute, which has no hold pass of its
own after it; in clean-e sign-off read FF hold about 5 ps below the flow.

Sign-off and our own checks
---------------------------

Verdicts as the make recorded them (``build/signoff/status``), at 13:08:

.. code-block:: text

   vpu_lane, vpu_vmem           SIGNOFF PASS, sign-off and release runs
   vpu_vmem_b                   SIGNOFF PASS vpu_vmem_b: 30 passed (sign-off and release runs)
   vpu_lane_b                   SIGNOFF FAIL vpu_lane_b: 29 passed; failed: mutants (25 of 30 caught, at least 26)
   kokanee_vpu                  sign-off run killed (exit 137, out of memory); release run still running
   kokanee_vpu_b                sign-off and release runs still running
   scan, scan_b                 exit 2: the vector memory's final netlist holds clock gates in LVT and SLVT,
                                which the levelling swapped in, and the scan bench had a model of the RVT gate only
   reset                        exit 2: Icarus did not elaborate the new load range logic of the broadcast
                                (a part-select of a loop-indexed array element); the netlist half passed
   handoff                      exit 0

The two own-check failures are mended after the run (d5f1168): the scan bench
gets renamed copies of the gate's model, and ``scan-shift-vpu_vmem`` then
passes on clean-f's final netlists, ``make scan-shift SCAN_STAGE=6_final`` run
by hand with the mended ``scan.mk`` in a separate checkout on the run's build:
every chain of every level of both revisions, no mismatch (revision A 3,006,
3,845 and 19,764 scan flops, revision B 3,018, 3,845 and 19,812); the
broadcast's range registers sit in a generate loop, which Icarus elaborates,
``make reset-sim-rtl`` passes, and the ten bench runs give the same cycle
counts as before. That RTL is not in clean-f's layout.

Revision B's lane missed the mutant bar by one. Its survivors include the
starvation logic (``vpu_lane_issue.sv:663``, lost cycles) and the issue
grants (``vpu_lane_issue.sv:512``, ``:501``); clean-c's draw caught enough of
them before the ordering mend changed the traffic. The sign-off ran the
benches of 66396c5, without the lane-bank cases of b141f9b. It is a listed
miss in ``signoff/pending`` until a better test catches them.

No memory guard ran beside the sign-off runs until 13:09, when one that holds
the youngest sign-off run below 5 GB free was started (outside the project).

The top's release run (``signoff run --release``, started 12:35) had passed,
by 13:30, lock, placement, size, structure, grid, design, equivalence,
crossings, electrical, parasitics, corners, slack (setup and hold at every
mode and corner), macros, power, routing, coverage, bench, LVS, IR,
exceptions, constrained, sdc, rtl and gate-level simulation, and failed
clocks on the port registers:

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 1268 s
         fail port_skew/func/SS/vclk: 0.098632 ns (at most 0.05555), u_mesh_stage2/out_data[253]$_DFF_P_/CLK at 0.5287, mean 0.4301; 65 of 1525 port registers over
         fail port_skew/func/TT/vclk: 0.091081 ns (at most 0.05555), ... 65 of 1525 port registers over
         fail port_skew/func/FF/vclk: 0.088527 ns (at most 0.05555), ... 68 of 1525 port registers over

The hold swaps' margin of 6 ps closed the FF hold miss of clean-e: sign-off's
slack check passes at every corner. The farthest register is one of the three
that the clock ECO joined to the net ahead of their repair buffers, at +98.6
ps against about +119.6 ps before; the rest of the east cluster sits at about
+65 ps. The row ``kokanee_vpu*:clocks:port_skew/*`` in ``signoff/pending``
lists the miss.

The make's flat timing and ``make targets`` failed at once, since the top's
sign-off folder had been cut short. Flat timing was run by hand on the top's
release folder instead (``make flat-timing`` with ``CHECK_VIEWS`` pointing at
the partitions' sign-off folders and the top's release folder, in a separate
checkout on the run's build). Its functional session at SS:

.. code-block:: text

   FLAT TARGET setup_func_SS_ps                   7.4          >= 0         PASS
   FLAT TARGET hold_func_SS_ps                    5.3          >= 0         PASS
   FLAT NOTE func SS: farthest port register u_lane0/lcfg_spare_q[0]$_SDFF_PN0_/CLK at -31.7 ps
   FLAT TARGET port_register_offset_SS_ps         31.7         <= 30        FAIL

The scan lockup latch is no longer the farthest register at the partitions'
ports (clean-c: 82.5 ps with the latch at SS); the farthest is a lane
register 1.7 ps beyond our 30 ps target. The FF and shift-mode sessions had
ended later: functional FF setup +197.3 ps, hold +2.5 ps, port registers
34.4 ps (FAIL against 30 ps); shift SS hold +5.3 ps. The shift FF session and
revision B's top had not ended when this record was written.

The top's release run ended at 13:58:

.. code-block:: text

   SIGNOFF FAIL kokanee_vpu (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults
   FAIL  record       12 of 17 items passed
         fail cell_area_um2: 4074.5, recorded as 3818.9 (within 76.4)
         fail setup_slack_ns: 0.0087, recorded as 0.052646 (within 0.0222)
         fail synth_cells: 17728, recorded as 16471 (within 329)
         fail timed_endpoints: 23032, recorded as 22232 (within 445)
   PASS  drc          3 of 3 items passed, 4830 s

The record's misses follow from the mend: the broadcast's load range logic
adds cells, registers and timed endpoints, and the top's setup slack is the
reset path's +8.7 ps of clean-e's kind. They are to be recorded with
``signoff run --record`` once the top passes its other checks; this run did
not record them, since its clocks check fails.


Revision B's top (revision A's top database with revision B's partitions)
was still in its sign-off and release runs at 14:07, when the session ended
the run; both had failed clocks on the same port registers by then.
