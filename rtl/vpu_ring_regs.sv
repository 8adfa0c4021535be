// Configuration and status registers on vclk, reached from the ring node
// through a four-phase handshake. A request seen through the synchronizer is
// captured, performed in the next cycle and acknowledged, and the
// acknowledge falls after the request. During the internal reset the
// acknowledge follows the request, so a request still high when the reset
// ends completes without being performed.
module vpu_ring_regs (
  input  logic            vclk,
  input  logic            rst_n,
  input  logic            scan_en,

  // Handshake with the ring node
  input  logic            request,
  input  logic [9:0]      request_address,
  input  logic            request_write,
  input  logic [15:0]     request_data,
  output logic            acknowledge,
  output logic [15:0]     read_data,

  // Register access for the DMA channels
  output logic            reg_write,
  output logic [9:0]      reg_address,
  output logic [15:0]     reg_write_data,
  input  logic [15:0]     dma_read_data,
  output logic [3:0]      error_clear,
  output logic [3:0]      done_clear,
  input  logic [3:0]      channel_error,
  input  logic [3:0]      channel_done,
  input  logic [3:0]      channel_busy,

  // Status sources
  input  logic [3:0]      illegal_event,
  input  logic [3:0]      vstat_spare,
  input  logic [3:0][3:0] lstat_spare,

  // Configuration
  output logic [3:0]      l2_credits,
  output logic [3:0]      vmem_spare,
  output logic [3:0]      lane_spare
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_DMA_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h003;
  localparam logic [9:0] ADDRESS_LANE_STATUS = 10'h004;
  localparam logic [15:0] BLOCK_ID = 16'h4B56;

  // Handshake
  logic request_sync;
  logic capture;
  logic access;
  logic access_write;
  logic capture_clk;

  vpu_sync u_request_sync (
    .clk     (vclk),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign capture = request_sync && !acknowledge && !access;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      acknowledge <= request_sync;
      access <= 1'b0;
    end else begin
      access <= capture;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The ring side holds address and data while its request is high
  vpu_clock_gate u_capture_gate (
    .clk        (vclk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    reg_address <= request_address;
    access_write <= request_write;
    reg_write_data <= request_data;
  end

  assign reg_write = access && access_write;

  // Status capture
  logic [3:0]      vstat_spare_q;
  logic [3:0][3:0] lstat_spare_q;

  always_ff @(posedge vclk) begin
    vstat_spare_q <= vstat_spare;
    lstat_spare_q <= lstat_spare;
  end

  // Registers
  logic [3:0] illegal;
  logic       status_write;
  logic       dma_status_write;
  logic       config_write;

  assign status_write = reg_write && reg_address == ADDRESS_STATUS;
  assign dma_status_write = reg_write && reg_address == ADDRESS_DMA_STATUS;
  assign config_write = reg_write && reg_address == ADDRESS_CONFIG;
  assign error_clear = status_write ? reg_write_data[7:4] : 4'd0;
  assign done_clear = dma_status_write ? reg_write_data[3:0] : 4'd0;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      illegal <= 4'd0;
      l2_credits <= 4'd8;
      vmem_spare <= 4'd0;
      lane_spare <= 4'd0;
    end else begin
      illegal <= illegal_event | (illegal & ~(status_write ? reg_write_data[3:0] : 4'd0));
      if (config_write) begin
        l2_credits <= reg_write_data[3:0];
        vmem_spare <= reg_write_data[7:4];
        lane_spare <= reg_write_data[11:8];
      end
    end
  end

  // Read
  logic [15:0] read_value;

  always_comb begin
    case (reg_address)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_STATUS: read_value = {4'd0, vstat_spare_q, channel_error, illegal};
      ADDRESS_DMA_STATUS: read_value = {8'd0, channel_busy, channel_done};
      ADDRESS_CONFIG: read_value = {4'd0, lane_spare, vmem_spare, l2_credits};
      ADDRESS_LANE_STATUS: read_value = {lstat_spare_q[3], lstat_spare_q[2], lstat_spare_q[1], lstat_spare_q[0]};
      default: read_value = dma_read_data;
    endcase
  end

  // Clear the read data in reset only while the acknowledge is low. The ring node takes it unsynchronized
  // once it sees the acknowledge, and that can be after a reset has started.
  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      if (!acknowledge) begin
        read_data <= 16'd0;
      end
    end else if (access && !access_write) begin
      read_data <= read_value;
    end
  end

endmodule
