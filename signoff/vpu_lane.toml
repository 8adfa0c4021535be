include = "signoff/vpu_lane.limits.toml"
design = "designs/vpu_lane.json"

[files]
synth = "build/flow/vpu_lane/results/asap7/vpu_lane/base/1_2_yosys.v"
odb = "build/flow/vpu_lane/results/asap7/vpu_lane/base/6_final.odb"
gds = "build/flow/vpu_lane/results/asap7/vpu_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_lane_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
