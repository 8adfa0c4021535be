include = "signoff/vpu_vmem.limits.toml"
design = "designs/vpu_vmem.json"

[files]
synth = "build/flow/vpu_vmem/results/asap7/vpu_vmem/base/1_2_yosys.v"
odb = "build/flow/vpu_vmem/results/asap7/vpu_vmem/base/6_final.odb"
gds = "build/flow/vpu_vmem/results/asap7/vpu_vmem/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vpu_vmem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_vmem_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
