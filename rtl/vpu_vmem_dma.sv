// DMA engine of the vector memory and its L2 port.
// Four channels, one per thread, move 16-byte beats between the banks and
// the L2. A fill sends L2 reads, and each returned beat waits in a
// two-entry buffer until both banks of its pair have taken their half. A
// drain reads a bank pair into an assembly buffer and sends it as an L2
// write. Every request takes an L2 credit and a tag from a 16-entry table of
// outstanding requests, and a channel is done when every beat has been
// written to the banks (fill) or answered by the L2 (drain).
module vpu_vmem_dma (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                cmd_valid,
  input  logic [1:0]          cmd_thread,
  input  logic                cmd_write,
  input  logic [39:4]         cmd_l2_addr,
  input  logic [13:4]         cmd_vmem_addr,
  input  logic [10:0]         cmd_beats,
  output logic [3:0]          done,

  input  logic [3:0]          cfg_l2_credits,

  output logic                l2_req_valid,
  output logic                l2_req_write,
  output logic [39:4]         l2_req_addr,
  output logic [127:0]        l2_req_data,
  output logic [5:0]          l2_req_tag,
  input  logic                l2_credit,
  input  logic                l2_rsp_valid,
  output logic                l2_rsp_ready,
  input  logic [127:0]        l2_rsp_data,
  input  logic [5:0]          l2_rsp_tag,

  output logic [7:0]          bank_request,
  output logic [7:0]          bank_write,
  output logic [7:0][7:0]     bank_row,
  output logic [127:0]        fill_data,
  input  logic [7:0]          bank_grant,
  input  logic [7:0][63:0]    bank_read_data
);

  function automatic logic [3:0] first_one(input logic [3:0] bits);
    logic [3:0] result;
    result = '0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        result = 4'(1) << i;
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    logic [1:0] result;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      if (one_hot[i]) begin
        result = result | 2'(i);
      end
    end
    return result;
  endfunction

  // Command port flops
  logic         cmd_valid_q;
  logic [1:0]   cmd_thread_q;
  logic         cmd_write_q;
  logic [39:4]  cmd_l2_addr_q;
  logic [13:4]  cmd_vmem_addr_q;
  logic [10:0]  cmd_beats_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_thread_q <= cmd_thread;
    cmd_write_q <= cmd_write;
    cmd_l2_addr_q <= cmd_l2_addr;
    cmd_vmem_addr_q <= cmd_vmem_addr;
    cmd_beats_q <= cmd_beats;
  end

  // L2 port flops
  logic [3:0]   cfg_credits_q;
  logic         credit_q;
  logic         rsp_offer_q;
  logic         rsp_ready_seen_q;
  logic [5:0]   rsp_tag_q;
  logic [127:0] rsp_data_q;
  logic         rsp_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      rsp_offer_q <= 1'b0;
      rsp_ready_seen_q <= 1'b0;
    end else begin
      credit_q <= l2_credit;
      rsp_offer_q <= l2_rsp_valid;
      rsp_ready_seen_q <= l2_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    cfg_credits_q <= cfg_l2_credits;
    rsp_tag_q <= l2_rsp_tag;
    rsp_data_q <= l2_rsp_data;
  end

  // Channel state
  logic [3:0]        channel_active;
  logic [3:0]        channel_drain;
  logic [3:0][39:4]  channel_l2_addr;
  logic [3:0][13:4]  channel_vmem_addr;
  logic [3:0][10:0]  channel_to_start;
  logic [3:0][10:0]  channel_remaining;
  logic [3:0]        channel_load;
  logic [3:0]        channel_start;
  logic [3:0]        channel_sent;
  logic [3:0]        channel_complete;
  logic [3:0]        channel_done;

  // Outstanding requests
  logic [15:0]       tag_valid;
  logic [15:0]       tag_drain;
  logic [15:0][13:4] tag_vmem_addr;
  logic [3:0]        free_index;
  logic              free_tag;

  always_comb begin
    free_index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!tag_valid[i]) begin
        free_index = 4'(i);
      end
    end
  end

  assign free_tag = !(&tag_valid);

  // Fill buffer
  logic [1:0]         fill_write_select;
  logic [1:0]         fill_read_select;
  logic [1:0]         fill_count;
  logic [1:0]         fill_count_next;
  logic [127:0]       fill_entry_data [2];
  logic [13:4]        fill_entry_addr [2];
  logic [1:0]         fill_entry_channel [2];
  logic               fill_head_valid;
  logic [13:4]        fill_head_addr;
  logic [1:0]         fill_head_channel;
  logic               fill_low_done;
  logic               fill_high_done;
  logic               fill_low_granted;
  logic               fill_high_granted;
  logic               fill_pop;
  logic               fill_written;
  logic [1:0]         fill_written_channel;
  logic [7:0]         fill_bank_request;

  // Drain assembly buffer
  logic               drain_valid;
  logic [1:0]         drain_channel;
  logic [13:4]        drain_addr;
  logic               drain_low_requested;
  logic               drain_high_requested;
  logic               drain_low_arriving;
  logic               drain_high_arriving;
  logic               drain_low_present;
  logic               drain_high_present;
  logic [63:0]        drain_low_data;
  logic [63:0]        drain_high_data;
  logic [63:0]        drain_low_sram;
  logic [63:0]        drain_high_sram;
  logic               drain_complete;
  logic               drain_start;
  logic [3:0]         drain_start_select;
  logic [3:0]         drain_priority_mask;
  logic               drain_low_granted;
  logic               drain_high_granted;
  logic [7:0]         drain_bank_request;

  // L2 request choice
  // A fill that lost the port to a drain goes first in the next cycle, so
  // drains cannot hold fills back, and fills can delay a drain by at most
  // one cycle per beat.
  logic [3:0]  fill_wants;
  logic [3:0]  drain_wants;
  logic [3:0]  port_wants;
  logic [3:0]  port_candidates;
  logic [3:0]  port_priority_mask;
  logic [3:0]  masked_candidates;
  logic [3:0]  send_select;
  logic        send;
  logic        fill_sent;
  logic        drain_sent;
  logic        fill_waiting;
  logic [3:0]  l2_credits_used;
  logic        credit_available;

  for (genvar t = 0; t < 4; t++) begin : g_wants
    assign fill_wants[t] = channel_active[t] & !channel_drain[t] & (channel_to_start[t] != 11'd0);
    assign drain_wants[t] = drain_complete & (drain_channel == 2'(t));
  end

  assign port_wants = fill_wants | drain_wants;
  assign port_candidates = (fill_waiting & (|fill_wants)) ? fill_wants : port_wants;
  assign masked_candidates = port_candidates & port_priority_mask;
  assign send_select = (|masked_candidates) ? first_one(masked_candidates) : first_one(port_candidates);
  assign credit_available = (l2_credits_used < cfg_credits_q);
  assign send = credit_available & free_tag & (|port_candidates);
  assign fill_sent = send & (|(send_select & ~channel_drain));
  assign drain_sent = send & (|(send_select & channel_drain));
  assign channel_sent = send ? send_select : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_priority_mask <= '1;
      fill_waiting <= 1'b0;
      l2_credits_used <= '0;
    end else begin
      if (send) begin
        port_priority_mask <= ~((send_select << 1) - 4'd1);
      end
      fill_waiting <= (|fill_wants) & drain_sent;
      l2_credits_used <= l2_credits_used + 4'(send) - 4'(credit_q);
    end
  end

  // L2 request flops
  logic         req_valid_q;
  logic         req_clk;
  logic [39:4]  selected_l2_addr;

  always_comb begin
    selected_l2_addr = '0;
    for (int t = 0; t < 4; t++) begin
      selected_l2_addr = selected_l2_addr | ({36{send_select[t]}} & channel_l2_addr[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= send;
    end
  end

  vpu_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clk  (req_clk)
  );

  // A drain beat can leave in the cycle its bank data arrives.
  assign drain_low_sram = bank_read_data[{drain_addr[5:4], 1'b0}];
  assign drain_high_sram = bank_read_data[{drain_addr[5:4], 1'b1}];

  always_ff @(posedge req_clk) begin
    l2_req_write <= drain_sent;
    l2_req_addr <= selected_l2_addr;
    l2_req_tag <= {encode(send_select), free_index};
    l2_req_data[63:0] <= drain_low_arriving ? drain_low_sram : drain_low_data;
    l2_req_data[127:64] <= drain_high_arriving ? drain_high_sram : drain_high_data;
  end

  // Pure flop outputs: the top masks both with its reset in the first cycle
  // of a reset, before these flops have been cleared.
  assign l2_req_valid = req_valid_q;
  assign l2_rsp_ready = rsp_ready_q;

  // Response decode
  logic        rsp_accepted;
  logic [3:0]  rsp_index;
  logic [1:0]  rsp_channel;
  logic        rsp_known;
  logic        rsp_fill;
  logic        rsp_drain;

  assign rsp_accepted = rsp_offer_q & rsp_ready_seen_q;
  assign rsp_index = rsp_tag_q[3:0];
  assign rsp_channel = rsp_tag_q[5:4];
  assign rsp_known = rsp_accepted & tag_valid[rsp_index];
  assign rsp_fill = rsp_known & !tag_drain[rsp_index];
  assign rsp_drain = rsp_known & tag_drain[rsp_index];

  // Tag table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (send & (free_index == 4'(i))) begin
          tag_valid[i] <= 1'b1;
        end else if (rsp_known & (rsp_index == 4'(i))) begin
          tag_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (send & (free_index == 4'(i))) begin
        tag_drain[i] <= drain_sent;
        tag_vmem_addr[i] <= channel_vmem_addr[encode(send_select)];
      end
    end
  end

  // Fill buffer entries
  for (genvar e = 0; e < 2; e++) begin : g_fill_entry
    logic         entry_clk;
    logic [127:0] data_q;
    logic [13:4]  addr_q;
    logic [1:0]   channel_q;

    vpu_clock_gate u_gate (
      .clk        (clk),
      .enable     (rsp_fill & fill_write_select[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= rsp_data_q;
      addr_q <= tag_vmem_addr[rsp_index];
      channel_q <= rsp_channel;
    end

    assign fill_entry_data[e] = data_q;
    assign fill_entry_addr[e] = addr_q;
    assign fill_entry_channel[e] = channel_q;
  end

  assign fill_head_valid = (fill_count != 2'd0);
  assign fill_data = fill_read_select[1] ? fill_entry_data[1] : fill_entry_data[0];
  assign fill_head_addr = fill_read_select[1] ? fill_entry_addr[1] : fill_entry_addr[0];
  assign fill_head_channel = fill_read_select[1] ? fill_entry_channel[1] : fill_entry_channel[0];

  // Fill bank writes
  // The low 64 bits go to the even bank of the pair and the high 64 bits to
  // the odd bank, each whenever that bank grants.
  for (genvar b = 0; b < 8; b++) begin : g_bank_request
    if (b % 2 == 0) begin : g_low
      assign fill_bank_request[b] = fill_head_valid & (fill_head_addr[5:4] == 2'(b / 2)) & !fill_low_done;
      assign drain_bank_request[b] = drain_valid & (drain_addr[5:4] == 2'(b / 2)) & !drain_low_requested;
    end else begin : g_high
      assign fill_bank_request[b] = fill_head_valid & (fill_head_addr[5:4] == 2'(b / 2)) & !fill_high_done;
      assign drain_bank_request[b] = drain_valid & (drain_addr[5:4] == 2'(b / 2)) & !drain_high_requested;
    end
    assign bank_request[b] = fill_bank_request[b] | drain_bank_request[b];
    assign bank_write[b] = fill_bank_request[b];
    assign bank_row[b] = fill_bank_request[b] ? fill_head_addr[13:6] : drain_addr[13:6];
  end

  assign fill_low_granted = |(bank_grant & fill_bank_request & 8'h55);
  assign fill_high_granted = |(bank_grant & fill_bank_request & 8'hAA);
  assign drain_low_granted = |(bank_grant & ~fill_bank_request & drain_bank_request & 8'h55);
  assign drain_high_granted = |(bank_grant & ~fill_bank_request & drain_bank_request & 8'hAA);

  assign fill_pop = fill_head_valid & (fill_low_done | fill_low_granted) & (fill_high_done | fill_high_granted);
  assign fill_count_next = fill_count + 2'(rsp_fill) - 2'(fill_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write_select <= 2'b01;
      fill_read_select <= 2'b01;
      fill_count <= '0;
      fill_low_done <= 1'b0;
      fill_high_done <= 1'b0;
      fill_written <= 1'b0;
      rsp_ready_q <= 1'b0;
    end else begin
      if (rsp_fill) begin
        fill_write_select <= {fill_write_select[0], fill_write_select[1]};
      end
      if (fill_pop) begin
        fill_read_select <= {fill_read_select[0], fill_read_select[1]};
        fill_low_done <= 1'b0;
        fill_high_done <= 1'b0;
      end else begin
        fill_low_done <= fill_low_done | fill_low_granted;
        fill_high_done <= fill_high_done | fill_high_granted;
      end
      fill_count <= fill_count_next;
      fill_written <= fill_pop;

      // A response may be in flight in this cycle and another can follow in
      // the next, so ready needs room for both beyond what is buffered.
      rsp_ready_q <= (fill_count_next == 2'd0) | ((fill_count_next == 2'd1) & !rsp_ready_q);
    end
  end

  // A beat counts as written one cycle after its last bank write, to keep
  // the bank grant out of the channel counters.
  always_ff @(posedge clk) begin
    fill_written_channel <= fill_head_channel;
  end

  // Drain assembly
  logic [3:0] drain_start_wants;
  logic [3:0] drain_masked;
  logic       drain_free;
  logic       drain_low_clk;
  logic       drain_high_clk;

  for (genvar t = 0; t < 4; t++) begin : g_drain_wants
    assign drain_start_wants[t] = channel_active[t] & channel_drain[t] & (channel_to_start[t] != 11'd0);
  end

  assign drain_complete = drain_valid & (drain_low_present | drain_low_arriving)
                          & (drain_high_present | drain_high_arriving);
  assign drain_free = !drain_valid | drain_sent;
  assign drain_masked = drain_start_wants & drain_priority_mask;
  assign drain_start_select = (|drain_masked) ? first_one(drain_masked) : first_one(drain_start_wants);
  assign drain_start = drain_free & (|drain_start_wants);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_low_requested <= 1'b0;
      drain_high_requested <= 1'b0;
      drain_low_arriving <= 1'b0;
      drain_high_arriving <= 1'b0;
      drain_low_present <= 1'b0;
      drain_high_present <= 1'b0;
      drain_priority_mask <= '1;
    end else begin
      drain_low_arriving <= drain_low_granted;
      drain_high_arriving <= drain_high_granted;
      if (drain_start) begin
        drain_valid <= 1'b1;
        drain_low_requested <= 1'b0;
        drain_high_requested <= 1'b0;
        drain_low_present <= 1'b0;
        drain_high_present <= 1'b0;
        drain_priority_mask <= ~((drain_start_select << 1) - 4'd1);
      end else if (drain_sent) begin
        drain_valid <= 1'b0;
        drain_low_requested <= 1'b0;
        drain_high_requested <= 1'b0;
        drain_low_present <= 1'b0;
        drain_high_present <= 1'b0;
      end else begin
        drain_low_requested <= drain_low_requested | drain_low_granted;
        drain_high_requested <= drain_high_requested | drain_high_granted;
        drain_low_present <= drain_low_present | drain_low_arriving;
        drain_high_present <= drain_high_present | drain_high_arriving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_channel <= encode(drain_start_select);
      drain_addr <= channel_vmem_addr[encode(drain_start_select)];
    end
  end

  vpu_clock_gate u_drain_low_gate (
    .clk        (clk),
    .enable     (drain_low_arriving),
    .test_enable(scan_en),
    .gated_clk  (drain_low_clk)
  );

  vpu_clock_gate u_drain_high_gate (
    .clk        (clk),
    .enable     (drain_high_arriving),
    .test_enable(scan_en),
    .gated_clk  (drain_high_clk)
  );

  always_ff @(posedge drain_low_clk) begin
    drain_low_data <= drain_low_sram;
  end

  always_ff @(posedge drain_high_clk) begin
    drain_high_data <= drain_high_sram;
  end

  // Channels
  for (genvar t = 0; t < 4; t++) begin : g_channel
    assign channel_load[t] = cmd_valid_q & (cmd_thread_q == 2'(t));
    assign channel_start[t] = (fill_sent & send_select[t]) | (drain_start & drain_start_select[t]);
    assign channel_complete[t] = (fill_written & (fill_written_channel == 2'(t)))
                                 | (rsp_drain & (rsp_channel == 2'(t)));
    assign channel_done[t] = channel_active[t] & channel_complete[t] & (channel_remaining[t] == 11'd1);
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (!rst_n) begin
        channel_active[t] <= 1'b0;
        channel_to_start[t] <= '0;
        channel_remaining[t] <= '0;
      end else if (channel_load[t]) begin
        channel_active[t] <= 1'b1;
        channel_to_start[t] <= cmd_beats_q;
        channel_remaining[t] <= cmd_beats_q;
      end else begin
        if (channel_done[t]) begin
          channel_active[t] <= 1'b0;
        end
        if (channel_start[t]) begin
          channel_to_start[t] <= channel_to_start[t] - 11'd1;
        end
        if (channel_complete[t]) begin
          channel_remaining[t] <= channel_remaining[t] - 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (channel_load[t]) begin
        channel_drain[t] <= cmd_write_q;
        channel_l2_addr[t] <= cmd_l2_addr_q;
        channel_vmem_addr[t] <= cmd_vmem_addr_q;
      end else begin
        if (channel_sent[t]) begin
          channel_l2_addr[t] <= channel_l2_addr[t] + 36'd1;
        end
        if (channel_start[t]) begin
          channel_vmem_addr[t] <= channel_vmem_addr[t] + 10'd1;
        end
      end
    end
  end

  // Done pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      done <= channel_done;
    end
  end

endmodule
