// Scan enable pipeline of plain flops, which stay out of the scan chains
module vpu_scan_enable #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic scan_en_in,
  output logic scan_en_out
);

  logic [STAGES-1:0] scan_enable_stage;

  // No reset, so that the enable follows its pin whatever the reset does
  always_ff @(posedge clk) begin
    scan_enable_stage[0] <= scan_en_in;
    for (int stage = 1; stage < STAGES; stage++) begin
      scan_enable_stage[stage] <= scan_enable_stage[stage - 1];
    end
  end

  assign scan_en_out = scan_enable_stage[STAGES-1];

endmodule
