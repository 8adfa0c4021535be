name,figure,value
vpu_lane,bench_cycles,8623
vpu_lane,bench_elem_ops_per_cycle,6.359
vpu_lane,cell_area_um2,4685.31
vpu_lane,core_area_um2,16519
vpu_lane,die_area_um2,16825.4
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,-0.001354
vpu_lane,period_ns,1.111
vpu_lane,power_mw,38.0883
vpu_lane,setup_slack_ns,-0.006082
vpu_lane,synth_cells,40017
vpu_lane,timed_endpoints,19059
vpu_lane,wire_length_um,234153
