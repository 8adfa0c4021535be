// Result queue of one thread. Entries are reserved in program order when
// decode accepts a vset* or a move to the core. vset* answers and dropped
// moves arrive filled, and lane 0's move results fill the oldest entry still
// waiting. The head entry moves to the output register once it is filled.
module vpu_result_queue (
  input  logic        vclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Reservation by decode
  input  logic        reserve,
  input  logic        reserve_filled,
  input  logic        reserve_boxed,
  input  logic [31:0] reserve_data,
  output logic        space,

  // Move results from lane 0
  input  logic        fill_valid,
  input  logic [31:0] fill_data,

  // Core
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_result
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_filled;
  logic [DEPTH-1:0]       entry_boxed;
  logic [DEPTH-1:0][31:0] entry_data;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic                   out_valid_q;

  assign space = !entry_valid[tail];

  // Oldest entry still waiting for lane 0
  logic [1:0] fill_index;

  always_comb begin
    fill_index = head;
    for (int offset = DEPTH - 1; offset >= 0; offset--) begin
      if (entry_valid[2'(head + 2'(offset))] && !entry_filled[2'(head + 2'(offset))]) begin
        fill_index = 2'(head + 2'(offset));
      end
    end
  end

  // Head to output register
  logic pop;

  assign pop = entry_valid[head] && entry_filled[head] && (!out_valid_q || out_ready);

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= 2'd0;
      tail <= 2'd0;
      out_valid_q <= 1'b0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (reserve && tail == 2'(index)) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && head == 2'(index)) begin
          entry_valid[index] <= 1'b0;
        end
      end
      if (reserve) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      out_valid_q <= pop || (out_valid_q && !out_ready);
    end
  end

  // Entries
  logic [DEPTH-1:0] reserve_here;
  logic [DEPTH-1:0] fill_here;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      reserve_here[index] = reserve && tail == 2'(index);
      fill_here[index] = fill_valid && fill_index == 2'(index);
    end
  end

  always_ff @(posedge vclk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (reserve_here[index]) begin
        entry_filled[index] <= reserve_filled;
        entry_boxed[index] <= reserve_boxed;
      end else if (fill_here[index]) begin
        entry_filled[index] <= 1'b1;
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [31:0] data;

    vpu_clock_gate u_data_gate (
      .clk        (vclk),
      .enable     (reserve_here[index] || fill_here[index]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= reserve_here[index] ? reserve_data : fill_data;
    end

    assign entry_data[index] = data;
  end

  // Output register; vfmv.f.s is NaN-boxed, everything else sign-extended
  logic out_clk;

  vpu_clock_gate u_out_gate (
    .clk        (vclk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  logic [31:0] head_data;
  logic        head_boxed;

  assign head_data = entry_data[head];
  assign head_boxed = entry_boxed[head];

  always_ff @(posedge out_clk) begin
    out_result[31:0] <= head_data;
    out_result[63:32] <= head_boxed ? 32'hFFFF_FFFF : {32{head_data[31]}};
  end

  assign out_valid = out_valid_q && rst_n;

endmodule
