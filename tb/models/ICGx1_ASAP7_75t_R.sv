// Clock gate cell for make bench; the kit's own model needs specify support that Verilator lacks
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = ENA || SE;
  end

  assign GCLK = CLK && enable;

endmodule
