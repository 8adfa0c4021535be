name,figure,value
kokanee_vpu,bench_cycles,8362
kokanee_vpu,bench_elem_ops_per_cycle,6.184
kokanee_vpu,cell_area_um2,4092.69
kokanee_vpu,core_area_um2,115893
kokanee_vpu,die_area_um2,116756
kokanee_vpu,excepted_endpoints,130
kokanee_vpu,exceptions,10
kokanee_vpu,hold_slack_ns,0.002014
kokanee_vpu,max_delays_ns,1.111
kokanee_vpu,period_ns,1.111
kokanee_vpu,power_mw,208.391
kokanee_vpu,setup_slack_ns,0.004181
kokanee_vpu,synth_cells,17679
kokanee_vpu,timed_endpoints,23032
kokanee_vpu,wire_length_um,434863
kokanee_vpu_b,bench_cycles,8353
kokanee_vpu_b,bench_elem_ops_per_cycle,6.183
kokanee_vpu_b,cell_area_um2,4092.69
kokanee_vpu_b,core_area_um2,115893
kokanee_vpu_b,die_area_um2,116756
kokanee_vpu_b,excepted_endpoints,130
kokanee_vpu_b,exceptions,10
kokanee_vpu_b,hold_slack_ns,0.002014
kokanee_vpu_b,max_delays_ns,1.111
kokanee_vpu_b,period_ns,1.111
kokanee_vpu_b,power_mw,208.6
kokanee_vpu_b,setup_slack_ns,0.004181
kokanee_vpu_b,synth_cells,17679
kokanee_vpu_b,timed_endpoints,23032
kokanee_vpu_b,wire_length_um,434863
vpu_lane,bench_cycles,8362
vpu_lane,bench_elem_ops_per_cycle,6.184
vpu_lane,cell_area_um2,4778.48
vpu_lane,core_area_um2,16497.4
vpu_lane,die_area_um2,16803.7
vpu_lane,excepted_endpoints,0
vpu_lane,exceptions,2
vpu_lane,hold_slack_ns,0.006445
vpu_lane,period_ns,1.111
vpu_lane,power_mw,38.2643
vpu_lane,setup_slack_ns,0.019263
vpu_lane,synth_cells,40387
vpu_lane,timed_endpoints,19064
vpu_lane,wire_length_um,238339
vpu_lane_b,bench_cycles,8353
vpu_lane_b,bench_elem_ops_per_cycle,6.183
vpu_lane_b,cell_area_um2,4794.79
vpu_lane_b,core_area_um2,16497.4
vpu_lane_b,die_area_um2,16803.7
vpu_lane_b,excepted_endpoints,0
vpu_lane_b,exceptions,2
vpu_lane_b,hold_slack_ns,0.006493
vpu_lane_b,period_ns,1.111
vpu_lane_b,power_mw,38.3145
vpu_lane_b,setup_slack_ns,0.019094
vpu_lane_b,synth_cells,40614
vpu_lane_b,timed_endpoints,19136
vpu_lane_b,wire_length_um,241775
vpu_vmem,bench_cycles,8362
vpu_vmem,bench_elem_ops_per_cycle,6.184
vpu_vmem,cell_area_um2,3821.75
vpu_vmem,core_area_um2,21089
vpu_vmem,die_area_um2,21420.1
vpu_vmem,excepted_endpoints,0
vpu_vmem,exceptions,2
vpu_vmem,hold_slack_ns,0.001004
vpu_vmem,period_ns,1.111
vpu_vmem,power_mw,44.1691
vpu_vmem,setup_slack_ns,0.0074
vpu_vmem,synth_cells,20891
vpu_vmem,timed_endpoints,25696
vpu_vmem,wire_length_um,256493
vpu_vmem_b,bench_cycles,8353
vpu_vmem_b,bench_elem_ops_per_cycle,6.183
vpu_vmem_b,cell_area_um2,3825.06
vpu_vmem_b,core_area_um2,21089
vpu_vmem_b,die_area_um2,21420.1
vpu_vmem_b,excepted_endpoints,0
vpu_vmem_b,exceptions,2
vpu_vmem_b,hold_slack_ns,0.001008
vpu_vmem_b,period_ns,1.111
vpu_vmem_b,power_mw,44.1701
vpu_vmem_b,setup_slack_ns,0.007346
vpu_vmem_b,synth_cells,20533
vpu_vmem_b,timed_endpoints,25696
vpu_vmem_b,wire_length_um,257023
