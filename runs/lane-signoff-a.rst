lane-signoff-a: first full sign-off of the lane
===============================================

``signoff run signoff/vpu_lane.toml`` on the database of ``lane-route-e``
(after the unique-names pass, which renamed 182 nets that shared a buffer's
name), 20:30 to 20:55 on 4 jobs.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 43 s
           fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": bcast_op[80], ...
   FAIL  slack        33 of 36 items passed, 621 s
           fail setup/func/SS: -0.006082 ns (at least 0), vrst_n to u_issue/ready_hold[2]$_SDFF_PP0_/D; 1 of 9426 endpoints miss
           fail hold/func/FF: -0.001354 ns (at least 0), alu_write[2]$_SDFF_PN0_/QN to g_bank[2].u_bank/u_ram/addr_in[1]; 7 of 9426 endpoints miss
           fail hold/shift/FF: -0.001354 ns (at least 0), the same 7 endpoints
   FAIL  routing      5 of 9 items passed, 1066 s
           fail rules/Metal_Spacing/M4: 14 ... VDD and bcast_op[12] at 44.192 0.132 um, VDD and bcast_op[68] at 22.356 0.132 um, ...
           fail rules/Metal_Spacing/M5: 11, rules/Lef58EolKeepOut/M5: 5, rules/Lef58SpacingEndOfLine/M5: 4
   ERROR record       runs/signoff.csv has no row for vpu_lane: run once with --record, and commit it
   figures: synth_cells=40017 die_area_um2=16825 core_area_um2=16519 cell_area_um2=4685.3 wire_length_um=2.3415e+05
            power_mw=38.088 period_ns=1.111 setup_slack_ns=-0.006082 hold_slack_ns=-0.001354
   SIGNOFF FAIL vpu_lane (not signed off): 24 passed; failed: structure, routing, slack, record

Passed: lock, placement, size, design, lvs, grid, crossings, parasitics,
electrical, corners, macros, power, equiv, exceptions, clocks, constrained,
sdc, bench, ir, coverage, gatesim, drc, rtl and mutants. The SRAMs are black
boxes with typical-only views, so the power, the IR drop and the paths
through them are estimates.

Diagnosis and next fixes:

- structure: the lane reads only the low 44 bits of the broadcast's 64-bit
  scalar field. The bits are now listed under ``[[allow]]`` with that
  reason (structure passes with it); the next RTL change narrows the field.
- slack, setup: the one path from ``vrst_n``, which is not registered at the
  pin. Register it at each partition's pin and take one stage from the top's
  reset pipeline.
- slack, hold: 7 bank address pins miss by up to 1.4 ps at FF, inside the
  flow's 4 ps margin before routing. A hold ECO on the routed database.
- routing: all 34 markers are pins at the north and south die edges against
  the core ring (y 0.13 um and 201.0 um). The next pass drops the ring.
- record: rerun with ``--record``.

The rerun with ``--record`` and the unread bits listed (21:00 to 21:20) gave
``SIGNOFF FAIL vpu_lane (not signed off): 25 passed; failed: routing, slack``
with the same figures, and wrote the lane's rows of ``runs/signoff.csv``.
Static IR drop is 0.29% (2.0 mV) against the lane's 1.5% share, and power
38.1 mW, 30.2 mW of it the SRAMs' (estimates). With ``signoff/pending``
listing routing and slack, the verdict is open rather than failed.

Our scan shift simulation on the routed lane's netlist (``make
scan-shift-vpu_lane SCAN_STAGE=6_final``) passes: eight chains of 375 and 376
flops, three of them inverting, every one of the 3,005 scan flops in a chain, 0
mismatches.
