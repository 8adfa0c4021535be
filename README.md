# KOKANEE-VPU

KOKANEE-VPU is the vector unit that the four cores of a server cluster share. Each core sends it RISC-V
vector instructions (SEW 32, LMUL 1, FP32 and INT32, unit-stride, strided and indexed access) with a 64-bit
scalar operand and gets 64-bit results back. Four lanes hold the register file (VLEN 2048) and the
arithmetic, a 16 KB vector memory with four DMA channels serves the vector loads and stores and reaches the
cluster L2, and the top decodes, broadcasts to the lanes, runs a configuration ring node and carries the
cluster mesh link across the outline. It is built for ASAP7 at 900 MHz in three levels: the top
`kokanee_vpu`, the lane `vpu_lane` (placed four times) and the vector memory `vpu_vmem` (placed once).

<img src="runs/kokanee_vpu_6_final.png" width="400" alt="the routed top: four lanes and the vector memory in one row, the top's own cells in the strips and channels, pins on all four edges">

The RTL was frozen and signed off at every level of both revisions in clean-c (2026-12-23 to 12-24,
`runs/clean-c.rst`; the top: setup +53.1 ps, hold +3.6 ps, 207.4 mW). Two faults found after the freeze
changed the top's RTL in both revisions, which share the top:

- Two loads of one thread to one word could read it out of order when their elements travelled in
  different lanes and another thread's store landed between them. The broadcast now lets a load go beside
  older loads of its thread only when it is unit-stride and its words lie outside theirs (3902f92). The
  workload gives 6.184 element operations per cycle (6.359 before), revision B 6.183 (`make bench` at
  3902f92; sign-off's bench check agrees at every level).
- A vclk reset cleared the ring read data while the ring node could still be sampling it. The register
  block now clears it in reset only while its acknowledge is low (a63bd3c).

Both were first laid out in clean-f (`runs/clean-f.rst`, from an empty build folder at 66396c5). Its
partitions passed their sign-off and release runs, and its top failed the clocks check on the registers
of its own port paths, 98.6 ps from the mean at SS against 55.6 ps, behind one branch of the east strip
that the tree step had left late.

clean-g (`runs/clean-g.rst`, `make -k -j8 signoff NUM_CORES=7` in a clone, from 15:53 on 2026-12-25 at
a3e8f28 and from 17:14 at a9a166a, which changes only the ECO stage's inputs; the partitions' stages
unchanged) lays out the top again with two new steps. In the tree
step, a leaf or a clock gate whose registers arrive more than 35 ps after the mean at any corner is driven
by a chain of its own from the root (`flow/scripts/top_late_leaves.tcl`); this took the registers on the
top's port paths from up to +137.5 ps to -23.9 to +32.7 ps at SS on the tree step's database. In the ECO
session, threshold-voltage swaps level those registers to within 45 ps of the mean
(`flow/scripts/eco_port_level.tcl`), since routing moved some branches by 30 ps. The routed top reads SS
setup +4.2 ps and FF hold +2.0 ps in the flow. Its figures are recorded from this layout (0da17d6).

The top passes its sign-off run and its release run: SIGNOFF PASS, 30 passed, in both, with the
registers on its port paths within 44.1 ps of the mean (sign-off's port_skew figure, against 55.6 ps).
The partitions pass their sign-off and release runs again, and so do revision B's lane (its mutant check
now passes with the cases of 4cad0b6) and vector memory. Revision B's top first read SIGNOFF OPEN, 29
passed, with record open on the figures that the mend moved, which had been recorded for revision A only.
Its figures were recorded from the same layout (c3510fc), and its whole sign-off and release runs, started
again at dc2ac3c on the same build folder, pass: SIGNOFF PASS, 30 passed, in both, port_skew 44.1 ps.
So every level of both revisions passes its sign-off and its release run on clean-g's layouts. The
top's ECO and final stages, repeated at dc2ac3c from its routed database, wrote the same final
database file, byte for byte (`runs/clean-g.rst`). The scan shift passes at every level of both
revisions, the reset run passes, the hand-off views of both revisions are written, and `make targets` passes at every level of both revisions; flat timing meets setup and
hold and misses our 30 ps on the partitions' port registers (36.7 ps at SS).

The out-of-memory killer stopped revision B's vector memory patch once (it was run again by hand with
the Makefile's own targets) and the top's sign-off run once, at 20:15, beside three other sign-off runs of
the two revisions' tops, revision B's hand-off and scan shift and a CI run; that run was started again at 20:24. The top's first sign-off and release runs failed
crossings, because on this layout another ring_clk flop ends scan chain 7, and were stopped; the
configuration's entry names that flop now (70b492c). The top's and revision B's sign-off runs after the
whole make were started by hand with the Makefile's own commands (`runs/clean-g.rst`).

The tables below give clean-c's figures unless clean-f or clean-g is named. Release 1.0 is not marked.
The open items are in `signoff/pending` and under Closed and open.
`.ci/run` ran from a clean clone of 3cdbaeb with an empty HOME to its last step in 886 s, beside the top's flat timing, with no failing step in its log (its exit status was not kept); it passed at d662306 in 892 s, alone on the machine.

## Targets and measured results

Paths through the SRAMs and the SRAMs' power rest on their typical-only views, so those figures are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, four-thread workload | at least 6.0 element operations per cycle | 6.184 (revision B 6.183) | `signoff run` bench check at every level, clean-f |
| setup at SS, each level | met at sign-off | lane +19.3 ps, vector memory +7.4 ps, top +4.2 ps (clean-g) | sign-off slack checks |
| hold at SS and FF, each level | met at sign-off | lane +6.4 ps, vector memory +2.3 ps, top +2.0 ps at FF (clean-g) | sign-off slack checks |
| flat timing across the hierarchy | met | setup and hold met in both modes at SS and FF (functional SS setup +4.2 ps, hold +9.6 ps; FF hold +2.0 ps; shift FF hold +2.0 ps); the partition port registers up to 36.7 ps (SS) and 33.3 ps (FF) from the mean miss our 30 ps | `make flat-timing` on clean-g's top sign-off folder |
| lane select-and-grant loop | 50 ps kept for the first later change | +117.2 ps at the bank address pins (flow's final report) | lane-signoff-f, rebuilt unchanged in clean-c |
| skew inside a partition | at most 30 ps | lane 25.4 ps, vector memory 27.5 ps at SS (19.8 and 27.5 ps at FF), with the clock levelling of 53fefc3; revision B's partitions pass too (clean-c, before the levelling: lane 31.9 ps, vector memory 46.1 ps) | `make targets` on clean-g's sign-off folders |
| registers at partition ports | within 30 ps of the mean | lane 10.6 ps, vector memory 15.6 ps (SS); the top's registers at the partitions' ports 19.6 ps (SS) and 27.3 ps (FF) from the mean of its flops, and 36.7 ps (SS) across the hierarchy, which misses | `make targets` and `make flat-timing` on clean-g's sign-off folders |
| top's port registers (sign-off clocks check) | within 5% of the period, 55.6 ps | 44.1 ps | sign-off on clean-g |
| lane utilization | 46% | 46.4% routed | clean-c |
| vector memory utilization | 44% | 45.1% routed | clean-c |
| channels between partitions | at most 12 um | 11.880 to 11.934 um | `make targets` |
| SLVT share per level | at most 32% | lane 29.1%, vector memory 17.0%, top 16.3% | `make targets` on clean-c |
| top outline | about 2:1 | die 489.726 x 238.410 um, 2.05:1 | top-route-g |
| static IR drop | 2.5% per rail in all; lane and vector memory 1.5% each, top 1.0% | lane 0.311%, vector memory 0.514%, top 0.445% with the partitions loaded (worst rail each); the sum along a path 0.958% on VDD and 0.923% on VSS | clean-c (sign-off, `make targets`) |
| power on the workload | reported | lane 38.3 mW, vector memory 44.2 mW (clean-g, as clean-c), top 208.4 mW with the partitions (clean-g) | sign-off power checks |
| lane cells, routed | 23,000 planned | 37,548 at 8 issue entries | clean-c |
| vector memory cells, routed | 19,000 planned | 27,733, of them about 4,700 hold buffers | clean-c |
| mutants | 26 of 30, 14 of 20 in control | every level passes its mutant check; the draws of the earlier runs: top 28 of 30 and 20 of 20, lane 26 of 30 and 17 of 20, vector memory 28 of 30 and 17 of 20 | sign-off mutant checks, vmem-mutants-b, top-mutants-a |
| line and branch coverage | 90% | every level passes | sign-off coverage checks, and in CI |
| ECO 1 in the lane, revision B | at most 200 cells added and 400 moved; the workload at 6.0 or more | 124 added, 0 moved; 6.183 (clean-f bench); SIGNOFF PASS, release too | clean-c |
| ECO 2 in the vector memory, revision B | the same | 35 cells added, 0 moved; 6.183 (clean-f bench); SIGNOFF PASS, release too | clean-c |
| router markers, DRC, LVS | none beyond a stock block's | 0 markers at every level; DRC and LVS pass at every level | clean-c |

The lane and the top's own logic are larger than planned at every issue-table depth. `ISSUE_ENTRIES` is 8,
the value in range that comes nearest the planned lane, and the specification's section Size gives the
corrected plan.

## Sign-off

`signoff run` in full at each level, in clean-g (the commit of each run in `runs/clean-g.rst`; the
partitions' layouts are clean-e's), and in clean-c before the two mends:

| level | clean-g sign-off run | clean-g release run | clean-c, both runs |
|---|---|---|---|
| `vpu_lane` | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed |
| `vpu_vmem` | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed |
| `kokanee_vpu` | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed |
| `vpu_lane_b` | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed |
| `vpu_vmem_b` | PASS, 30 passed | PASS, 30 passed | PASS, 30 passed |
| `kokanee_vpu_b` | PASS, 30 passed (at dc2ac3c, after its figures were recorded) | PASS, 30 passed (at dc2ac3c) | PASS, 30 passed |

The partitions pass equivalence, rtl, crossings, clocks, power, IR, DRC, LVS, bench and gate-level simulation
on their final netlists, coverage and mutants, and the revision B partitions their frozen pins, outline and
clock tree and the goals on cells added and moved. Revision B's top takes revision A's top database
unchanged, so its configuration has no [frozen] table: sign-off's frozen check refuses a start that is byte
for byte the final layout, and `make revb-kokanee_vpu` checks instead that each partition's revision B
abstract is the same file as revision A's. Our own checks on clean-c: the scan shift simulation passes
through every chain of every level of both revisions on the final netlists (3,006, 3,845 and, through the
whole hierarchy, 19,604 scan flops in revision A, no mismatch); the four-state reset run passes on RTL and
on the synthesized netlists; flat timing meets setup and hold across the hierarchy in both modes at SS and
FF; `make targets` passes utilization, channels, SLVT, the IR total and the partitions' port offsets, and
fails both partitions' skew and the top's partition port registers, which flat timing fails too.

## Closed and open

Closed:
- RTL of every unit at full size, the reference model, the top-level testbench (ten runs) with directed
  cases for both reviews; RTL freeze declared in the specification (section RTL freeze) with each level's
  outline.
- The second review's six cases are all handled by the design as it stood, and each now has a directed
  case that failed on a copy of the RTL with that fault put back (doc/design_review.rst).
- The load-ordering mend (3902f92) with its directed cases: `memory_load_order` in the memory run, in which
  51 of 96 sequences read a word back to its old value before the mend and none after (aada2a8), and seven
  load-range cases in the isa run, each failing on a copy of the RTL with one part of the range logic
  broken (ad28aab). The ring read-data mend (a63bd3c) with its unit bench (`make unit-ring`), in which a
  vclk reset swept across a read changed the read data under a high acknowledge 208 times in 512 reads
  before the mend, with 7 mixed responses, and never after.
- The mended RTL laid out and signed off at every level of both revisions in clean-g (sign-off and
  release runs, SIGNOFF PASS); the top's registers on its port paths within
  44.1 ps of the mean at sign-off, by the late-leaf branches of the tree step and the ECO session's port
  levelling.
- Scan swap and stitching of our own at every level, with buffered scan inputs; the shift simulation passes
  on the final netlists of all three levels of both revisions.
- Every level of both revisions signed off from an empty build folder in clean-c, in its sign-off run and
  its release run. The vector memory's request inputs, which missed setup by 138 ps at global routing,
  close after their hold buffer chains were moved from the north pin band to their registers, and its
  detailed route converges to 0 markers in six iterations (vmem-route-k).
- The timing ECO stage on the routed database at every level (`make do-eco-LEVEL`): the full repair with
  incremental routing on the lane; on the vector memory, where the router's ECO pass did not converge,
  threshold-voltage swaps that keep every wire; at the top, the clock ECO's moves (late registers to a leaf
  beside them below the same gate) ahead of the repair in one session with one router pass, then hold
  passes by threshold-voltage swaps in the functional and the shift mode, and in the final stage a reroute
  of the nets that the ECO's router pass left markers on (clean-c: 350 markers to 0). The stage's figures
  and sign-off's agree (at the top, setup +4.2 ps and hold +2.0 ps in clean-g, +53.1 and +3.6 ps in
  clean-c).
