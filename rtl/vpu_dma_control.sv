// DMA channel registers and command issue. A DMA_CMD write starts an idle
// channel with a valid length and copies its registers into the command.
// The command waits until the memory instructions that its core port had
// accepted before the write have left decode, and then, with the thread's
// younger memory instructions held back, until none is in flight in a lane.
module vpu_dma_control (
  input  logic        vclk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Register access from the ring
  input  logic        reg_write,
  input  logic [9:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  input  logic [3:0]  error_clear,
  input  logic [3:0]  done_clear,
  output logic [3:0]  channel_error,
  output logic [3:0]  channel_done,
  output logic [3:0]  channel_busy,

  // Memory instructions of each thread
  input  logic [3:0]  memory_accepted,
  input  logic [3:0]  memory_dropped,
  input  logic [3:0]  memory_broadcast,
  input  logic [3:0]  memory_idle,
  output logic [3:0]  memory_hold,

  // Vector memory
  output logic        dma_cmd_valid,
  output logic [1:0]  dma_cmd_thread,
  output logic        dma_cmd_write,
  output logic [39:4] dma_cmd_l2_addr,
  output logic [13:4] dma_cmd_vmem_addr,
  output logic [10:0] dma_cmd_beats,
  input  logic [3:0]  dma_done
);

  localparam logic [2:0] FIELD_L2_LO = 3'd0;
  localparam logic [2:0] FIELD_L2_MID = 3'd1;
  localparam logic [2:0] FIELD_L2_HI = 3'd2;
  localparam logic [2:0] FIELD_VMEM = 3'd3;
  localparam logic [2:0] FIELD_BEATS = 3'd4;
  localparam logic [2:0] FIELD_CMD = 3'd5;

  // Channel addresses 0x010 + 8t to 0x015 + 8t
  logic       channel_hit;
  logic [4:0] channel_offset;
  logic [1:0] channel_select;
  logic [2:0] field;

  assign channel_offset = 5'(reg_address - 10'h010);
  assign channel_hit = reg_address >= 10'h010 && reg_address < 10'h030;
  assign channel_select = channel_offset[4:3];
  assign field = channel_offset[2:0];

  // Channel registers
  logic [3:0][15:0] l2_low;
  logic [3:0][15:0] l2_middle;
  logic [3:0][3:0]  l2_high;
  logic [3:0][9:0]  vmem_address;
  logic [3:0][10:0] beats;
  logic [3:0]       command_write;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      command_write[channel] = reg_write && channel_hit && channel_select == 2'(channel) && field == FIELD_CMD;
    end
  end

  always_ff @(posedge vclk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (!rst_n) begin
        l2_low[channel] <= '0;
        l2_middle[channel] <= '0;
        l2_high[channel] <= '0;
        vmem_address[channel] <= '0;
        beats[channel] <= '0;
      end else if (reg_write && channel_hit && channel_select == 2'(channel)) begin
        case (field)
          FIELD_L2_LO: l2_low[channel] <= reg_write_data;
          FIELD_L2_MID: l2_middle[channel] <= reg_write_data;
          FIELD_L2_HI: l2_high[channel] <= reg_write_data[3:0];
          FIELD_VMEM: vmem_address[channel] <= reg_write_data[9:0];
          FIELD_BEATS: beats[channel] <= reg_write_data[10:0];
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    reg_read_data = '0;
    if (channel_hit) begin
      case (field)
        FIELD_L2_LO: reg_read_data = l2_low[channel_select];
        FIELD_L2_MID: reg_read_data = l2_middle[channel_select];
        FIELD_L2_HI: reg_read_data = {12'd0, l2_high[channel_select]};
        FIELD_VMEM: reg_read_data = {6'd0, vmem_address[channel_select]};
        FIELD_BEATS: reg_read_data = {5'd0, beats[channel_select]};
        default: reg_read_data = '0;
      endcase
    end
  end

  // Start or reject
  logic [3:0] length_ok;
  logic [3:0] start;
  logic [3:0] reject;
  logic [3:0] done_event;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      length_ok[channel] = beats[channel] != 11'd0 && beats[channel] <= 11'd1024;
      start[channel] = command_write[channel] && !channel_busy[channel] && length_ok[channel];
      reject[channel] = command_write[channel] && !start[channel];
    end
  end

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      done_event <= '0;
      channel_busy <= '0;
      channel_done <= '0;
      channel_error <= '0;
    end else begin
      done_event <= dma_done;
      channel_busy <= start | (channel_busy & ~done_event);
      channel_done <= done_event | (channel_done & ~start & ~done_clear);
      channel_error <= reject | (channel_error & ~error_clear);
    end
  end

  // Memory instructions between core port and broadcast, and those older
  // than the command. A broadcast is known late in the cycle, so it only
  // selects between next values prepared without it. Decode can drop an
  // illegal memory instruction in the cycle in which the thread's decoded one
  // is broadcast, so both leaves are counted.
  logic [3:0][1:0] upstream;
  logic [3:0][1:0] upstream_stay;
  logic [3:0][1:0] upstream_leave;
  logic [3:0][1:0] older;
  logic [3:0][1:0] older_stay;
  logic [3:0][1:0] older_leave;
  logic [3:0]      waiting;

  always_comb begin
    for (int thread = 0; thread < 4; thread++) begin
      upstream_stay[thread] = upstream[thread] + 2'(memory_accepted[thread]) - 2'(memory_dropped[thread]);
      upstream_leave[thread] = upstream_stay[thread] - 2'd1;
      older_stay[thread] = older[thread] - 2'(memory_dropped[thread] && older[thread] != 2'd0);
      older_leave[thread] = older_stay[thread] - 2'(older_stay[thread] != 2'd0);
    end
  end

  always_ff @(posedge vclk) begin
    for (int thread = 0; thread < 4; thread++) begin
      if (!rst_n) begin
        upstream[thread] <= 2'd0;
        older[thread] <= 2'd0;
      end else begin
        upstream[thread] <= memory_broadcast[thread] ? upstream_leave[thread] : upstream_stay[thread];
        if (start[thread]) begin
          older[thread] <= memory_broadcast[thread] ? upstream_leave[thread] : upstream_stay[thread];
        end else begin
          older[thread] <= memory_broadcast[thread] ? older_leave[thread] : older_stay[thread];
        end
      end
    end
  end

  // Once the older ones are all broadcast, younger memory instructions wait for the command
  logic [3:0] ready_to_send;
  logic [3:0] send;
  logic       send_any;
  logic [1:0] send_channel;

  always_comb begin
    for (int thread = 0; thread < 4; thread++) begin
      memory_hold[thread] = waiting[thread] && older[thread] == 2'd0;
      ready_to_send[thread] = memory_hold[thread] && memory_idle[thread];
    end
  end

  always_comb begin
    send = '0;
    send_channel = 2'd0;
    for (int channel = 3; channel >= 0; channel--) begin
      if (ready_to_send[channel]) begin
        send = '0;
        send[channel] = 1'b1;
        send_channel = 2'(channel);
      end
    end
  end

  assign send_any = ready_to_send != '0;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      waiting <= '0;
      dma_cmd_valid <= 1'b0;
    end else begin
      waiting <= start | (waiting & ~send);
      dma_cmd_valid <= send_any;
    end
  end

  // Command copies, so that register writes during the wait change only the next command
  logic [3:0]       hold_write;
  logic [3:0][39:4] hold_l2;
  logic [3:0][13:4] hold_vmem;
  logic [3:0][10:0] hold_beats;

  for (genvar channel = 0; channel < 4; channel++) begin : g_command
    logic command_clk;

    vpu_clock_gate u_command_gate (
      .clk        (vclk),
      .enable     (start[channel]),
      .test_enable(scan_en),
      .gated_clk  (command_clk)
    );

    always_ff @(posedge command_clk) begin
      hold_write[channel] <= reg_write_data[0];
      hold_l2[channel] <= {l2_high[channel], l2_middle[channel], l2_low[channel]};
      hold_vmem[channel] <= vmem_address[channel];
      hold_beats[channel] <= beats[channel];
    end
  end

  logic send_clk;

  vpu_clock_gate u_send_gate (
    .clk        (vclk),
    .enable     (send_any),
    .test_enable(scan_en),
    .gated_clk  (send_clk)
  );

  always_ff @(posedge send_clk) begin
    dma_cmd_thread <= send_channel;
    dma_cmd_write <= hold_write[send_channel];
    dma_cmd_l2_addr <= hold_l2[send_channel];
    dma_cmd_vmem_addr <= hold_vmem[send_channel];
    dma_cmd_beats <= hold_beats[send_channel];
  end

endmodule
