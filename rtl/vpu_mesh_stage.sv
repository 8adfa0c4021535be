// One register stage of the mesh pass-through, without reset
module vpu_mesh_stage (
  input  logic         vclk,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_ctrl,
  output logic [255:0] out_data,
  output logic [31:0]  out_ctrl
);

  // The link belongs to the cluster, so our resets must not cut it
  always_ff @(posedge vclk) begin
    out_data <= in_data;
    out_ctrl <= in_ctrl;
  end

endmodule
