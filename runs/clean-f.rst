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
   08:23  the top's tree; global route from about 08:47
   08:29  SIGNOFF PASS vpu_lane and vpu_vmem, sign-off and release runs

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
