// Ring node and register block with vclk and ring resets that start around a read of ID
`timescale 1ns / 1ps

module vpu_ring_tb;

  localparam real VCLK_PERIOD = 1.111;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_RESET_LOW = 2.5;
  localparam int  PHASES = 8;
  localparam int  OFFSETS = 64;
  localparam int  VRESET_LOW = 3;
  localparam int  TRIAL_RING_CYCLES = 16;
  localparam int  REPORT_LIMIT = 20;

  localparam logic [15:0] READ_ID = 16'h0000;
  localparam logic [15:0] READ_ID_PAYLOAD = 16'h0000;
  localparam logic [15:0] READ_ID_RESPONSE = 16'h8000;
  localparam logic [15:0] BLOCK_ID = 16'h4B56;

  // Clocks
  logic vclk = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_align = 1'b0;
  real  ring_phase = 0.0;

  always #(VCLK_PERIOD / 2.0) vclk = ~vclk;

  // An alignment stretches one low phase, so that the next ring_clk edge comes ring_phase after a vclk edge
  initial begin
    forever begin
      #(RING_PERIOD / 2.0);
      if (ring_align) begin
        @(posedge vclk);
        #(ring_phase);
        ring_align = 1'b0;
      end
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Resets as the top synchronizes them
  logic vrst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic vclk_reset_released;
  logic vclk_reset_stage3;
  logic rst_n;
  logic ring_rst_sync_n;

  vpu_reset_sync u_vclk_reset_sync (
    .clk        (vclk),
    .async_rst_n(vrst_n),
    .sync_rst_n (vclk_reset_released)
  );

  always_ff @(posedge vclk) begin
    vclk_reset_stage3 <= vclk_reset_released;
    rst_n <= vclk_reset_stage3;
  end

  vpu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n (ring_rst_sync_n)
  );

  // Ring ports
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // Handshake, at the ring node and at the register block
  logic        request;
  logic        acknowledge;
  logic [9:0]  node_request_address;
  logic        node_request_write;
  logic [15:0] node_request_data;
  logic [15:0] node_read_data;
  logic [9:0]  regs_request_address;
  logic        regs_request_write;
  logic [15:0] regs_request_data;
  logic [15:0] regs_read_data;
  logic [26:0] node_request_fields;
  logic [26:0] regs_request_fields;

  assign node_request_fields = {node_request_write, node_request_address, node_request_data};
  assign {regs_request_write, regs_request_address, regs_request_data} = regs_request_fields;

  // Crossing wires
  // Every bit of the held buses arrives after its own delay of up to one vclk period, the bound that
  // the constraints put on both crossings, so a bus that changes near a sampling edge is taken mixed.
  function automatic real wire_delay();
    return real'($urandom_range(1110)) / 1000.0;
  endfunction

  for (genvar index = 0; index < 16; index++) begin : g_read_data_wire
    always @(regs_read_data[index]) node_read_data[index] <= #(wire_delay()) regs_read_data[index];
  end

  for (genvar index = 0; index < 27; index++) begin : g_request_wire
    always @(node_request_fields[index]) regs_request_fields[index] <= #(wire_delay()) node_request_fields[index];
  end

  // Devices under test, connected as in the top
  vpu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .request_address(node_request_address),
    .request_write  (node_request_write),
    .request_data   (node_request_data),
    .acknowledge    (acknowledge),
    .read_data      (node_read_data)
  );

  vpu_ring_regs u_ring_regs (
    .vclk           (vclk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .request        (request),
    .request_address(regs_request_address),
    .request_write  (regs_request_write),
    .request_data   (regs_request_data),
    .acknowledge    (acknowledge),
    .read_data      (regs_read_data),
    .reg_write      (),
    .reg_address    (),
    .reg_write_data (),
    .dma_read_data  (16'd0),
    .error_clear    (),
    .done_clear     (),
    .channel_error  (4'd0),
    .channel_done   (4'd0),
    .channel_busy   (4'd0),
    .illegal_event  (4'd0),
    .vstat_spare    (4'd0),
    .lstat_spare    ('0),
    .l2_credits     (),
    .vmem_spare     (),
    .lane_spare     ()
  );

  // Failures
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Trial state
  logic checks_on = 1'b0;
  logic performed = 1'b0;
  real  perform_time = 0.0;
  logic vreset_seen = 1'b0;
  real  vreset_time = 0.0;
  logic taken = 1'b0;
  real  take_time = 0.0;
  int   trial_changes = 0;
  int   captures_checked = 0;
  logic [15:0] packet_header [$];
  logic [15:0] packet_payload [$];

  // Read data held under the acknowledge, and request fields settled at the capture
  logic        acknowledge_before = 1'b0;
  logic [15:0] read_data_before = '0;
  real         fields_changed = 0.0;

  always @(node_request_fields) fields_changed = $realtime;

  always @(posedge vclk) begin
    if (checks_on && acknowledge_before && regs_read_data !== read_data_before) begin
      trial_changes++;
      fail($sformatf("read_data went from %h to %h while acknowledge was high", read_data_before, regs_read_data));
    end
    acknowledge_before = acknowledge;
    read_data_before = regs_read_data;

    if (checks_on && u_ring_regs.capture) begin
      captures_checked++;
      if ($realtime - fields_changed < VCLK_PERIOD) begin
        fail($sformatf("request fields changed %0.3f ns before the register block captured them",
                       $realtime - fields_changed));
      end
    end

    if (u_ring_regs.access && !u_ring_regs.access_write && rst_n && !performed) begin
      performed = 1'b1;
      perform_time = $realtime;
    end
    if (!rst_n && !vreset_seen) begin
      vreset_seen = 1'b1;
      vreset_time = $realtime;
    end
  end

  // Ring node's take of the read data, and packets that leave the node
  logic        have_header = 1'b0;
  logic [15:0] header_held = '0;

  always @(posedge ring_clk) begin
    if (ring_rst_sync_n && request && u_ring_node.acknowledge_sync && !taken) begin
      taken = 1'b1;
      take_time = $realtime;
    end

    if (!ring_rst_sync_n) begin
      have_header = 1'b0;
    end else if (ring_out_valid) begin
      if (!have_header) begin
        header_held = ring_out_data;
        have_header = 1'b1;
      end else begin
        packet_header.push_back(header_held);
        packet_payload.push_back(ring_out_data);
        have_header = 1'b0;
      end
    end
  end

  // Ring driver
  task automatic send_flit(input logic [15:0] flit);
    ring_in_valid <= 1'b1;
    ring_in_data <= flit;
    @(posedge ring_clk);
    while (!ring_in_ready) @(posedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 3) begin
      @(posedge ring_clk);
      if (vrst_n && ring_rst_n && rst_n && ring_rst_sync_n && !request && !acknowledge
          && !u_ring_node.acknowledge_sync && !ring_out_valid && !have_header) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Idle, aligned to the phase, and with nothing recorded
  task automatic start_trial(input int phase);
    wait_idle();
    ring_phase = (real'(phase) + 0.5) * VCLK_PERIOD / real'(PHASES);
    ring_align = 1'b1;
    wait (!ring_align);
    @(posedge ring_clk);
    performed = 1'b0;
    vreset_seen = 1'b0;
    taken = 1'b0;
    trial_changes = 0;
    packet_header.delete();
    packet_payload.delete();
  endtask

  task automatic send_read_id();
    send_flit(READ_ID);
    send_flit(READ_ID_PAYLOAD);
  endtask

  // vclk reset sweep
  int vreset_trials = 0;
  int vreset_not_performed = 0;
  int vreset_before_access = 0;
  int vreset_window = 0;
  int vreset_after_take = 0;
  int vreset_changed = 0;
  int vreset_wrong = 0;
  int window_block_id = 0;
  int window_zero = 0;
  int window_offset_min = 1000;
  int window_offset_max = -1000;
  int offset_min = 1000;
  int offset_max = -1000;
  int wrong_values [logic [15:0]];

  task automatic vreset_trial(input int phase, input int offset);
    logic [15:0] payload;
    logic        window;
    int          access_offset;
    start_trial(phase);
    send_read_id();
    fork
      begin
        repeat (offset + 1) @(negedge vclk);
        vrst_n = 1'b0;
        repeat (VRESET_LOW) @(negedge vclk);
        vrst_n = 1'b1;
      end
      repeat (TRIAL_RING_CYCLES) @(posedge ring_clk);
    join
    wait_idle();

    vreset_trials++;
    if (trial_changes > 0) vreset_changed++;
    window = performed && vreset_seen && vreset_time > perform_time && taken && vreset_time < take_time;
    if (performed && vreset_seen) begin
      access_offset = int'((vreset_time - perform_time) / VCLK_PERIOD);
      if (access_offset < offset_min) offset_min = access_offset;
      if (access_offset > offset_max) offset_max = access_offset;
      if (window && access_offset < window_offset_min) window_offset_min = access_offset;
      if (window && access_offset > window_offset_max) window_offset_max = access_offset;
    end
    if (!performed) vreset_not_performed++;
    else if (vreset_time < perform_time) vreset_before_access++;
    else if (window) vreset_window++;
    else vreset_after_take++;

    if (packet_header.size() != 1) begin
      fail($sformatf("phase %0d offset %0d: %0d responses to one read", phase, offset, packet_header.size()));
      vreset_wrong++;
      return;
    end
    if (packet_header[0] !== READ_ID_RESPONSE) begin
      fail($sformatf("phase %0d offset %0d: response header %h", phase, offset, packet_header[0]));
      vreset_wrong++;
      return;
    end

    // Not performed reads 0, performed outside the window reads ID, and inside it reads ID or 0
    payload = packet_payload[0];
    if (window && payload === BLOCK_ID) window_block_id++;
    if (window && payload === 16'd0) window_zero++;
    if (!performed ? payload !== 16'd0 : window ? payload !== BLOCK_ID && payload !== 16'd0 : payload !== BLOCK_ID) begin
      vreset_wrong++;
      if (wrong_values.exists(payload)) wrong_values[payload]++;
      else wrong_values[payload] = 1;
      fail($sformatf("phase %0d offset %0d: read of ID gives %h (%s)", phase, offset, payload,
                     !performed ? "not performed" : window ? "reset after the access, before the take"
                                                           : "performed"));
    end
  endtask

  // Ring reset sweep
  int rreset_trials = 0;
  int rreset_delivered = 0;
  int rreset_lost = 0;
  int rreset_changed = 0;
  int rreset_wrong = 0;

  task automatic rreset_trial(input int phase, input int offset);
    start_trial(phase);
    send_read_id();
    fork
      begin
        repeat (offset + 1) @(negedge vclk);
        ring_rst_n = 1'b0;
        #(RING_RESET_LOW);
        ring_rst_n = 1'b1;
      end
      repeat (TRIAL_RING_CYCLES) @(posedge ring_clk);
    join
    wait_idle();

    // A response that left before the reset must be right; one cut by it is lost
    rreset_trials++;
    if (trial_changes > 0) rreset_changed++;
    if (packet_header.size() == 0) begin
      rreset_lost++;
    end else if (packet_header.size() == 1 && packet_header[0] === READ_ID_RESPONSE
                 && packet_payload[0] === BLOCK_ID) begin
      rreset_delivered++;
    end else begin
      rreset_wrong++;
      fail($sformatf("phase %0d offset %0d: ring reset read gives %0d responses, first %h %h", phase, offset,
                     packet_header.size(), packet_header[0], packet_payload[0]));
    end

    // The next read after the ring reset
    start_trial(phase);
    send_read_id();
    repeat (TRIAL_RING_CYCLES) @(posedge ring_clk);
    wait_idle();
    if (trial_changes > 0) rreset_changed++;
    if (packet_header.size() != 1 || packet_header[0] !== READ_ID_RESPONSE || packet_payload[0] !== BLOCK_ID) begin
      rreset_wrong++;
      fail($sformatf("phase %0d offset %0d: read after the ring reset gives %0d responses, first %h %h", phase,
                     offset, packet_header.size(), packet_header[0], packet_payload[0]));
    end
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    vrst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_idle();
    checks_on = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        vreset_trial(phase, offset);
      end
    end
    $display("vclk reset: %0d reads, %0d not performed, %0d performed after the reset, %0d with the reset after the access and before the take, %0d with it after the take",
             vreset_trials, vreset_not_performed, vreset_before_access, vreset_window, vreset_after_take);
    $display("vclk reset: resets %0d to %0d vclk cycles after the access, in the window %0d to %0d",
             offset_min, offset_max, window_offset_min, window_offset_max);
    $display("vclk reset: in the window %0d reads of %h and %0d of 0", window_block_id, BLOCK_ID, window_zero);
    $display("vclk reset: %0d reads with read_data changed under the acknowledge, %0d wrong responses",
             vreset_changed, vreset_wrong);
    foreach (wrong_values[value]) begin
      $display("vclk reset: response %h seen %0d times", value, wrong_values[value]);
    end
    if (vreset_not_performed == 0 || vreset_window == 0 || vreset_after_take == 0) begin
      fail("the vclk reset sweep did not reach every window");
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        rreset_trial(phase, offset);
      end
    end
    $display("ring reset: %0d resets, the read before each %0d times answered and %0d times lost",
             rreset_trials, rreset_delivered, rreset_lost);
    $display("ring reset: %0d of %0d reads with read_data changed under the acknowledge, %0d wrong responses",
             rreset_changed, 2 * rreset_trials, rreset_wrong);
    $display("request fields settled at %0d captures", captures_checked);
    if (rreset_delivered == 0 || rreset_lost == 0) begin
      fail("the ring reset sweep did not reach both sides of the response");
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(RING_PERIOD * 200000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
