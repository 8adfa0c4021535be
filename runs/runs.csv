run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct
lane-place-a,vpu_lane,3_4 repair stopped,-25.0,-22952.9,,0.10,,,
lane-place-b,vpu_lane,3_place,-20.8,-45.0,10.1,0.10,,6224.4,43.4
vmem-place-a,vpu_vmem,3_place,-0.2,-0.7,9.4,0.10,,3228.0,43.8
top-place-a,kokanee_vpu,3_place,-252.1,-29236.2,9.9,0.10,,3052.8,
