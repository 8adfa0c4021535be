// Watchdog: a case that runs past its cycle budget has hung
module vpu_tb_watchdog (
  input  logic         vclk,
  input  logic         active,
  input  logic [31:0]  limit,
  output logic         expired
);

  int count = 0;

  initial expired = 1'b0;

  always @(posedge vclk) begin
    if (!active) begin
      count = 0;
      expired <= 1'b0;
    end else begin
      count++;
      if (count > int'(limit)) expired <= 1'b1;
    end
  end

endmodule
