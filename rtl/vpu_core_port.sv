// Core instruction port with a two-entry skid buffer, so that in_ready comes from a flop
module vpu_core_port (
  input  logic        vclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_instr,
  input  logic [63:0] in_scalar,

  output logic        head_valid,
  output logic [31:0] head_instr,
  output logic [63:0] head_scalar,
  input  logic        head_take,

  output logic        mem_accepted
);

  logic        ready_q;
  logic        skid_valid;
  logic [31:0] skid_instr;
  logic [63:0] skid_scalar;
  logic        accept;
  logic        head_load;
  logic        skid_load;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        head_clk;
  logic        skid_clk;
  logic        opcode_is_memory;

  // Ready is held low through the internal reset
  assign in_ready = ready_q & rst_n;
  assign accept = in_valid & in_ready;

  // Buffer control
  assign head_load = (accept && (!head_valid || head_take)) || (head_take && skid_valid);
  assign skid_load = accept && head_valid && !head_take;
  assign head_valid_next = accept || skid_valid || (head_valid && !head_take);
  assign skid_valid_next = skid_load || (skid_valid && !head_take);

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next;
    end
  end

  // Entries
  vpu_clock_gate u_head_gate (
    .clk        (vclk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  vpu_clock_gate u_skid_gate (
    .clk        (vclk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  // While the skid entry is full, ready is low, so the head refills from it
  always_ff @(posedge head_clk) begin
    head_instr <= skid_valid ? skid_instr : in_instr;
    head_scalar <= skid_valid ? skid_scalar : in_scalar;
  end

  always_ff @(posedge skid_clk) begin
    skid_instr <= in_instr;
    skid_scalar <= in_scalar;
  end

  // LOAD-FP and STORE-FP, counted for the DMA ordering
  assign opcode_is_memory = !in_instr[6] && (in_instr[4:0] == 5'b00111);

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      mem_accepted <= 1'b0;
    end else begin
      mem_accepted <= accept & opcode_is_memory;
    end
  end

endmodule