- The top's power grid: 0.445% on each rail with the partitions loaded, against its 1.0% share; the sum
  along a path 0.958% against 2.5%.
- The top's slew and hold: 0 slew pins, hold +2.0 ps at FF (clean-g); flat timing's setup and hold
  across the hierarchy in both modes.
- Revision B's lane signed off (clean-c, sign-off and release runs; revb-a and clean-b before): ECO 1 patched
  into the final lane adds 124 cells and moves none, with equivalence to its RTL and the frozen pins,
  outline and clock tree proved by sign-off. The ECO script moves a register bus as a whole where one bit
  alone fixes nothing, which brought the patch from 2,140 cells to 124 (lane-eco1-b).
- Revision B's vector memory signed off (clean-c, sign-off and release runs; revb-b and clean-b before):
  ECO 2 adds 35 cells and moves none; its patch routes to 0 markers once the clock tree's non-default rules
  are taken off before routing.
- Revision B's top signed off on revision A's top database with the revision B partitions (clean-c, both
  runs).
- Hand-off views of every level of both revisions (`make handoff`, clean-g, as in clean-c).

Open:
- Release 1.0, which needs every level of both revisions to pass its sign-off and release runs in one
  whole run of the current RTL. clean-c did so before the two mends; clean-d and clean-e did not finish
  (`runs/clean-d.rst`, `runs/clean-e.rst`); clean-f failed at the top (`runs/clean-f.rst`); in clean-g
  every level of both revisions passes both runs, but make ran at two commits (a3e8f28, a9a166a), runs
  killed for memory or failing on the crossing entry were started again by hand, and revision B's top
  passed only when run again at dc2ac3c after its figures were recorded (`runs/clean-g.rst`). The top's ECO router pass still restarts on pins that lose their access
  points (DRT-1231), once in clean-g.
