top-signoff-e: the top signed off
=================================

``signoff run signoff/kokanee_vpu.toml --record --out build/signoff/kokanee_vpu -j 6``
on the final database of top-route-h (01:51 to 02:40), with the clocks row
removed from ``signoff/pending`` beforehand. The partitions' results are
those of lane-signoff-f and vmem-signoff-e.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 462 s
           port_skew/func/SS/vclk: 0.049533 ns (at most 0.05555), u_mesh_stage1/out_data[209]$_DFF_P_/CLK at 0.3962, mean 0.4458; 0 of 1524 port registers over
           port_skew/func/TT/vclk: 0.048021 ns, u_mesh_stage2/out_ctrl[1]$_DFF_P_/CLK at 0.3874, mean 0.3394
           port_skew/func/FF/vclk: 0.050689 ns, u_mesh_stage2/out_ctrl[1]$_DFF_P_/CLK at 0.3308, mean 0.2802
   PASS  drc          3 of 3 items passed, 2451 s
   PASS  levels, lvs, ir, mutants, crossings, slack, electrical and the rest
   figures: ... power_mw=207.2 period_ns=1.111 setup_slack_ns=0.015343 hold_slack_ns=0.002008 ...
   SIGNOFF PASS kokanee_vpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With this run all three levels of revision A pass on the databases of this
build. The margin on the port registers is thin: the farthest now lie 49.5
ps before the mean at SS (a mesh stage 1 output register) and 50.7 ps after
it at FF (``u_mesh_stage2/out_ctrl[1]``), against 55.6 ps.

Our own checks on this database and the partitions' final ones:

.. code-block:: text

   SCAN PASS through the whole hierarchy: 19,604 scan flops (make scan-shift-kokanee_vpu SCAN_STAGE=6_final)
   IR TOTAL PASS   ir_total_VDD_pct 0.958, ir_total_VSS_pct 0.923
   TARGET kokanee_vpu  channel_width_um 11.934 PASS; slvt_pct 16.1 PASS
   TARGET kokanee_vpu  port_register_offset_SS_ps 113.2 FAIL; FF 98.2 FAIL (scan_lockup/CLK; the top's own sinks spread 162.7 ps at SS)
   TARGET vpu_lane     clock_skew_SS_ps 31.9 FAIL, the rest PASS
   TARGET vpu_vmem     clock_skew_SS_ps 46.1 FAIL, FF 34.3 FAIL, the rest PASS
   FLAT TARGET setup_func_SS_ps   -8.0  FAIL   (rst_n$_DFF_P_ -> l2_req_valid)
   FLAT TARGET hold_func_SS_ps    -8.6  FAIL   (scan_in[3] -> g_thread[1].u_core_port/skid_scalar[11])
   FLAT TARGET hold_func_FF_ps    -4.3  FAIL   (core1_in_scalar[54] -> g_thread[1].u_core_port/skid_scalar[54])
   FLAT TARGET port_register_offset_SS_ps 136.5 FAIL; FF 113.5 FAIL
   FLAT NOTE func SS: mean vclk arrival 422.4 ps over 19512 flops
   FLAT NOTE func FF: mean vclk arrival 264.9 ps over 19512 flops

Every flat hold miss is now at an input port of the top into the top's own
registers (core ports, ``scan_in`` and ``mesh_in_data``), 15 endpoints in the
functional mode. The top's sign-off times the same paths with +2.0 ps or
more. The difference is the reference of the port budgets: the SDC counts
them from the mean clock arrival over the registers it sees, which at the
top are its own (445.8 ps at SS, 280.2 ps at FF), and in the flat netlist
are all 19,512 flops (422.4 ps and 264.9 ps). With the reference 23.4 ps
and 15.3 ps earlier, every input budget moves earlier by that much, which
takes the hold slack of the fastest input paths below zero. Which mean the
chip's budgets refer to is an integration question. The integration notes
give the top's own, so the flat check is the stricter reading, and its
misses stay in ``signoff/pending`` (flat_timing).

The scan shift, the IR total and the targets that pass were not changed by
the clock ECO, which moved three clock pins and rerouted two nets. The 369
top drivers without parasitics that ``make targets`` notes are the tree
builder's dummy loads (``clkload*``) and lane outputs that the top leaves
open (for example ``u_lane1/lstat_result_data[*]``), read with
``report_parasitic_annotation -report_unannotated``.
