module kokanee_vpu
  import vpu_pkg::*;
(
  input  logic          vclk,
  input  logic          vrst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // Cores
  input  logic          core0_in_valid,
  output logic          core0_in_ready,
  input  logic [31:0]   core0_in_instr,
  input  logic [63:0]   core0_in_scalar,
  output logic          core0_out_valid,
  input  logic          core0_out_ready,
  output logic [63:0]   core0_out_result,

  input  logic          core1_in_valid,
  output logic          core1_in_ready,
  input  logic [31:0]   core1_in_instr,
  input  logic [63:0]   core1_in_scalar,
  output logic          core1_out_valid,
  input  logic          core1_out_ready,
  output logic [63:0]   core1_out_result,

  input  logic          core2_in_valid,
  output logic          core2_in_ready,
  input  logic [31:0]   core2_in_instr,
  input  logic [63:0]   core2_in_scalar,
  output logic          core2_out_valid,
  input  logic          core2_out_ready,
  output logic [63:0]   core2_out_result,

  input  logic          core3_in_valid,
  output logic          core3_in_ready,
  input  logic [31:0]   core3_in_instr,
  input  logic [63:0]   core3_in_scalar,
  output logic          core3_out_valid,
  input  logic          core3_out_ready,
  output logic [63:0]   core3_out_result,

  // L2
  output logic          l2_req_valid,
  output logic          l2_req_write,
  output logic [39:4]   l2_req_addr,
  output logic [127:0]  l2_req_data,
  output logic [5:0]    l2_req_tag,
  input  logic          l2_credit,
  input  logic          l2_rsp_valid,
  output logic          l2_rsp_ready,
  input  logic [127:0]  l2_rsp_data,
  input  logic [5:0]    l2_rsp_tag,

  // Configuration ring
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [15:0]   ring_out_data,

  // Mesh pass-through
  input  logic [255:0]  mesh_in_data,
  input  logic [31:0]   mesh_in_ctrl,
  output logic [255:0]  mesh_out_data,
  output logic [31:0]   mesh_out_ctrl,

  // Scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