- The top's registers on the partitions' ports against our own 30 ps: clean-g's tree step left lane 3's
  branch 20 ps early at SS (three buffers, the shortest chain over 226 um), and the global route read
  its port registers 61 ps early.
- The top's clock tree is balanced on placement estimates, and routing moved branches by up to 30 ps
  against the mean in clean-g; the ECO session's swaps brought them back within 45 ps, but the tree
  step's own margin is small.
- The misses in `signoff/pending`: the top's registers at the partitions' ports (the scan lockup latch,
  91.0 ps at SS in clean-c, +152.3 ps in clean-e's ECO session), which flat timing reads as well, and the
  partitions' skew rows, which clean-e meets in both revisions and which stay until one whole run ends
  with every check. The top's port registers have had four attempts (trims, clock ECO moves, Vt levelling,
  the latch placed beside a vclk flop in the stitching, taken back in 850f04a); the fifth, the latch moved
  in the ECO stage (df30a73, top-latch-a), is in no whole run yet.
- The combination of revision A's lanes with revision B's vector memory is not signed off.

## Mutants

The bench catches 28 of the 30 mutants drawn over all modules and all 20 in control logic (the top's sign-off mutant check in clean-g; on a copy of b141f9b and in top-mutants-a before it the same counts). The two that survive change only timing that the specification leaves
open, or a pin that only the shift mode uses, so no test of the functional mode can tell them from the
design.

| mutant | effect | why no test catches it |
|---|---|---|
| `vpu_lane_issue.sv:537`, one bit of lane 1's read-next banks | an element whose read meets a write is picked anyway and retried a cycle later | the bank refuses the read in the written cycle, so only the issue cycle moves, and the workload figure does not change |
| `vpu_clock_gate.sv:9`, test enable of a lane clock gate stuck at 0 | the gate's scan enable from the pipeline is lost | it matters only with `scan_en` at 1, which the functional mode never has, and the shift mode is tested by the scan shift simulation on the netlists |

The mutant at `vpu_lane_issue.sv:307`, which makes lane 1's memory unit beat the FMA at every bank, survived
until the interface specification stated the order at the lane banks (section Lane register banks). Where
the FMA's thread ranks first neither read is granted until the pointer turns. The limits run now holds an
FMA stream and a stream of indexed loads of each pair of threads that meet in bank 0 to 12 cycles, plus one
for each of the 40 loads, more than the same streams with the loads' offsets in other banks. The broadcast
sends a thread's indexed loads one at a time, so each load has two elements per lane: with one, its read
found bank 0 free at nearly every load. The run catches the mutant in the eight pairs in which the memory
thread is not the one just before the FMA's; with products of thread 0 and loads of thread 1 it takes 892
cycles against 803 allowed (752 with the meeting, 751 without).

The fill-rate mutant in `vpu_vmem_dma.sv` survived until the specification stated the DMA rates. The dma
run now holds a fill to 1.6 cycles per beat and a drain to 2.1, plus 40 cycles, and catches it.

The vector memory's own draw runs in the same bench. It caught 22 of 30 while the bank arbiters' row merge
and round-robin order were unspecified, since losing them only costs bank cycles or changes who waits. The
interface specification now states both (section Vector memory banks), and the memory run holds them to
bounds from the model at every bank, so the draw catches 28 of 30 and 17 of 20 in control logic
(vmem-mutants-b). Two survive.

| mutant | effect | why no test catches it |
|---|---|---|
| `vpu_scan_enable.sv:13`, the vector memory's scan enable stage stuck at 0 | no clock gate or scan flop of the level sees `scan_en` | the functional mode keeps `scan_en` at 0; the scan shift simulation (`make scan-shift`) shifts through every chain of the netlists and fails when the enable does not arrive |
| `vpu_vmem_bank.sv:107`, bank 3 lets reads join a lane write's access | a read shares the cycle in which another lane writes its row | the SRAM model returns the old word in a write cycle, an order that the specification allows between threads, so the read only finishes sooner |

The lane's draw caught 25 of 30 in revision B until three kinds of directed case went in. The isa run's
`isa_normalize` puts the leading one of an exact FMA result at nearly every depth below its operands, so
that the leading-zero count takes every shift. The limits run's `limits_grant_bank0` to `7` hold thread
0's products, which read one bank, to the same window at every bank while thread 3's sums read the
opposite bank. The starvation run's `starvation_pointer_*` cases check that the pointer turns again once a
starving thread has been granted: the thread that comes last when the pointer stands at a flooding thread
finishes a short job beside that thread's ALU flood within 36 cycles of its reference. Both revisions now
catch 27 of 30 and 17 of 20 in control logic. Three survive.

| mutant | effect | why no test catches it |
|---|---|---|
| `vpu_lane_issue.sv:512` (revision A :488), bit 0 of the memory unit's pending reads stuck at 0 | the memory unit could issue without operand a | a memory entry never reads operand a, so with `scan_en` at 0 the bit is 0 in every state after reset; the proof leaves `scan_en` free, and at 1 it opens the gates of the entries' payload registers, which then load the broadcast field in every cycle |
| `vpu_clock_gate.sv:9`, the enable of the memory unit's request gate stuck at 1 | the request fields load in every cycle, not only with a request | the vector memory's port flop takes them in every cycle and uses them only with `mreq_valid`, so only the lane's own `mreq_*` pins change, and the top's bench cannot see them |
| `vpu_scan_enable.sv:13`, the lane's scan enable stage stuck at 0 | no clock gate of the lane sees `scan_en` | as for the vector memory's stage above |

## Tools

The project needs the `signoff` command, the project's sign-off (`signoff run signoff/LEVEL.toml`, read
`signoff help`); only its SIGNOFF PASS signs a level off. It also needs OpenROAD, OpenROAD-flow-scripts with
its ASAP7 platform, Yosys with read_slang, Verilator, Python 3 and gcc.

