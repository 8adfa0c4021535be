// Reset synchronizer: asserts at once, releases after two clock edges
module vpu_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic rst_stage1;
  logic rst_stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      rst_stage1 <= 1'b0;
      rst_stage2 <= 1'b0;
    end else begin
      rst_stage1 <= 1'b1;
      rst_stage2 <= rst_stage1;
    end
  end

  assign sync_rst_n = rst_stage2;

endmodule
