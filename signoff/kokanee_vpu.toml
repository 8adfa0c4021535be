include = "signoff/kokanee_vpu.limits.toml"
design = "designs/kokanee_vpu.json"

[files]
synth = "build/flow/kokanee_vpu/results/asap7/kokanee_vpu/base/1_2_yosys.v"
odb = "build/flow/kokanee_vpu/results/asap7/kokanee_vpu/base/6_final.odb"
gds = "build/flow/kokanee_vpu/results/asap7/kokanee_vpu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kokanee_vpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokanee_vpu_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the database; scan_en is 0 in the functional mode"
