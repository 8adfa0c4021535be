// Operand collector registers of the three lane units, loaded from the banks a cycle after each grant
module vpu_lane_operands
  import vpu_pkg::*;
(
  input  logic                          vclk,
  input  logic                          scan_en,
  input  logic [LANE_BANKS-1:0][31:0]   read_data,
  input  logic [2:0][2:0]               capture,
  input  logic [2:0][2:0][2:0]          capture_bank,
  input  logic [2:0]                    load_scalar,
  input  logic [2:0][31:0]              scalar,
  output logic [2:0][2:0][31:0]         operand
);

  // Register a takes the scalar when the element does not read vs1. The memory unit's register a
  // holds the base address and stride.
  for (genvar u = 0; u < 3; u++) begin : g_unit
    for (genvar k = 0; k < 3; k++) begin : g_operand
      logic        operand_clk;
      logic        operand_enable;
      logic [31:0] value;

      if (k == 0) begin : g_scalar
        assign operand_enable = capture[u][k] || load_scalar[u];
      end else begin : g_read
        assign operand_enable = capture[u][k];
      end

      vpu_clock_gate u_gate (
        .clk         (vclk),
        .enable      (operand_enable),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
      );

      always_ff @(posedge operand_clk) begin
        if ((k == 0) && !capture[u][k]) begin
          value <= scalar[u];
        end else begin
          value <= read_data[capture_bank[u][k]];
        end
      end

      assign operand[u][k] = value;
    end
  end

endmodule
