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
hold = { scan_en = 0, "SDF*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the database; scan_en is 0 in the functional mode, and so is the pipelined enable at every scan flop"

[[macro]]
name = "vpu_lane"
lef = "build/flow/vpu_lane/results/asap7/vpu_lane/base/views/vpu_lane.lef"
gds = "build/flow/vpu_lane/results/asap7/vpu_lane/base/6_final.gds"
lib = { slow = "build/flow/vpu_lane/results/asap7/vpu_lane/base/views/vpu_lane_WC.lib", typical = "build/flow/vpu_lane/results/asap7/vpu_lane/base/views/vpu_lane_TC.lib", fast = "build/flow/vpu_lane/results/asap7/vpu_lane/base/views/vpu_lane_BC.lib" }

[[macro]]
name = "vpu_vmem"
lef = "build/flow/vpu_vmem/results/asap7/vpu_vmem/base/views/vpu_vmem.lef"
gds = "build/flow/vpu_vmem/results/asap7/vpu_vmem/base/6_final.gds"
lib = { slow = "build/flow/vpu_vmem/results/asap7/vpu_vmem/base/views/vpu_vmem_WC.lib", typical = "build/flow/vpu_vmem/results/asap7/vpu_vmem/base/views/vpu_vmem_TC.lib", fast = "build/flow/vpu_vmem/results/asap7/vpu_vmem/base/views/vpu_vmem_BC.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the vclk part of scan chain 7 and its ring_clk segment, open while vclk is low"
