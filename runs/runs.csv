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
top-route-b,kokanee_vpu,5_2 drt stopped in pass 0 (timing at 5_1 grt),3.0,0.0,-84.7,1778 edges (26 cells reported),11671 (pass 0 at 80%),,
