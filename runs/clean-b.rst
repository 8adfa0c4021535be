clean-b: make signoff from a clean checkout, with the release runs
==================================================================

A fresh clone of commit c0dceea went to ``/work/clean`` with ``build/``
linked to an empty folder, and ``make -k -j5 signoff NUM_CORES=7`` ran in it
from 15:20 on 2026-12-23. Since clean-a, ``make signoff`` runs the timing
ECO once more after the top's clock ECO (e753abf), routes revision B's
vector memory patch without the clock tree's non-default rules, stops
revision B's top if a partition's abstract changed, and ends with
``signoff run --release`` at every level of both revisions (c0dceea). The
side branches (sign-off runs, revision B, our own checks) ran at nice 10;
thread counts were not changed.

Revision A partitions
---------------------

Both partitions came out of the flow with the figures of clean-a, item for
item (the sign-off reports differ only in the RTL simulation's run time),
and their GDS files differ from clean-a's only in the time stamp of the
header. The lane was routed by 16:40, the vector memory by 17:00.

.. code-block:: text

   lane  ECO before: WC setup 19.3 ps, hold 13.4 ps; BC setup 173.0 ps, hold 6.7 ps; 11 slew
         ECO: 1 cells added; repaired: 0 slew and 0 capacitance violations
   vmem  ECO before: WC setup -21.6 ps, hold -6.3 ps; BC hold -1.2 ps
         ECO: 16 swapped to another threshold voltage; repaired: WC setup 7.4 ps, hold 4.7 ps; BC hold 1.0 ps

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_vmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release:
   SIGNOFF PASS vpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu_vmem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B partitions
---------------------

ECO 2 was patched into the vector memory (35 cells added, 1 removed, 73
nets with changed pins) and routed to 0 markers by 17:27.

.. code-block:: text

   SIGNOFF PASS vpu_vmem_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: cells_added=35 cells_moved=0 setup_slack_ns=0.007346 hold_slack_ns=0.001008 power_mw=44.170
   release:
   SIGNOFF PASS vpu_vmem_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lane's ECO 1 patch did not finish in the whole run: at 17:10 the
kernel's out-of-memory killer stopped its router session (16 GB, at 30% of
the first routing pass), when the top's flow, the partitions' sign-off runs,
both ECO patches and a side experiment on another build (lane-skew-a) had
the machine's 48 GB between them. ``make -k`` went on with everything that
did not need it. The step was started again alone in the same build at
18:53 (``make -o final-vpu_lane revb-vpu_lane``), and the steps of revision
B that hang on it after that.

.. code-block:: text

   lane  ECO 1: 124 cells added, 0 removed, 207 nets with changed pins; 0 cells of revision A moved; 0 router markers
   SIGNOFF PASS vpu_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: cells_added=124 cells_moved=0 setup_slack_ns=0.019094 hold_slack_ns=0.006493 power_mw=38.315
   release:
   SIGNOFF PASS vpu_lane_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both partitions' revision B abstracts are the same files as revision A's.

The release runs
----------------

At 19:45 the clone was brought to commit 5145c1b, which differs from
c0dceea in the Makefile's release targets only (each release run now hangs
on what its level's sign-off run hangs on, and runs beside it), in run
records and in the text of a pending row. The running make had read
c0dceea's Makefile; the release runs of the partitions had already come
from it, each after its level's sign-off run, and those of revision B's lane
from a second make in the same build (``make -k -j2 -o revb-vpu_lane
signoff-level-vpu_lane_b release-level-vpu_lane_b``). A release applies the
release bars: an open item fails. Every partition's release run passed.

The top
-------

The top's flow started at 17:05, once the vector memory's views were
written. Its detailed route ended at 0 markers by about 18:20, and its ECO
stages gave the figures of clean-a, step for step:

.. code-block:: text

   5_4 ECO before: WC setup 52.2 ps, hold -0.7 ps; BC setup 217.4 ps, hold -6.7 ps
       ECO: 102 cells added, 0 resized or moved, 203 nets to route again
       repaired: WC hold 6.2 ps, BC hold 6.1 ps
   5_5 shift mode, before: BC hold -19.9 ps; 6 swapped to another threshold voltage; repaired: BC hold 4.4 ps
   5_6 Clock ECO: 7 registers moved, 1 buffers removed, 5 nets to route again; 0 router markers

.. code-block:: text

   5_7 hold after the clock ECO, before: WC hold -20.8 ps, BC hold -7.9 ps
       ECO: 12 cells added, 0 resized or moved, 24 nets to route again; 0 router markers
       repaired: WC setup 52.6 ps, hold 6.8 ps; BC hold 6.1 ps

The four ECO stages took from 18:26 to 21:35, most of it in the router's
incremental passes over the whole top (the first ECO pass alone ran 70
minutes, with up to 737 markers on the way). The final stage ended at
21:38. Its database, DEF and netlist are byte for byte those of clean-a's
repaired top (``cmp``), whose sign-off run passed with 29 checks (setup
+52.6 ps, hold +5.9 ps, 207.4 mW); only the SPEF file differs. clean-b's
own sign-off run of the top started at 21:42. With the top's sign-off runs
at about 1.75 hours each, the whole make does not end within the working
session: the top's sign-off and release runs, revision B's top and our own
checks on the tops had not come when this record was written.

What this run has shown
-----------------------

- Every partition of both revisions rebuilt from the committed sources
  gives SIGNOFF PASS, in its sign-off run and in its release run.
- The flow repeats exactly at a fixed thread count: every figure of the
  partitions equals clean-a's, and the top's final database is clean-a's
  repaired one, byte for byte.
- A whole ``make signoff`` needs more than one working session on this
  machine, most of it the top's routed ECO stages and its sign-off runs.

The top's sign-off run when this record was last written
--------------------------------------------------------

At 22:55 the top's sign-off run (started 21:42) had passed 26 checks and
failed none; DRC was still running, and the run ends with the working
session, so it gives no verdict. This is not a sign-off.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, crossings, equiv, parasitics, electrical,
         slack (33 of 33), corners, routing, clocks (16 of 16), constrained, exceptions, bench, power,
         sdc, macros, coverage, ir, gatesim, lvs, rtl, mutants
