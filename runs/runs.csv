run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct
lane-place-a,vpu_lane,3_4 repair stopped,-25.0,-22952.9,,,,,
lane-place-b,vpu_lane,3_place,-20.8,-45.0,10.1,,,6224.4,43.4
vmem-place-a,vpu_vmem,3_place,-0.2,-0.7,9.4,,,3228.0,43.8
top-place-a,kokanee_vpu,3_place,-252.1,-29236.2,9.9,,,3052.8,
lane-place-c,vpu_lane,3_place,-44.3,-431.5,9.7,,,6311.1,46.3
vmem-place-b,vpu_vmem,3_place,5.4,0.0,10.2,,,3227.6,44.6
lane-place-d,vpu_lane,3_place,6.3,0.0,10.8,,,4587.1,46.0
lane-place-e,vpu_lane,3_place,6.3,0.0,10.8,,,4587.1,46.0
vmem-place-c,vpu_vmem,3_place,-0.8,-1.4,10.4,,,3232.4,44.6
lane-place-f,vpu_lane,3_place,41.3,0.0,10.3,,,4554.3,45.8
top-place-b,kokanee_vpu,3_place,-381.0,-70022.3,11.7,,,3018.1,
top-place-c,kokanee_vpu,3_place,-234.0,-27467.2,11.8,,,,
top-place-d,kokanee_vpu,3_place,-235.4,-27535.6,12.0,,,3496.1,
top-place-e,kokanee_vpu,3_4 (3_5 failed),-73.3,-134.2,12.0,,,,
top-place-f,kokanee_vpu,3_place,-230.2,-28733.0,11.8,,,3496.0,
top-place-g,kokanee_vpu,3_place,21.2,0.0,12.0,,,3495.3,78.4
top-route-a,kokanee_vpu,5_1 grt stopped (figures at 4_cts),1.6,0.0,-5.4,3280 congested cells after 5 iterations,,,
top-place-h,kokanee_vpu,3_place,12.8,0.0,10.2,,,3544.1,78.4
lane-place-g,vpu_lane,3_place,11.3,0.0,10.4,,,4548.8,45.6
vmem-place-d,vpu_vmem,3_place,0.9,0.0,10.1,,,3239.6,44.7
lane-cts-a,vpu_lane,4_cts,13.3,0.0,6.4,,,4613.1,46.4
lane-cts-a,vpu_lane,5_1_grt,10.6,0.0,6.8,0,,4613.7,46.4
lane-cts-b,vpu_lane,4_cts,16.0,0.0,4.2,,,4624.8,46.5
lane-cts-b,vpu_lane,5_1_grt,16.5,0.0,6.4,0,,4625.2,46.5
vmem-grt-a,vpu_vmem,4_cts,-6.1,-46.2,5.8,,,3525.2,46.5
vmem-grt-a,vpu_vmem,5_1_grt failed (GRT-0116),,,,12,,,
lane-place-h,vpu_lane,3_place,26.8,0.0,10.0,,,4549.4,44.5
vmem-place-e,vpu_vmem,3_place,9.1,0.0,9.4,,,3245.6,42.0
vmem-cts-e,vpu_vmem,4_cts,-12.9,-184.9,4.9,,,3572.0,43.9
vmem-cts-f,vpu_vmem,4_cts,-18.2,-326.7,4.9,,,,
vmem-cts-f,vpu_vmem,5_1_grt,-32.2,-1698.7,5.9,0,,3620.7,44.1
lane-cts-d,vpu_lane,4_cts,10.7,0.0,-3.7,,,4681.6,45.7
lane-cts-d,vpu_lane,5_1_grt,-13.1,-13.5,-1.4,0,,4685.3,45.8
vmem-route-f,vpu_vmem,5_2_route at iteration 44 (running),,,,0,82,,
lane-route-d,vpu_lane,5_2_route at iteration 10 (running),,,,0,33,,
top-route-b,kokanee_vpu,5_2 drt stopped in pass 0 (timing at 5_1 grt),3.0,0.0,-84.7,1778 edges (26 cells reported),11671 (pass 0 at 80%),,
top-route-c,kokanee_vpu,3_place,23.2,0.0,10.0,,,,
top-route-c,kokanee_vpu,4_cts,0.0,0.0,-58.0,,,,
top-route-c,kokanee_vpu,5_1_grt (setup repair only),0.0,0.0,-75.3,25 cells over on M6 beside the east mesh pins,,,
lane-route-e,vpu_lane,6_final (router stopped at iteration 8),-13.5,-13.5,0.6,0,34,4685.3,45.8
vmem-route-g,vpu_vmem,6_final (router stopped at iteration 20),-22.9,-87.2,-8.8,0,110,3620.7,44.1
lane-signoff-a,vpu_lane,signoff (25 of 27 passed; routing and slack pending),-6.1,-6.1,-1.4,0,34,4685.3,45.8
vmem-signoff-a,vpu_vmem,signoff (22 of 27 passed; mutants routing drc lvs slack pending),-20.8,-67.2,-9.4,0,110,3620.7,44.1
top-route-c,kokanee_vpu,5_2_route stopped at iteration 18 (not converging),,,,,2067,,
lane-route-f,vpu_lane,3_place,57.0,0.0,9.8,,,4545.6,44.6
lane-route-f,vpu_lane,4_cts,17.3,0.0,4.1,,,4686.5,45.8
lane-route-f,vpu_lane,5_1_grt,25.4,0.0,6.0,0,,4692.5,45.9
lane-route-f,vpu_lane,6_final (router's result; the ECO's was worse),43.3,0.0,-6.0,0,6,4692.5,45.9
vmem-route-h,vpu_vmem,3_place,31.8,0.0,9.3,,,3242.0,42.0
vmem-route-h,vpu_vmem,4_cts,16.6,0.0,3.4,,,3573.2,43.9
vmem-route-h,vpu_vmem,5_1_grt,7.3,0.0,6.0,0,,3598.5,44.0
vmem-route-h,vpu_vmem,6_final (router's result; the ECO stopped in GRT-0232),-11.4,-26.4,-16.1,0,6,3598.5,44.0
lane-signoff-b,vpu_lane,signoff (23 passed; rtl and electrical failed; routing and slack open),43.3,0.0,-3.6,0,6,4692.5,45.9
vmem-signoff-b,vpu_vmem,signoff (22 passed; drc lvs electrical failed; routing and slack open),-11.4,-25.6,-21.6,0,6,3598.5,44.0
top-route-e,kokanee_vpu,3_place,46.7,0.0,10.1,,,,
top-route-e,kokanee_vpu,4_cts,17.1,0.0,-67.0,,,,
top-route-e,kokanee_vpu,5_1_grt,6.2,0.0,-50.3,0,,,
top-route-e,kokanee_vpu,5_2_route (router's result),8.9,,-53.3,0,0,,
top-route-e,kokanee_vpu,6_final (after the ECO),-37.8,-45.3,2.8,0,0,,
lane-route-g,vpu_lane,6_final (router's result),50.6,0.0,0.1,0,6,4689.7,45.9
vmem-route-i,vpu_vmem,6_final (router's result),-3.8,-3.8,-6.5,0,6,3597.5,44.0
top-route-e,kokanee_vpu,6_final (router's result; the ECO's had lost its patches),8.9,,-53.3,0,0,,
lane-signoff-c,vpu_lane,signoff (23 passed; routing and rtl open; the failed slack and electrical only asked to remove their rows),50.6,0.0,0.1,0,6,4689.7,45.9
vmem-signoff-c,vpu_vmem,signoff OPEN (24 passed; routing slack electrical open),-3.8,-3.8,-7.4,0,6,3597.5,44.0
top-signoff-a,kokanee_vpu,signoff (26 passed; slack electrical levels failed; IR 2.265% with the partitions loaded),30.0,,-53.3,0,0,3805.2,
top-signoff-b,kokanee_vpu,signoff (25 passed; ir slack electrical levels failed),30.0,,-53.3,0,0,3805.2,
lane-rtl-a,vpu_lane,3_place (synthesis with element registers; outline held),57.4,0.0,10.5,,,4580.7,44.8
top-grid-a,kokanee_vpu,3_place,-17.7,-17.7,9.8,,,,
top-grid-a,kokanee_vpu,4_cts,10.2,0.0,-69.5,,,,
top-grid-a,kokanee_vpu,5_1_grt (IR 0.445% on both rails on top-route-e's routed database with this grid),2.5,0.0,-40.1,0,,,
lane-eco1-a,vpu_lane,1_synth (revision B: 40622 cells and 3053 flops; revision A 40395 and 3041),,,,,,4769.3,
eco-stage-a,vpu_vmem,5_4_eco (ECO stage on vmem-route-i's database; signoff timing and electrical pass),5.5,0.0,2.4,0,6,3604.0,
top-cts-a,kokanee_vpu,5_1_grt t3 (estimate; the scan lockup latch borrows to 0.0 and registers have +16.7),0.0,0.0,0.3,0,,3864.7,
lane-cts-e,vpu_lane,5_1_grt (detailed route stopped for memory),10.3,0.0,12.0,0,,4737.4,46.1
vmem-cts-g,vpu_vmem,5_1_grt (detailed route killed for memory in pass 7 at 1 marker),-8.0,-8.5,10.0,0,,3812.3,45.0
lane-route-h,vpu_lane,6_final (ECO stage; 0 router markers),19.3,0.0,6.4,0,0,4778.5,46.4
eco2-phys-a,vpu_vmem,6_final (revision B: ECO 2 patched into vmem-route-i; 35 cells added; 201 router markers and 6 at sign-off),-4.3,-7.3,-6.5,,6,3600.8,44.0
lane-signoff-e,vpu_lane,signoff PASS (28 passed; rebuilt from an empty build folder; same figures as lane-signoff-d),19.3,0.0,6.4,0,0,4778.5,46.4
vmem-route-j,vpu_vmem,5_1_grt (rebuilt from an empty build folder),-138.0,-1837.4,4.5,0,,,
vmem-route-j,vpu_vmem,6_final (ECO stage; 2493 router markers after its router pass),-82.8,-1105.8,5.9,0,2493,3855.2,45.2
vmem-signoff-d,vpu_vmem,signoff FAIL (24 passed; lvs and electrical failed; routing and slack open),-82.0,-1079.2,5.9,0,,3855.2,45.2
top-route-f,kokanee_vpu,5_4_eco (ECO stage on the rebuilt top; one shift hold endpoint at FF),45.1,0.0,-7.2,0,0,,
vmem-route-k,vpu_vmem,5_1_grt trial (port hold chains spread evenly from pin to register; not kept),-85.8,-410.9,5.9,0,,3846.4,45.2
vmem-route-k,vpu_vmem,5_1_grt (port hold chains moved to their registers),13.5,0.0,8.8,0,,3821.8,45.1
lane-signoff-f,vpu_lane,signoff PASS (28 passed; rebuilt again from an empty build folder; same figures as lane-signoff-e),19.3,0.0,6.4,0,0,4778.5,46.4
vmem-route-k,vpu_vmem,5_3_fillcell (detailed route: 6 iterations; 0 markers),-21.6,-114.3,-6.3,0,0,,
vmem-route-k,vpu_vmem,5_4_eco (footprint ECO: 16 threshold-voltage swaps; every wire kept),7.4,0.0,1.0,0,0,3821.8,45.1
top-route-g,kokanee_vpu,5_1_grt (on the partitions' views from global routing),0.9,0.0,10.0,0,,,
top-route-g,kokanee_vpu,5_4_eco (ECO stage; timed on the partitions' final views),15.6,0.0,-7.5,0,0,,
top-route-g,kokanee_vpu,5_5_eco (shift-mode hold pass: 2 threshold-voltage swaps),15.6,0.0,2.1,0,0,,
vmem-signoff-e,vpu_vmem,signoff PASS (28 passed; a first run failed only on three pending rows that no longer failed),7.4,0.0,1.0,0,0,3821.8,45.1
top-signoff-c,kokanee_vpu,signoff FAIL (23 passed; crossings and clocks failed; slack electrical and ir failed only on pending rows; levels open),15.6,0.0,2.1,0,0,3830.7,
top-route-g,kokanee_vpu,5_6_eco (clock ECO: 3 mesh output registers off two repair buffers; 0 markers),15.3,0.0,2.0,0,0,,
top-signoff-d,kokanee_vpu,signoff FAIL (28 passed; clocks failed: three mesh output registers 60.4 ps from the mean against 55.6 ps),15.3,0.0,2.0,0,0,3830.6,
top-route-h,kokanee_vpu,5_6_eco (clock ECO: 3 mesh output registers to a leaf 13 to 16 um away; 0 markers),15.3,0.0,2.0,0,0,,
top-signoff-e,kokanee_vpu,signoff PASS (29 passed),15.3,0.0,2.0,0,0,3830.6,
lane-eco1-b,vpu_lane,5_3_fillcell (revision B: ECO 1 patched into revision A's routed lane; 124 cells added and 0 moved; timing not run),,,,,0,,
revb-a,vpu_lane_b,signoff PASS (29 passed; ECO 1: 124 cells added and 0 moved),19.1,0.0,6.5,0,0,4794.8,
revb-a,vpu_vmem_b,5_2_eco_apply stopped (ECO 2: 35 cells added; the router lost a scan input's access point and stood at 1475 markers),,,,,1475,,
clean-a,vpu_lane,signoff PASS (29 passed; make signoff from a clean checkout at 7187ef9),19.3,0.0,6.4,0,0,4778.5,
clean-a,vpu_vmem,signoff PASS (29 passed; make signoff from a clean checkout at 7187ef9),7.4,0.0,1.0,0,0,3821.8,
clean-a,vpu_lane_b,signoff PASS (30 passed; ECO 1: 124 cells added and 0 moved),19.1,0.0,6.5,0,0,4794.8,
clean-a,vpu_vmem_b,signoff FAIL (routing: stale pending row; record: no row); every net routed again; 675 router markers,9.5,0.0,0.1,0,675,3825.1,
revb-b,vpu_vmem_b,5_2_eco_apply (ECO 2 patch without the tree's non-default rules; 35 cells added and 0 moved; 0 markers),,,,,0,,
revb-b,vpu_vmem_b,signoff PASS (29 passed; ECO 2: 35 cells added and 0 moved),7.3,0.0,1.0,0,0,3825.1,
clean-a,kokanee_vpu,signoff FAIL (27 passed; crossings: chain 7 ends on another ring flop; slack: hold after the clock ECO; record),52.6,0.0,-20.8,0,0,3818.0,
clean-a,kokanee_vpu,signoff PASS after the timing ECO once more after the clock ECO (29 passed),52.6,0.0,5.9,0,0,3818.9,
clean-a,kokanee_vpu_b,signoff FAIL (28 passed; frozen: start is the layout itself; levels: a stale pending row),,,,0,0,,
lane-skew-a,vpu_lane,6_final after the clock ECO (23 registers moved; skew 40.1 ps at SS against 31.9 before),19.3,0.0,6.5,,0,,
clean-b,vpu_lane,signoff PASS (29 passed) and release PASS (29 passed),19.3,0.0,6.4,0,0,,46.4
clean-b,vpu_vmem,signoff PASS (29 passed) and release PASS (29 passed),7.4,0.0,1.0,0,0,,45.1
clean-b,vpu_lane_b,signoff PASS (30 passed; ECO 1: 124 cells added and 0 moved) and release PASS,19.1,0.0,6.5,0,0,,46.5
clean-b,vpu_vmem_b,signoff PASS (30 passed; ECO 2: 35 cells added and 0 moved) and release PASS,7.3,0.0,1.0,0,0,,45.1
clean-c,vpu_lane,signoff PASS (29 passed) and release PASS (29 passed),19.3,0.0,6.4,0,0,,46.4
clean-c,vpu_vmem,signoff PASS (29 passed) and release PASS (29 passed),7.4,0.0,1.0,0,0,,45.1
clean-c,vpu_lane_b,signoff PASS (30 passed; ECO 1: 124 cells added and 0 moved) and release PASS,19.1,0.0,6.5,0,0,,46.5
clean-c,vpu_vmem_b,signoff PASS (30 passed; ECO 2: 35 cells added and 0 moved) and release PASS,7.3,0.0,1.0,0,0,,45.1
clean-c,kokanee_vpu,5_4 ECO routed once with the clock moves (106 cells added; 350 router markers after a second router pass),51.9,0.0,4.4,,350,,
clean-c,kokanee_vpu,5_7 reroute of the marked nets without non-default rules (0 markers),53.1,0.0,3.6,,0,,
clean-c,kokanee_vpu,signoff PASS (30 passed) and release PASS (30 passed),53.1,0.0,3.6,0,0,3818.3,
clean-c,kokanee_vpu_b,signoff PASS (30 passed) and release PASS (30 passed),53.1,0.0,3.6,0,0,3818.3,
clean-d,vpu_lane,signoff PASS (29 passed) and release PASS (29 passed); figures as clean-c,19.3,0.0,6.4,0,0,4778.5,
clean-d,vpu_vmem,signoff PASS (29 passed) and release PASS (29 passed); figures as clean-c,7.4,0.0,1.0,0,0,3821.8,
clean-d,vpu_vmem_b,signoff PASS (30 passed) and release PASS (30 passed),7.3,0.0,1.0,0,0,3825.1,
clean-d,vpu_lane_b,patch session killed by the out-of-memory killer,,,,,,,
skew-level-a,vpu_lane,6_final on a copy of clean-c with clock levelling (register skew 25.4 ps SS / 19.8 ps FF),19.3,0.0,6.4,,0,,
skew-level-a,vpu_vmem,6_final on a copy of clean-c with clock levelling (register skew 27.5 ps SS / 27.5 ps FF),7.4,0.0,2.3,,0,,
clean-e,vpu_lane,signoff PASS (29 passed) and release PASS (29 passed); clock levelling in the ECO stage (register skew 25.4 ps SS / 19.8 ps FF),19.3,0.0,6.4,0,0,4778.5,46.4
clean-e,vpu_vmem,signoff PASS (29 passed) and release PASS (29 passed); clock levelling in the ECO stage (register skew 27.5 ps SS / 27.5 ps FF),7.4,0.0,2.3,0,0,3821.8,45.1
clean-e,kokanee_vpu,5_3 routed (ECO before: SS setup 16.3 ps; hold -23.9 ps SS / -13.5 ps FF; 13 slew pins),16.3,0.0,-23.9,,,,
top-latch-a,kokanee_vpu,report-only ECO session on clean-c's top with the lockup latch moved beside a leaf (latch about +10.5 ps SS estimated; ECO figures after legalization),52.2,0.0,6.0,,,,
clean-e,vpu_lane_b,signoff PASS (30 passed) and release PASS (30 passed); register skew 24.5 ps SS / 20.0 ps FF,,,,,,,
clean-e,vpu_vmem_b,signoff PASS (30 passed) and release PASS (30 passed); register skew 27.2 ps SS,,,,,,,
clean-e,kokanee_vpu,after the ECO and its hold passes (642 markers after the ECO router pass; 0 after the reroute),8.9,0.0,0.5,,0,,
clean-e,kokanee_vpu,signoff FAIL and release FAIL (27 passed; hold FF -4.5 ps on DMA control scan links; port_skew 58.9 ps on moved mesh stage 2 registers; record: setup),5.4,0.0,-4.5,0,0,3790.4,
clean-f,vpu_lane,signoff PASS (29 passed) and release PASS (29 passed) with the mended top RTL in the bench (workload 6.184; sign-off clock skew 25.4 ps),19.3,0.0,6.4,0,0,4778.5,46.4
clean-f,vpu_vmem,signoff PASS (29 passed) and release PASS (29 passed) with the mended top RTL in the bench (workload 6.184; sign-off clock skew 27.5 ps),7.4,0.0,2.3,0,0,3821.8,45.1
clean-f,kokanee_vpu,5_3 routed (ECO before: SS setup -2.9 ps; hold -10.0 ps SS / -5.9 ps FF; 36 slew pins),-2.9,-4.5,-10.0,,0,,
clean-f,kokanee_vpu,after the ECO (234 cells; sixth router attempt; 2218 markers) and the functional hold pass,9.2,0.0,5.2,,2218,,
clean-f,kokanee_vpu,after the final stage's reroute (0 markers),8.7,0.0,2.8,,0,,
clean-f,vpu_vmem_b,signoff PASS (30 passed) and release PASS (30 passed),,,,,,,
clean-f,vpu_lane_b,signoff FAIL (29 passed; mutants 25 of 30),,,,,,,
clean-f,kokanee_vpu,release run: slack PASS; clocks FAIL (port_skew 98.6 ps SS, 65 of 1525 port registers over 55.6 ps); sign-off run killed out of memory,,,,,,,
clean-f,kokanee_vpu,release FAIL (28 passed; clocks: port_skew 98.6 ps SS; record: cells +7.6% and setup 8.7 ps against 52.6 ps recorded); flat func SS setup 7.4 hold 5.3 / FF hold 2.5,8.7,0.0,2.5,,0,4074.5,
clean-g,kokanee_vpu,4_cts tree step with late leaves (12 late leaves and clock gates; 114 branch buffers; port registers -23.9 to +32.7 ps SS by estimate),,,,,,,
clean-g,kokanee_vpu,5_3 routed (ECO before: SS setup +5.0 ps; hold -20.0 ps SS / -13.3 ps FF; 20 slew pins; port registers -53.8 to +45.3 ps SS),5.0,0.0,-20.0,,0,,
clean-g,kokanee_vpu,after the ECO (port levelling 2 swaps; 60 cells; one DRT-1231 restart; 362 markers),4.0,0.0,3.2,,362,,
clean-g,kokanee_vpu,after the final stage's reroute (0 markers),4.2,0.0,2.0,,0,4092.7,
clean-g,vpu_lane,signoff PASS (29 passed) and release PASS (29 passed) at a3e8f28 and again at a9a166a,19.3,0.0,6.4,0,0,4778.5,46.4
clean-g,vpu_vmem,signoff PASS (29 passed) and release PASS (29 passed) at a3e8f28 and again at a9a166a,7.4,0.0,2.3,0,0,3821.8,45.1
clean-g,vpu_lane_b,signoff PASS (30 passed) and release PASS (30 passed; mutants with the cases of 4cad0b6),,,,,,,
clean-g,vpu_vmem_b,signoff PASS (30 passed) and release PASS (30 passed) by hand after the patch's rerun,,,,,,,
clean-g,kokanee_vpu,signoff PASS (30 passed) and release PASS (30 passed); port_skew 44.1 ps; crossing entry of 70b492c,4.2,0.0,2.0,,0,4092.7,
clean-g,kokanee_vpu_b,signoff OPEN (29 passed; record open) then PASS (30 passed) and release PASS (30 passed) at dc2ac3c after the record,4.2,0.0,2.0,,0,4092.7,
