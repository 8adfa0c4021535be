revb-b: revision B's vector memory routed
=========================================

In clean-a the vector memory's ECO 2 patch did not route: a first router
pass on the patched database reported 800 markers, and routing every net
again from its global route still stood at 675 after twenty passes. The
markers show the cause (``5_2_eco_drc.rpt`` of that run): 664 of the 675 are
metal spacing, and the nets named are the clock roots (``clknet_0_*``, 232
markers on ``clknet_0_g_queue*`` alone) against VDD and VSS (248 and 244)
on M1 and M2, 0.04 um boxes beside the roots' buffers. Every one of the 186
``clknet_0_*`` nets, and 377 nets in all, carries a non-default rule from
the tree builder (``CTS_NDR_*``: on M2 width 0.018 um and spacing 0.036 um,
twice the LEF's). The first routing session of revision A met those rules
(0 markers, clean-a), but a fresh router session on the same database holds
the roots' wires at the buffers' pins to the doubled spacing against the
rails, and cannot clear it. Sign-off holds nets with such a rule to the
LEF's spacing (its routing check says so), and passed that database.

The fix: ``eco_apply.tcl`` takes the non-default rules off every net before
it routes when ``ECO_CLEAR_NDR=1``, and ``revb.mk`` sets it for the vector
memory. The wires that stay keep the spacing that the first session gave
them; only the rerouted wires get the LEF's. The lane's patch routes with
the rules kept (clean-a), so it keeps them.

The patch was run with that script on the clean-a databases (revision A's
``6_final.odb`` and the same ``eco_edits.tcl``), on 6 threads in flow
variant ``ndrprobe``, from 11:11 to 11:19:

.. code-block:: text

   [INFO FLW-0990] ECO: 377 nets lose their non-default rule.
   [INFO FLW-0976] ECO: 35 cells added, 1 removed, 73 nets with changed pins.
   [INFO FLW-0977] ECO: 0 cells of revision A moved.
   [INFO DRT-0199]   Number of violations = 137.  19.  19.  0.
   [INFO FLW-0979] ECO: 0 router markers after the ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - every net routed again, rules kept (clean-a)
     - touched nets only, rules off (this run)
   * - router markers after the last pass
     - 675
     - 0
   * - passes
     - 20, the last ten between 677 and 675
     - 4
   * - detailed routing time
     - 08:50 to 10:08, on 7 threads at nice 10
     - 7 min 31 s on 6 threads

Its database was taken as revision B's patched vector memory
(``revb/5_3_fillcell.odb`` of the clean-a build; the routed-again one is
kept as ``revb_routeall``), and ``make revb-final-vpu_vmem NUM_CORES=7``
ran the timing ECO, the final stage and the views on it from 11:34. A later
``make signoff`` runs the patch itself at 7 threads, whose route may differ
from this one at 6.

The timing ECO left the patched database as it was (WC setup 7.3 ps, hold
4.7 ps; BC hold 1.0 ps, no swap needed), and the final stage and views
followed (11:34 to 11:46). Sign-off then ran with ``--record``
(``signoff run signoff/vpu_vmem_b.toml --record --out build/signoff/vpu_vmem_b -j 4``,
11:47 to 12:05), after the routing pending row had been taken out:

.. code-block:: text

   PASS  frozen       4 of 4 items passed   (pins, pin_order, outline, clock_tree)
   PASS  goals        3 of 3 items passed   cells_added 35 (at most 200), cells_moved 0 (at most 400), die_area_um2
   PASS  routing, drc, lvs, equiv, rtl, bench, gatesim, slack, clocks, ir, power, mutants and the rest
   figures: bench_elem_ops_per_cycle=6.359 ... power_mw=44.17 setup_slack_ns=0.007346 hold_slack_ns=0.001008
   SIGNOFF PASS vpu_vmem_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision B's vector memory is signed off. Its hold margin at FF is 1.0 ps,
the same as revision A's. ``signoff/kokanee_vpu_b.toml`` now loads the top's
grid with revision B's partition powers (lane 38.315 mW from clean-a,
vector memory 44.17 mW from this run).
