include = "signoff/kokanee_vpu.limits.toml"
design = "designs/kokanee_vpu.json"
patience = 3                       # the top holds five hardened blocks; its tools get three times the time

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
hold = { scan_en = 0, "SDF*/SE" = 0, "u_lane0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the database; scan_en is 0 in the functional mode, and so is the pipelined enable at every scan flop. Lane 0's scan inputs follow the top's own chain segment after stitching, and a partition reads them only with its scan enable high"

# Each partition loads the top's grid with the power of its own sign-off run (lane-signoff-f,
# vmem-signoff-e), SRAMs included. The figures are written here because the default reads the
# partition's report, and a top run beside the partitions' runs found none and loaded them with 0 W.
[power]
macro_mw.vpu_lane = 38.264
macro_mw.vpu_vmem = 44.169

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

# Clock-domain crossings

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["u_ring_node.request", "u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write", "u_ring_regs.acknowledge", "u_ring_regs.read_data", "scan_lockup", "u_scan_enable_top.scan_en_out"]
reason = "in shift both clocks come from the tester at 10 ns and every scanned flop takes its scan input, so the synchronizers' second stages are chain links; chain 7 enters the ring_clk segment through the lockup latch"

[[crossing]]
scheme = "reset"
from = ["vrst_n"]
to = ["u_vclk_reset_sync.rst_stage1", "u_vclk_reset_sync.sync_rst_n"]
reason = "the cluster's vclk reset, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.rst_stage1", "u_ring_reset_sync.sync_rst_n"]
reason = "the ring's reset, asserted asynchronously and released through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
to = ["u_ring_regs.u_request_sync.sync_stage1"]
reason = "four-phase request from the ring node to the vclk registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.acknowledge"]
to = ["u_ring_node.u_acknowledge_sync.sync_stage1"]
reason = "four-phase acknowledge from the vclk registers to the ring node"

[[crossing]]
scheme = "other"
from = ["u_ring_node.u_acknowledge_sync.sync_out"]
to = ["scan_out"]
reason = "the ring_clk segment ends scan chain 7, and the tester reads scan_out[7] only in shift. Which ring node flop comes last follows the placement of the stitched chain: on the layout of clean-g it is the acknowledge synchronizer's output flop; on clean-a it was response_data[7], on top-route-g request_address[9], and before that request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "held by the ring node from the request's rise to the acknowledge, and taken only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.read_data"]
to = ["u_ring_node.response_data"]
reason = "held by the registers while the acknowledge is high, also in a vclk reset, and taken only after the synchronized acknowledge"
