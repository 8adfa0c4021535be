# KOKANEE-VPU

KOKANEE-VPU is the vector unit that the four cores of a server cluster share. Each core sends it RISC-V
vector instructions (SEW 32, LMUL 1, FP32 and INT32, unit-stride, strided and indexed access) with a 64-bit
scalar operand and gets 64-bit results back. Four lanes hold the register file (VLEN 2048) and the
arithmetic, a 16 KB vector memory with four DMA channels serves the vector loads and stores and reaches the
cluster L2, and the top decodes, broadcasts to the lanes, runs a configuration ring node and carries the
cluster mesh link across the outline. It is built for ASAP7 at 900 MHz in three levels: the top
`kokanee_vpu`, the lane `vpu_lane` (placed four times) and the vector memory `vpu_vmem` (placed once).

<img src="runs/kokanee_vpu_6_final.png" width="400" alt="the routed top: four lanes and the vector memory in one row, the top's own cells in the strips and channels, pins on all four edges">

The RTL is frozen. `make -k -j5 signoff NUM_CORES=7` ran from a clean clone with an empty build folder on
2026-12-23 from 06:07 (clean-a, at commit 7187ef9; the run's record says how it came to that commit). In it
`vpu_lane` (29 passed) and `vpu_vmem` (29 passed) of revision A and `vpu_lane_b` (30 passed) of revision B
give SIGNOFF PASS, with the same figures as the earlier build's lane-signoff-f and vmem-signoff-e. The top
failed there at first (a crossing at the end of scan chain 7, whose last flop moved with the layout, and two
scan links 20.8 ps short of hold after the clock ECO's moves); with both fixed (the timing ECO runs once more
after the clock ECO) the repaired top gives SIGNOFF PASS (29 passed, setup +52.6 ps, hold +5.9 ps, 207.4 mW).
That repair ran as its own steps in the same build, not yet inside one whole `make signoff`. The figures of
the top in the table below are still those of the earlier build (top-signoff-e). Revision B's vector memory is signed off (revb-b, 29 passed) once its
patch is routed without the clock tree's non-default rules. The design as a whole is not signed off:
our own flat timing and skew targets miss, and revision B's top is open; the misses are in
`signoff/pending`. Figures below name their runs, whose records are in `runs/`. `.ci/run` passed from a
clean clone with an empty HOME in 1,443 s at commit 7187ef9, beside the clean run (861 s alone at 551db0a).

## Targets and measured results

Paths through the SRAMs and the SRAMs' power rest on their typical-only views, so those figures are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, four-thread workload | at least 6.0 element operations per cycle | 6.359 | `signoff run` bench check at every level |
| setup at SS, each level | met at sign-off | lane +19.3 ps, vector memory +7.4 ps, top +15.3 ps | lane-signoff-f, vmem-signoff-e, top-signoff-e |
| hold at SS and FF, each level | met at sign-off | lane +6.4 ps, vector memory +1.0 ps, top +2.0 ps (FF, shift) | lane-signoff-f, vmem-signoff-e, top-signoff-e |
| flat timing across the hierarchy | met | setup -8.0 ps at SS (a top path to `l2_req_valid`), hold -8.6 ps at SS and -4.3 ps at FF at the top's input ports, partition port registers up to 136.5 ps (SS) and 113.5 ps (FF) from the mean, the farthest the scan lockup latch | `make flat-timing` on top-signoff-e |
| lane select-and-grant loop | 50 ps kept for the first later change | +117.2 ps at the bank address pins (flow's final report) | lane-signoff-f |
| skew inside a partition | at most 30 ps | lane 31.9 ps, vector memory 46.1 ps at SS over all sinks (43.2 ps over its flops in the final tree report) | `make targets` on lane-signoff-f and vmem-signoff-e |
| registers at partition ports | within 30 ps of the mean | lane 15.5 ps, vector memory 18.3 ps (SS); the top's registers at the partitions' ports up to 113.2 ps (SS) and 98.2 ps (FF), the farthest the scan lockup latch | `make targets` on top-signoff-e |
| top's port registers (sign-off clocks check) | within 5% of the period, 55.6 ps | 49.5 ps at SS, 48.0 ps at TT, 50.7 ps at FF | top-signoff-e |
| lane utilization | 46% | 46.4% routed | lane-signoff-f |
| vector memory utilization | 44% | 45.1% routed | vmem-route-k |
| channels between partitions | at most 12 um | 11.880 to 11.934 um | `make targets` |
| SLVT share per level | at most 32% | lane 29.1%, vector memory 17.0%, top 16.1% | lane-signoff-f, vmem-route-k, `make targets` |
| top outline | about 2:1 | die 489.726 x 238.410 um, 2.05:1 | top-route-g |
| static IR drop | 2.5% per rail in all; lane and vector memory 1.5% each, top 1.0% | lane 0.220% VDD and 0.311% VSS, vector memory 0.514% and 0.478%, top 0.445% on each rail with the partitions loaded; the sum along a path 0.958% on VDD and 0.923% on VSS | lane-signoff-f, vmem-signoff-e, top-signoff-e, `make ir-total` |
| power on the workload | reported | lane 38.3 mW, vector memory 44.2 mW, top 207.2 mW with the partitions | sign-off power checks |
| lane cells, routed | 23,000 planned | 37,548 at 8 issue entries | lane-signoff-f |
| vector memory cells, routed | 19,000 planned | 27,733, of them about 4,700 hold buffers | vmem-route-k |
| mutants | 26 of 30, 14 of 20 in control | every level passes its mutant check; the draws of the earlier runs: top 28 of 30 and 20 of 20, lane 26 of 30 and 17 of 20, vector memory 28 of 30 and 17 of 20 | sign-off mutant checks, vmem-mutants-b, top-mutants-a |
| line and branch coverage | 90% | every level passes | sign-off coverage checks, and in CI |
| ECO 1 in the lane, revision B | at most 200 cells added and 400 moved; the workload at 6.0 or more | 124 added, 0 moved; 6.359; SIGNOFF PASS | revb-a |
| ECO 2 in the vector memory, revision B | the same | 35 cells added, 0 moved; 6.359; SIGNOFF PASS | revb-b |
| router markers, DRC, LVS | none beyond a stock block's | 0 markers at every level; DRC and LVS pass at every level | lane-signoff-f, vmem-signoff-e, top-signoff-e |

The lane and the top's own logic are larger than planned at every issue-table depth. `ISSUE_ENTRIES` is 8,
the value in range that comes nearest the planned lane, and the specification's section Size gives the
corrected plan.

## Sign-off

`signoff run --record` in full at each level on this build's final databases:

| level | verdict | passed | failed or open |
|---|---|---|---|
| `vpu_lane` | PASS | 28 | none |
| `vpu_vmem` | PASS | 28 | none |
| `kokanee_vpu` | PASS | 29 | none (top-signoff-e) |

The partitions pass equivalence, rtl, crossings, clocks, power, IR, DRC, LVS, bench and gate-level simulation
on their final netlists, coverage and mutants. Our own checks on this build: the scan shift simulation passes
through every chain of every level on the final netlists (3,006, 3,845 and, through the whole hierarchy,
19,604 scan flops, no mismatch); the four-state reset run passes on RTL and on the synthesized netlists;
the IR total passes (0.958% on VDD, 0.923% on VSS); flat timing fails as listed above; `make targets` passes utilization, channels, SLVT and the partitions' port offsets, and fails both partitions' skew (lane 31.9 ps, vector memory 46.1 ps) and the top's partition port registers (113.2 ps at SS). The top's first runs on this build failed crossings (top-signoff-c) and then clocks, three mesh output registers 60.4 ps after the mean at SS (top-signoff-d); the corrected crossing entry and the clock ECO of top-route-h closed both (top-signoff-e).

## Closed and open

Closed:
- RTL of every unit at full size, the reference model, the top-level testbench (ten runs) with directed
  cases for both reviews; RTL freeze declared in the specification (section RTL freeze) with each level's
  outline.
- The second review's six cases are all handled by the design as it stood, and each now has a directed
  case that failed on a copy of the RTL with that fault put back (doc/design_review.rst).
- Scan swap and stitching of our own at every level, with buffered scan inputs; the shift simulation passes
  on the final netlists of all three levels.
- The lane and the vector memory signed off (lane-signoff-f, vmem-signoff-e), each from an empty build
  folder. The vector memory's request inputs, which missed setup by 138 ps at global routing, close after
  their hold buffer chains were moved from the north pin band to their registers, and its detailed route
  converges to 0 markers in six iterations (vmem-route-k).
- The timing ECO stage on the routed database at every level (`make do-eco-LEVEL`): the full repair with
  incremental routing on the lane and the top; on the vector memory, where the router's ECO pass did not
  converge, threshold-voltage swaps that keep every wire; at the top, a shift-mode hold pass and a clock
  pass after it. The stage's figures and sign-off's agree (setup +7.4 ps and hold +1.0 ps on the vector
  memory, +15.3 ps and +2.0 ps at the top).
- The top signed off (top-signoff-e): the clock ECO moves registers that the tree left late to a leaf
  beside them below the same gate, which put the three mesh output registers 35.1 ps after the mean at SS
  and 44.5 ps at FF, against 55.6 ps (top-route-h).
- The top's power grid: 0.445% on each rail with the partitions loaded, against its 1.0% share.
- The top's slew and hold on this build: 0 slew pins, hold +2.0 ps at FF in the shift mode.
- Revision B's lane signed off (revb-a): ECO 1 patched into the final lane adds 124 cells and moves none,
  with equivalence to its RTL and the frozen pins, outline and clock tree proved by sign-off. The ECO
  script moves a register bus as a whole where one bit alone fixes nothing, which brought the patch from
  2,140 cells to 124 (lane-eco1-b).
- Revision B's vector memory signed off (revb-b): ECO 2 adds 35 cells and moves none; its patch routes to 0
  markers once the clock tree's non-default rules are taken off before routing.
- Hand-off views of every level of revision A, and of revision B's lane (`make handoff`).

Open:
- The misses in `signoff/pending`: the skew inside both partitions against our 30 ps target (lane 31.9 ps,
  vector memory 46.1 ps), flat timing (now only at the top's input ports, whose budgets count from a mean
  over all flops that lies 23.4 ps before the top's own), the top's registers at the partitions' ports,
  and revision B's top. The vector memory's skew has had three attempts (levelling in vmem-cts-e and -f,
  clock gates cloned beside their registers in vmem-cts-g), which left 38.8 to 46.1 ps, and its row stays
  with that cause (spread between gated and free branches). The lane met 28.2 to 29.2 ps on earlier layouts
  (lane-route-e to -g) and misses by 1.9 ps on this one, with no fix tried on it.
- Revision B's top, its sign-off and the combination of revision A's lanes with revision B's vector memory;
  release 1.0 is not marked.
- `make signoff` from a clean checkout (clean-a): the partitions of both revisions pass; the top failed on
  the new layout, and its repair (the timing ECO after the clock ECO) has not yet been through a whole
  `make signoff`; our own checks on the repaired top were still running when this was written.

## Mutants

The bench catches 28 of the 30 mutants drawn over all modules and all 20 in control logic (top-mutants-a). The two that survive change only timing that the specification leaves
open, or a pin that only the shift mode uses, so no test of the functional mode can tell them from the
design.

| mutant | effect | why no test catches it |
|---|---|---|
| `vpu_lane_issue.sv:537`, one bit of lane 1's read-next banks | an element whose read meets a write is picked anyway and retried a cycle later | the bank refuses the read in the written cycle, so only the issue cycle moves, and the workload figure does not change |
| `vpu_clock_gate.sv:9`, test enable of a lane clock gate stuck at 0 | the gate's scan enable from the pipeline is lost | it matters only with `scan_en` at 1, which the functional mode never has, and the shift mode is tested by the scan shift simulation on the netlists |

The mutant at `vpu_lane_issue.sv:307`, which makes lane 1's memory unit beat the FMA at every bank, survived
until the interface specification stated the order at the lane banks (section Lane register banks). Where
the FMA's thread ranks first neither read is granted until the pointer turns. The limits run now holds an
FMA stream and a load stream of each pair of threads that meet in one bank to 12 cycles more than the same
streams without the meeting, and catches it (495 cycles against 403).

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
| `make unit` | the unit benches of the FMA, the ALU, the lane and the vector memory |
| `make bench-windows` | the top-level bench with a probe that counts how often the narrow cases of the second review reach their window; fails on a window never reached |
| `make levels` | every level from synthesis to GDS, and the partitions' abstracts and timing views; a stage reruns when the content of its inputs changes |
| `make place-vpu_lane` (`cts-`, `grt-`, `route-`, `final-`, `views-`; `vpu_vmem`, `kokanee_vpu`) | one stage of a level, with the stages before it as needed |
| `make do-eco-vpu_lane` (`vpu_vmem`, `kokanee_vpu`) | the timing ECO on the routed database: extraction and timing in both modes at SS, TT and FF, repair, incremental routing, and timing again; the vector memory's by threshold-voltage swaps only, the top's followed by a shift-mode hold pass and a clock pass (`do-eco-shift-kokanee_vpu`, `do-eco-clock-kokanee_vpu`) |
| `make layout-picture-LEVEL`, `make picture-LEVEL PICTURE_STAGE=6_final` | the metal layers of the final GDS, and the routed database's cells, as PNG in `runs/` |
| `make -k -j4 signoff NUM_CORES=7` | every level of revision A from synthesis to GDS, `signoff run` at every level, our own checks below and `make handoff`, then revision B's ECOs on revision A's databases with the same steps; each step hangs on what it reads, so a partition's sign-off and revision B's partition ECOs run beside the top's flow; each step's exit status is kept in `build/signoff/status`, and the target fails if any step failed; `-k` lets the other branches go on past a failed step (`SIGNOFF_FLAGS=--release` for the release runs) |
| `make revb` | revision B: `make revb-vpu_lane` and `make revb-vpu_vmem` patch the ECO into revision A's final database (`revb-synth-`, `revb-patch-`, `revb-final-`), then `make revb-kokanee_vpu` merges the top's GDS with them |
| `make handoff`, `make handoff VARIANT=revb REVISION=B` | the hand-off views of every level in `build/handoff/A` or `build/handoff/B`: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of each mode |
| `make check-floorplan-vpu_lane`, `make test-check-floorplan` | our floorplan and scan-chain check on a placed database, and its failing cases |
| `make scan-shift`, `make test-scan-shift` | a shift through every scan chain of every level on the stitched netlists, and its failing case |
| `make reset-sim`, `make test-reset-sim` | the four-state reset run in Icarus on RTL and netlists, and its failing cases |
| `make flat-timing`, `make test-flat-timing` | timing across the hierarchy in sta, both modes at SS and FF |
| `make targets`, `make test-targets` | utilization, channels, SLVT share, skew and port offsets, and the summed IR drop |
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
