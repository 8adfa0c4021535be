// The memory unit of a lane generates addresses, sends requests and keeps the load-return buffer
// and the completion pulses. A load's buffer entry and every request credit are counted at issue,
// two cycles before the request leaves, so the pipeline behind the grant never stalls and every
// response finds its entry. Loads return in request order and write in that order.
module vpu_lane_mem
  import vpu_pkg::*;
#(
  parameter int ID_W = $clog2(ISSUE_ENTRIES)
) (
  input  logic                    vclk,
  input  logic                    vrst_n,
  input  logic                    scan_en,

  // Dispatch
  input  logic                    dispatch_valid,
  input  logic [ID_W-1:0]         dispatch_id,
  input  logic [3:0]              dispatch_element,
  input  logic [1:0]              dispatch_thread,
  input  logic                    dispatch_store,
  input  logic [4:0]              dispatch_func,
  input  logic [4:0]              dispatch_vd,
  input  logic                    dispatch_last,
  input  logic [31:0]             dispatch_scalar,
  input  logic [31:0]             index,
  input  logic [31:0]             store_data,

  // Room for an element in the next cycle, without and with an issue in this cycle
  input  logic                    issue,
  input  logic                    issue_load,
  output logic                    load_room_idle,
  output logic                    store_room_idle,
  output logic                    load_room_after_load,
  output logic                    load_room_after_store,
  output logic                    store_room_after,

  // Requests
  output logic                    mreq_valid,
  output logic                    mreq_write,
  output logic [13:2]             mreq_addr,
  output logic [31:0]             mreq_data,
  output logic [MTAG_W-1:0]       mreq_tag,
  input  logic                    credit_return,

  // Responses from the port registers
  input  logic                    rsp_valid,
  input  logic                    rsp_write,
  input  logic [MTAG_W-1:0]       rsp_tag,
  input  logic [31:0]             rsp_data,

  // Register file write
  input  logic [LANE_BANKS-1:0]   unit_write,
  output logic                    load_waiting,
  output logic                    load_ready,
  output logic                    load_write,
  output logic [LANE_BANKS-1:0]   load_bank,
  output logic [7:0]              load_row,
  output logic [31:0]             load_data,
  output logic [ID_W-1:0]         load_id,

  // Completion
  input  logic                    empty_done,
  input  logic [1:0]              empty_thread,
  output logic [3:0]              mem_done
);

  localparam int DEPTH = LOAD_BUFFER_DEPTH;
  localparam int SLOT_W = $clog2(DEPTH);
  localparam int DONE_W = 5;

  // Address generation
  logic        store;
  logic [1:0]  mode;
  logic [13:0] base;
  logic [11:0] stride;
  logic [11:0] offset;
  logic [11:0] strided_address;
  logic [13:0] indexed_sum;
  logic [11:0] address;

  assign store = dispatch_store;
  assign mode = dispatch_func[2:1];
  assign base = dispatch_scalar[13:0];
  assign stride = dispatch_scalar[25:14];
  assign offset = 12'(dispatch_element * stride);
  assign strided_address = base[13:2] + offset;
  assign indexed_sum = base + index[13:0];
  assign address = (mode == MODE_INDEXED) ? indexed_sum[13:2] : strided_address;

  // Load-return buffer pointers
  logic [SLOT_W-1:0] tail;
  logic [SLOT_W-1:0] head;
  logic [DEPTH-1:0]  full;
  logic              load_dispatch;

  assign load_dispatch = dispatch_valid && !store;

  // Request port register
  logic  request_clk;

  vpu_clock_gate u_request_gate (
    .clk         (vclk),
    .enable      (dispatch_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mreq_write <= store;
    mreq_addr <= address;
    mreq_data <= store_data;
    mreq_tag <= {dispatch_thread, dispatch_last, tail};
  end

  always_ff @(posedge vclk) begin
    if (!vrst_n) begin
      mreq_valid <= 1'b0;
    end else begin
      mreq_valid <= dispatch_valid;
    end
  end

  // Buffer entries: destination at dispatch, data at the response
  logic [DEPTH-1:0][2:0]      dest_bank;
  logic [DEPTH-1:0][7:0]      dest_row;
  logic [DEPTH-1:0][ID_W-1:0] dest_id;
  logic [DEPTH-1:0][31:0]     buffer_data;
  logic [DEPTH-1:0]           dest_enable;
  logic [DEPTH-1:0]           data_enable;
  logic [2:0]                 dispatch_bank;
  logic                       rsp_load;
  logic [SLOT_W-1:0]          rsp_slot;
  logic                       bypass;

  assign dispatch_bank = dispatch_element[2:0] + dispatch_vd[2:0];
  assign rsp_load = rsp_valid && !rsp_write;
  assign rsp_slot = rsp_tag[SLOT_W-1:0];

  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic  dest_clk;
    logic  data_clk;

    assign dest_enable[i] = load_dispatch && (tail == SLOT_W'(i));
    assign data_enable[i] = rsp_load && (rsp_slot == SLOT_W'(i)) && !(bypass && (head == SLOT_W'(i)));

    vpu_clock_gate u_dest_gate (
      .clk         (vclk),
      .enable      (dest_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (dest_clk)
    );

    vpu_clock_gate u_data_gate (
      .clk         (vclk),
      .enable      (data_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [2:0]      entry_bank;
    logic [7:0]      entry_row;
    logic [ID_W-1:0] entry_id;
    logic [31:0]     entry_data;

    always_ff @(posedge dest_clk) begin
      entry_bank <= dispatch_bank;
      entry_row <= {dispatch_thread, dispatch_vd, dispatch_element[3]};
      entry_id <= dispatch_id;
    end

    always_ff @(posedge data_clk) begin
      entry_data <= rsp_data;
    end

    assign dest_bank[i] = entry_bank;
    assign dest_row[i] = entry_row;
    assign dest_id[i] = entry_id;
    assign buffer_data[i] = entry_data;
  end

  // The head writes its bank in a cycle that the FMA and ALU leave free. Its bank and full flag
  // are kept in registers a cycle ahead, because the bank write decides every read grant and the
  // SRAM address in the same cycle.
  logic                  head_full;
  logic [LANE_BANKS-1:0] head_bank;
  logic [2:0]            head_bank_next;
  logic                  unit_on_head;

  assign load_ready = head_full || (rsp_load && (rsp_slot == head));
  assign load_bank = head_bank;
  assign load_row = dest_row[head];
  assign load_id = dest_id[head];
  assign load_data = head_full ? buffer_data[head] : rsp_data;
  assign unit_on_head = |(unit_write & head_bank);
  assign load_write = load_ready && !unit_on_head;
  assign load_waiting = head_full;
  assign bypass = load_write && !head_full;

  // Next states of reset flops are kept as nets here and below, so that synthesis applies vrst_n
  // in the last gate before each flop and never deeper, because vrst_n arrives late in the cycle.
  (* keep *) logic [SLOT_W-1:0] tail_next;
  (* keep *) logic [SLOT_W-1:0] head_next;
  (* keep *) logic [DEPTH-1:0]  full_next;
  (* keep *) logic              head_full_next;

  always_comb begin
    tail_next = tail + SLOT_W'(load_dispatch);
    head_next = head + SLOT_W'(load_write);
    for (int i = 0; i < DEPTH; i++) begin
      if (data_enable[i]) begin
        full_next[i] = 1'b1;
      end else if (load_write && (head == SLOT_W'(i))) begin
        full_next[i] = 1'b0;
      end else begin
        full_next[i] = full[i];
      end
    end
    head_full_next = full_next[head_next];
    if (dest_enable[head_next]) begin
      head_bank_next = dispatch_bank;
    end else begin
      head_bank_next = dest_bank[head_next];
    end
  end

  always_ff @(posedge vclk) begin
    if (!vrst_n) begin
      tail <= '0;
      head <= '0;
      full <= '0;
      head_full <= 1'b0;
    end else begin
      tail <= tail_next;
      head <= head_next;
      full <= full_next;
      head_full <= head_full_next;
    end
  end

  // A bank of an empty head entry is never used, so it needs no reset
  always_ff @(posedge vclk) begin
    head_bank <= LANE_BANKS'(1) << head_bank_next;
  end

  // Room: free buffer entries and request credits, with this cycle's issue applied last
  logic [3:0]            buffer_free;
  logic [3:0]            credits;
  logic [3:0]            free_base;
  logic [3:0]            credit_base;
  logic                  one_free;
  logic                  two_free;
  logic                  one_credit;
  logic                  two_credits;
  (* keep *) logic [3:0] free_next;
  (* keep *) logic [3:0] credits_next;

  assign free_base = buffer_free + {3'd0, load_write};
  assign credit_base = credits + {3'd0, credit_return};
  assign one_free = free_base != 4'd0;
  assign two_free = free_base > 4'd1;
  assign one_credit = credit_base != 4'd0;
  assign two_credits = credit_base > 4'd1;

  assign load_room_idle = one_free && one_credit;
  assign store_room_idle = one_credit;
  assign load_room_after_load = two_free && two_credits;
  assign load_room_after_store = one_free && two_credits;
  assign store_room_after = two_credits;
  assign free_next = free_base - {3'd0, issue_load};
  assign credits_next = credit_base - {3'd0, issue};

  always_ff @(posedge vclk) begin
    if (!vrst_n) begin
      buffer_free <= 4'(DEPTH);
      credits <= 4'(MREQ_QUEUE_DEPTH);
    end else begin
      buffer_free <= free_next;
      credits <= credits_next;
    end
  end

  // Completions, queued per thread so that each gets its own pulse
  logic [3:0][DONE_W-1:0]            done_count;
  logic [3:0][DONE_W-1:0]            done_total;
  (* keep *) logic [3:0][DONE_W-1:0] done_count_next;
  (* keep *) logic [3:0]             done_next;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      done_total[t] = done_count[t]
                      + DONE_W'(rsp_valid && rsp_tag[SLOT_W] && (rsp_tag[SLOT_W+1 +: 2] == 2'(t)))
                      + DONE_W'(empty_done && (empty_thread == 2'(t)));
      done_next[t] = done_total[t] != '0;
      done_count_next[t] = done_total[t] - DONE_W'(done_next[t]);
    end
  end

  always_ff @(posedge vclk) begin
    if (!vrst_n) begin
      done_count <= '0;
      mem_done <= '0;
    end else begin
      mem_done <= done_next;
      done_count <= done_count_next;
    end
  end

endmodule
