revb-a: revision B on this build's final databases
==================================================

Revision B was built on the final databases of revision A from this build
(lane-signoff-f, vmem-signoff-e), with the steps of ``make revb``. The lane
passes sign-off as revision B. The vector memory's patch did not route, so
revision B's vector memory and top were not built.

Lane, ECO 1
-----------

The patched database is the one of lane-eco1-b, made by the same scripts and
inputs (``eco1x`` synthesis, ``revb_eco1`` patch). It was taken as variant
``revb``, and the later steps ran on it (``make revb-final-vpu_lane
NUM_CORES=6``). The timing ECO found nothing to repair, and a first run of
it routed the unchanged database again. A fresh router session reported 58
markers and kept them for three passes, so it was stopped. The stage now
writes such a database without routing. Its first version of that path left
out the fillers, which sign-off's LVS check caught (9,166 n-wells without a
tap), and the fillers now go back in.

.. code-block:: text

   [INFO FLW-0960] ECO before: WC setup 19.1 ps, hold 13.0 ps
   [INFO FLW-0960] ECO before: BC setup 172.6 ps, hold 6.5 ps
   [INFO FLW-0962] ECO: 0 cells added, 0 resized or moved, 0 nets to route again.
   [INFO FLW-0965] ECO: nothing to repair; the fillers go back and the database is written without routing.

``signoff run signoff/vpu_lane_b.toml --record --out build/signoff/vpu_lane_b -j 6``
(04:43 to 04:56):

.. code-block:: text

   PASS  frozen       5 of 5 items passed   pins, pin_order, outline, clock_tree: 0 changes
   PASS  goals        3 of 3 items passed   cells_added 124 (at most 200), cells_moved 0 (at most 400), die_area_um2 16804
   PASS  equiv        3019 of 3019 registers' next states proved equal to the synthesised netlist
   PASS  rtl          3067 of 3067 registers' next states proved equal to the RTL
   PASS  bench, gatesim, coverage, mutants, slack, clocks, ir, drc, lvs, routing and the rest
   figures: bench_elem_ops_per_cycle=6.359 ... power_mw=38.315 setup_slack_ns=0.019094 hold_slack_ns=0.006493
   SIGNOFF PASS vpu_lane_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The scan shift simulation passes through every chain of the final netlist
(``make scan-shift-vpu_lane VARIANT=revb SCAN_STAGE=6_final SCAN_DIR=build/scan/revb``,
3,018 scan flops, chain 2 holding the 12 new flops), and ``make
handoff-vpu_lane VARIANT=revb REVISION=B`` wrote its views.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (lane-signoff-f)
     - revision B
   * - setup at SS
     - +19.3 ps
     - +19.1 ps
   * - hold at FF
     - +6.4 ps
     - +6.5 ps
   * - power on the workload
     - 38.264 mW
     - 38.315 mW
   * - cells added, moved
     - 
     - 124, 0
   * - workload
     - 6.359
     - 6.359

Vector memory, ECO 2
--------------------

ECO 2 was synthesized in variant ``eco2`` and its cones compared with the
final database. That database now holds the tree's copies of the clock gates
(``NAME_cloneN``), which revision B's netlist lacks, and the script stopped
on them as missing endpoints. They now follow their gate's enable and are
checked with it. The patch is the same as in eco2-phys-a.

.. code-block:: text

   [INFO FLW-0971] ECO cones: 135 clock gate copies follow the enables of 49 gates
   [INFO FLW-0971] ECO cones: 1 net moves, which sets 148 endpoints right
   [INFO FLW-0971] ECO cones: the patched database gives B's values at all 4831 endpoints
   [INFO FLW-0971] ECO cones: 35 gates and 0 registers added, 1 cells swept
   [INFO FLW-0977] ECO: 0 cells of revision A moved.
   [INFO DRT-0199]   Number of violations = 800.   678.
   [ERROR DRT-1231] Pin u_dma/g_fill_entry\[0\].data_q\[110\]$_DFF_P_/SI does not have access point
   [INFO FLW-0978] ECO: net7101 routed again, since u_dma/g_fill_entry\[0\].data_q\[110\]$_DFF_P_/SI lost its access point.
   [INFO DRT-0199]   Number of violations = 1475.

The router starts from the whole routed database and finds 800 markers in
its first pass, as the vector memory's own timing ECO did in vmem-route-k.
Most are metal spacing on M2 (527) and M1 (134), with 63 shorts; where they
lie against the 35 new cells was not read, since the run was stopped before
it wrote its marker report.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     M5
   Metal Spacing      134    527      0     13      0      0      0
   Short                0     12      1     46      2      1      1
   eolKeepOut           0     15      0     18      0      6      0

The router lost a scan input's access point in its third pass, started again with 1,475, and was stopped after 75 minutes. Revision
B's vector memory, its views and its sign-off, and therefore revision B's
top, were not built on this build. The routing of a functional ECO on the
vector memory is open (``signoff/pending``, vpu_vmem_b:routing).

Bench runs
----------

Sign-off allows twelve bench runs, and revision B's top had thirteen (the ten,
starvation, credit and creditstatus). ECO 2's two cases now run as one
``credit`` run, and each partition's revision B bench adds only its own ECO's
runs (lane 11, vector memory 11, top 12). On revision A the bench stops at
the first failing case, so ``make eco2-test-a`` runs the two cases one at a
time, and each still fails on its own message. ``make eco2-bench`` passes on
revision B with the merged run (credit: 7,048 cycles).
