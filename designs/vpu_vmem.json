{
  "top": "vpu_vmem",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/vpu_sync.sv",
    "rtl/vpu_reset_sync.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_scan_enable.sv",
    "rtl/vpu_sram_256x64.sv",
    "rtl/vpu_vmem_queue.sv",
    "rtl/vpu_vmem_bank.sv",
    "rtl/vpu_vmem_dma.sv",
    "rtl/vpu_vmem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "vrst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kokanee_vpu_tb",
    "files": [
      "rtl/vpu_sram_256x32.sv",
      "rtl/vpu_alu_adder.sv",
      "rtl/vpu_alu.sv",
      "rtl/vpu_fma.sv",
      "rtl/vpu_lane_issue.sv",
      "rtl/vpu_lane_operands.sv",
      "rtl/vpu_lane_mem.sv",
      "rtl/vpu_lane.sv",
      "rtl/vpu_core_port.sv",
      "rtl/vpu_decode.sv",
      "rtl/vpu_broadcast.sv",
      "rtl/vpu_result_queue.sv",
      "rtl/vpu_dma_control.sv",
      "rtl/vpu_ring_node.sv",
      "rtl/vpu_ring_regs.sv",
      "rtl/vpu_mesh_stage.sv",
      "rtl/kokanee_vpu.sv",
      "tb/vpu_tb_core.sv",
      "tb/vpu_tb_l2.sv",
      "tb/vpu_tb_ring.sv",
      "tb/vpu_tb_mesh.sv",
      "tb/vpu_tb_watchdog.sv",
      "tb/kokanee_vpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_vmem",
    "plusargs": [
      "+test=isa",
      "+test=memory",
      "+test=workload",
      "+test=hazards",
      "+test=dma",
      "+test=vreset",
      "+test=ringreset",
      "+test=limits",
      "+test=ring",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpu.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpu_vmem/config.mk",
    "sdc": [
      "constraints/vpu_vmem_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elem_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
