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