## Commands

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` |
| `make ci` | model self-checks, the unit benches, the window probe, `signoff run --only lock,design,bench,coverage` at every level, mutants at the top, the lane through global placement with its gate, the floorplan and scan check with its two failing tests, and `signoff run --early` at every level |
| `make bench` | the ten testbench runs on RTL |
| `make unit` | the unit benches of the FMA, the ALU, the lane, the vector memory and the ring node with the register block |
| `make bench-windows` | the top-level bench with a probe that counts how often the narrow cases of the second review reach their window; fails on a window never reached |
| `make levels` | every level from synthesis to GDS, and the partitions' abstracts and timing views; a stage reruns when the content of its inputs changes |
| `make place-vpu_lane` (`cts-`, `grt-`, `route-`, `final-`, `views-`; `vpu_vmem`, `kokanee_vpu`) | one stage of a level, with the stages before it as needed |
| `make do-eco-vpu_lane` (`vpu_vmem`, `kokanee_vpu`) | the timing ECO on the routed database: extraction and timing in both modes at SS, TT and FF, repair, incremental routing, and timing again; the vector memory's by threshold-voltage swaps only; revision A's partitions first level their clock trees by threshold-voltage swaps, and the top its registers at the partitions' ports; the top's session moves late registers to other clock leaves ahead of its repair and routes once, and two hold passes by threshold-voltage swaps follow, in the functional and the shift mode (`do-eco-swaps-kokanee_vpu`) |
| `make layout-picture-LEVEL`, `make picture-LEVEL PICTURE_STAGE=6_final` | the metal layers of the final GDS, and the routed database's cells, as PNG in `runs/` |
| `make -k -j5 signoff NUM_CORES=7` | every level of revision A from synthesis to GDS (the top's steps at `TOP_NUM_CORES`, 14 threads), `signoff run` at every level, our own checks below and `make handoff`, then revision B's ECOs on revision A's databases with the same steps, and `signoff run --release` at every level of both revisions beside each level's own sign-off run (`SIGNOFF_RELEASE=0` leaves the release runs out); each step hangs on what it reads, so a partition's sign-off and revision B's partition ECOs run beside the top's flow; each step's exit status is kept in `build/signoff/status`, and the target fails if any step failed; `-k` lets the other branches go on past a failed step |
| `make revb` | revision B: `make revb-vpu_lane` and `make revb-vpu_vmem` patch the ECO into revision A's final database (`revb-synth-`, `revb-patch-`, `revb-final-`), then `make revb-kokanee_vpu` merges the top's GDS with them |
| `make handoff`, `make handoff VARIANT=revb REVISION=B` | the hand-off views of every level in `build/handoff/A` or `build/handoff/B`: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode |
| `make check-floorplan-vpu_lane`, `make test-check-floorplan` | our floorplan and scan-chain check on a placed database, and its failing cases |
| `make scan-shift`, `make test-scan-shift` | a shift through every scan chain of every level on the stitched netlists, and its failing case |
| `make reset-sim`, `make test-reset-sim` | the four-state reset run in Icarus on RTL and netlists, and its failing cases |
| `make flat-timing`, `make test-flat-timing` | timing across the hierarchy in sta, both modes at SS and FF |
| `make targets`, `make test-targets` | utilization, channels, SLVT share, skew and port offsets, and the summed IR drop |
| `make clock-arrivals`, `make test-clock-arrivals` | the clock arrival at the top's own registers at SS, TT and FF from the sign-off folder (mean and range of vclk, the mesh stages and ring_clk), for the integration notes, and its failing case |
| `make eco1-rtl` | revision B of the lane: `rtl/` copied to `build/eco1/rtl` with the patch in `eco/` applied |
| `make eco1-bench` | the ten bench runs and the starvation run on revision B, with a probe in every lane that fails a thread losing more than 8 cycles running |
| `make eco1-starvation-a` | the starvation run on revision A, which must fail the probe |

The build folder `build/` is local and not tracked.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `vpu_sram_256x32`, `vpu_sram_256x64`, `vpu_clock_gate`, `vpu_sync` and `vpu_reset_sync` |
| `tb/` | the top-level testbench `kokanee_vpu_tb`, unit benches in `tb/unit/`, the scan shift bench in `tb/scan/` and the four-state reset bench in `tb/reset/` |
| `eco/` | the ECO patches on the frozen RTL, and the makefiles `eco1.mk` and `eco2.mk`, which apply them to copies |
| `model/` | the instruction-level reference model, assembler, workload kernels and the generator of `tests/cases/` |
| `tests/cases/` | test programs and expected results, generated by `model/gen_cases.py`; the bench reads another folder given as `+cases=DIR` |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configuration per level and our Tcl hooks |
| `scripts/` | our floorplan and scan check, flat timing, target checks and scan helpers |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/*.limits.toml` hold the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
