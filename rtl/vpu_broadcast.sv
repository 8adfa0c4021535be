// Broadcast of decoded instructions to the four lanes, in two stages. A
// round-robin arbiter picks one thread's decoded instruction per cycle when
// every lane has an issue-table credit and the thread's memory ordering
// allows it. The second stage works out each lane's element count and base
// address into that lane's broadcast register. A store, and any memory
// instruction behind a store, waits until the thread has no memory
// instruction in flight in any lane. A load goes beside older loads of its
// thread only when it is unit-stride and its words lie outside theirs.
// Other loads wait like a store, because the lanes' request queues reach a
// bank in any order, so a younger load could read a word before an older
// one and a store of another thread land between them.
module vpu_broadcast
  import vpu_pkg::*;
(
  input  logic                     vclk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Decoded registers of the four threads
  input  logic [3:0]               op_valid,
  input  logic [3:0][28:2]         op_control,
  input  logic [3:0]               op_memory,
  input  logic [3:0]               op_store,
  input  logic [3:0][6:0]          op_vl,
  input  logic [3:0][31:0]         op_operand,
  input  logic [3:0][31:0]         op_stride,
  input  logic [3:0]               op_range_exact,
  input  logic [3:0][12:0]         op_range_end,
  output logic [3:0]               op_taken,

  // Memory ordering
  input  logic [3:0]               memory_hold,
  output logic [3:0]               memory_broadcast,
  output logic [3:0]               memory_idle,

  // Lanes
  output logic [3:0]               bcast_valid,
  output logic [3:0][BCAST_W-1:0]  bcast_op,
  input  logic [3:0]               bcast_credit,
  input  logic [3:0][3:0]          lane_mem_done
);

  localparam int CREDIT_W = $clog2(ISSUE_ENTRIES + 1);
  // Wide enough for a full issue table plus the completions a lane can still owe
  localparam int PENDING_W = 6;

  // Lane status capture
  logic [3:0] credit_return;
  logic [3:0] mem_done [LANES];

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= bcast_credit;
    end
  end

  always_ff @(posedge vclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        mem_done[lane] <= '0;
      end else begin
        mem_done[lane] <= lane_mem_done[lane];
      end
    end
  end

  // Issue-table credits. The grant arrives late in the cycle, so both next
  // values and their non-zero flags are prepared and the grant picks one.
  logic [3:0][CREDIT_W-1:0] credit;
  logic [3:0]               credit_available;
  logic                     credit_ok;
  logic                     grant_any;

  assign credit_ok = &credit_available;

  always_ff @(posedge vclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        credit[lane] <= CREDIT_W'(ISSUE_ENTRIES);
        credit_available[lane] <= 1'b1;
      end else if (grant_any) begin
        credit[lane] <= credit[lane] + CREDIT_W'(credit_return[lane]) - CREDIT_W'(1);
        credit_available[lane] <= credit_return[lane] ? credit[lane] != '0 : credit[lane] > CREDIT_W'(1);
      end else begin
        credit[lane] <= credit[lane] + CREDIT_W'(credit_return[lane]);
        credit_available[lane] <= credit_return[lane] || credit[lane] != '0;
      end
    end
  end

  // Memory instructions in flight per thread and lane, with a registered non-zero flag
  logic [PENDING_W-1:0] pending [THREADS][LANES];
  logic [3:0]           busy [THREADS];
  logic [3:0]           store_pending;
  logic [3:0]           memory_ok;
  logic [3:0]           eligible;
  logic [3:0]           grant;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      memory_idle[thread] = busy[thread] == 4'd0;
    end
  end

  always_ff @(posedge vclk) begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!rst_n) begin
          pending[thread][lane] <= '0;
          busy[thread][lane] <= 1'b0;
        end else if (memory_broadcast[thread]) begin
          pending[thread][lane] <= pending[thread][lane] - PENDING_W'(mem_done[lane][thread]) + PENDING_W'(1);
          busy[thread][lane] <= 1'b1;
        end else begin
          pending[thread][lane] <= pending[thread][lane] - PENDING_W'(mem_done[lane][thread]);
          busy[thread][lane] <= mem_done[lane][thread] ? pending[thread][lane] > PENDING_W'(1) : pending[thread][lane] != '0;
        end
      end
    end
  end

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      store_pending <= '0;
    end else begin
      store_pending <= (memory_broadcast & op_store) | (store_pending & ~memory_idle);
    end
  end

  // Words of the loads in flight per thread: one range over the unit-stride loads broadcast since
  // the thread was last idle, or every word once any other load is among them
  logic [11:0] loads_start [THREADS];
  logic [12:0] loads_end [THREADS];
  logic [3:0]  loads_anywhere;
  logic [3:0]  loads_apart;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_loads
    logic [11:0] start;

    assign start = op_operand[thread][13:2];

    always_ff @(posedge vclk) begin
      if (memory_broadcast[thread] && !op_store[thread]) begin
        if (memory_idle[thread]) begin
          loads_start[thread] <= start;
          loads_end[thread] <= op_range_end[thread];
          loads_anywhere[thread] <= !op_range_exact[thread];
        end else begin
          if (start < loads_start[thread]) begin
            loads_start[thread] <= start;
          end
          if (op_range_end[thread] > loads_end[thread]) begin
            loads_end[thread] <= op_range_end[thread];
          end
          if (!op_range_exact[thread]) begin
            loads_anywhere[thread] <= 1'b1;
          end
        end
      end
    end

    assign loads_apart[thread] = op_range_exact[thread] && !loads_anywhere[thread]
                                 && (op_range_end[thread] <= {1'b0, loads_start[thread]}
                                     || {1'b0, start} >= loads_end[thread]);
  end

  // Eligibility
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      if (op_store[thread]) begin
        memory_ok[thread] = !memory_hold[thread] && memory_idle[thread];
      end else begin
        memory_ok[thread] = !memory_hold[thread] && !store_pending[thread]
                            && (memory_idle[thread] || loads_apart[thread]);
      end
      eligible[thread] = op_valid[thread] && credit_ok && (!op_memory[thread] || memory_ok[thread]);
    end
  end

  // Round-robin grant: threads above the last granted one come first
  logic [3:0] above_last;
  logic [3:0] candidates;
  logic [1:0] granted;

  assign candidates = (eligible & above_last) != 4'd0 ? eligible & above_last : eligible;

  always_comb begin
    grant[0] = candidates[0];
    grant[1] = candidates[1] && !candidates[0];
    grant[2] = candidates[2] && candidates[1:0] == 2'd0;
    grant[3] = candidates[3] && candidates[2:0] == 3'd0;
    granted = {grant[3] || grant[2], grant[3] || grant[1]};
  end

  assign grant_any = eligible != 4'd0;
  assign op_taken = grant;
  assign memory_broadcast = grant & op_memory;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      above_last <= 4'd0;
    end else if (grant_any) begin
      above_last <= {grant[2:0] != 3'd0, grant[1:0] != 2'd0, grant[0], 1'b0};
    end
  end

  // Selected instruction
  logic        selected_valid;
  logic [1:0]  selected_thread;
  logic [28:2] selected_control;
  logic [6:0]  selected_vl;
  logic [31:0] selected_operand;
  logic [31:0] selected_stride;
  logic        select_clk;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= grant_any;
    end
  end

  vpu_clock_gate u_select_gate (
    .clk        (vclk),
    .enable     (grant_any),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected_thread <= granted;
    selected_control <= op_control[granted];
    selected_vl <= op_vl[granted];
    selected_operand <= op_operand[granted];
    selected_stride <= op_stride[granted];
  end

  // Broadcast registers: fields common to all lanes, then each lane's count and base address
  logic             broadcast_clk;
  logic [1:0]       lane_thread;
  logic [28:2]      lane_control;
  logic [11:0]      lane_stride;
  logic [3:0][4:0]  lane_count;
  logic [3:0][31:0] lane_base;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      bcast_valid <= '0;
    end else begin
      bcast_valid <= {LANES{selected_valid}};
    end
  end

  vpu_clock_gate u_broadcast_gate (
    .clk        (vclk),
    .enable     (selected_valid),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    lane_thread <= selected_thread;
    lane_control <= selected_control;
    lane_stride <= selected_stride[11:0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]  count;
    logic [31:0] base;

    // Lane L holds elements L, L+4, ..., so it gets ceil((vl - L) / 4) of them
    always_comb begin
      if (selected_control[BC_TO_CORE]) begin
        count = (lane == 0) ? 5'd1 : 5'd0;
      end else begin
        count = 5'((8'(selected_vl) + 8'd3 - 8'(lane)) >> 2);
      end
    end

    // Lane L starts at element L; the stride is 0 for all but unit-stride and strided accesses
    assign base = selected_operand + selected_stride * 32'(lane);

    always_ff @(posedge broadcast_clk) begin
      lane_count[lane] <= count;
      lane_base[lane] <= base;
    end

    assign bcast_op[lane][BC_THREAD_LSB +: 2] = lane_thread;
    assign bcast_op[lane][28:2] = lane_control;
    assign bcast_op[lane][BC_COUNT_LSB +: 7] = {2'b00, lane_count[lane]};
    assign bcast_op[lane][BC_SCALAR_LSB +: 32] = lane_base[lane];
    assign bcast_op[lane][BC_SCALAR_LSB + 32 +: 12] = lane_stride;
  end

endmodule
