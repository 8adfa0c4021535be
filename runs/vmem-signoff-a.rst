vmem-signoff-a: first full sign-off of the vector memory
========================================================

``signoff run signoff/vpu_vmem.toml`` on the database of ``vmem-route-g``
(after the unique-names pass, which renamed 256 nets), 20:35 to 20:59 on 4
jobs.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 147 s
           fail shorts: 5 shorts: VDD to mreq3_data[22] to net5462, VSS to mreq3_data[5], mreq0_data[8] to mreq3_addr[9], ...
   FAIL  slack        29 of 36 items passed, 445 s
           fail setup/func/SS: -0.020762 ns (at least 0), mreq0_data[18] to g_queue[0].u_queue/port_entry[24]$_DFF_P_/D; 7 of 12223 endpoints miss
           fail hold/func/FF: -0.009416 ns (at least 0), scan_in[6] to g_bank[0].u_bank/rmw_data[8]$_DFF_P_/SI; 4 of 12223 endpoints miss
           (hold also at SS and TT, and in shift, on the same scan input)
   FAIL  routing      4 of 15 items passed, 922 s
           fail rules/Metal_Spacing/M4: 34 ... VDD and l2_req_data[122] at 54.978 201.015 um, ...
   FAIL  drc          3 of 7 items passed, 1295 s
           fail rule/M4.S.1: 10 of 'Min. vertical spacing between M4 : 24nm' at (54.85, 201.02) in vpu_vmem, ...
   FAIL  mutants      1 of 2 items passed, 1440 s
           fail all: 73.333 % (at least 85), 22 of 30 caught
   figures: synth_cells=20893 die_area_um2=21420 cell_area_um2=3620.7 power_mw=42.542 ir_drop_pct=0.511
            clock_skew_ns=0.0396 port_skew_ns=0.0241 setup_slack_ns=-0.020762 hold_slack_ns=-0.009416
   SIGNOFF FAIL vpu_vmem (not signed off): 22 passed; failed: mutants, routing, drc, lvs, slack, record

Passed: lock, placement, size, grid, structure, design, crossings, equiv,
electrical, parasitics, corners, macros, exceptions, clocks, constrained,
sdc, rtl, power, bench, coverage, ir and gatesim. The SRAMs' typical-only
views make the power (36.8 of the 42.5 mW are the macros' own), the IR drop
(0.51% against the level's 1.5%) and the paths through them estimates.

Diagnosis and next fixes:

- routing, drc and lvs have one cause. The 681 north pins on M3 and M5 sit
  0.14 um from the die edge against the core ring's M4 side, and the router
  left 110 markers there, seven of them shorts that the layout trace finds as
  five shorted nets. The next pass drops the ring (the followpins of the rows
  above and below the bank columns join the straps) and spreads the pins.
- slack, setup: seven lane request inputs (``mreq0_data``) into the port
  queue miss by up to 20.8 ps after their 777.7 ps outside budget; the
  queue's entry flops sit too far from the north pins. A placement keep-near
  or a flop stage at the pin.
- slack, hold: four scan-input paths from ``scan_in[6]`` miss by up to 9.4 ps.
  The partitions' functional SDC leaves the test enables free, so the scan
  paths count in func too. A hold ECO on the routed database.
- mutants: the vector memory's own draw catches 22 of 30. The survivors are in
  the same-row write merge of the bank arbiters (``joins_leader``,
  ``write_candidate``), a bank's priority mask and the scan enable stage.
  The merge only saves bank cycles, so the bench needs a throughput bound on
  merged stores, as the DMA rates got; the scan enable stage is held by the
  shift simulation, not the functional bench.
- record: rerun with ``--record``.
- The register skew that sign-off measures is 39.6 ps, above the 30 ps target.

The rerun with ``--record`` (21:03 to 21:28) gave the same verdict without the
record item, ``SIGNOFF FAIL vpu_vmem (not signed off): 22 passed; failed:
mutants, routing, drc, lvs, slack``, and wrote the vector memory's rows of
``runs/signoff.csv``. Every failed check has a row in ``signoff/pending``.

Our scan shift simulation on the routed vector memory's netlist (``make
scan-shift-vpu_vmem SCAN_STAGE=6_final``) passes: eight chains of 480 and
481 flops, four of them inverting, every one of the 3,844 scan flops in a chain, 0 mismatches.
