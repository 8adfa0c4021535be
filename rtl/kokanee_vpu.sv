// KOKANEE-VPU top level with four lanes and the vector memory. Each core's
// instructions pass a skid buffer and their thread's decoder, and the
// broadcast sends one decoded instruction per cycle to all four lanes.
// Results return to each core in order. The configuration ring, the DMA
// command path and the two mesh pass-through stages also live here.
module kokanee_vpu
  import vpu_pkg::*;
(
  input  logic          vclk,
  input  logic          vrst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // Cores
  input  logic          core0_in_valid,
  output logic          core0_in_ready,
  input  logic [31:0]   core0_in_instr,
  input  logic [63:0]   core0_in_scalar,
  output logic          core0_out_valid,
  input  logic          core0_out_ready,
  output logic [63:0]   core0_out_result,

  input  logic          core1_in_valid,
  output logic          core1_in_ready,
  input  logic [31:0]   core1_in_instr,
  input  logic [63:0]   core1_in_scalar,
  output logic          core1_out_valid,
  input  logic          core1_out_ready,
  output logic [63:0]   core1_out_result,

  input  logic          core2_in_valid,
  output logic          core2_in_ready,
  input  logic [31:0]   core2_in_instr,
  input  logic [63:0]   core2_in_scalar,
  output logic          core2_out_valid,
  input  logic          core2_out_ready,
  output logic [63:0]   core2_out_result,

  input  logic          core3_in_valid,
  output logic          core3_in_ready,
  input  logic [31:0]   core3_in_instr,
  input  logic [63:0]   core3_in_scalar,
  output logic          core3_out_valid,
  input  logic          core3_out_ready,
  output logic [63:0]   core3_out_result,

  // L2
  output logic          l2_req_valid,
  output logic          l2_req_write,
  output logic [39:4]   l2_req_addr,
  output logic [127:0]  l2_req_data,
  output logic [5:0]    l2_req_tag,
  input  logic          l2_credit,
  input  logic          l2_rsp_valid,
  output logic          l2_rsp_ready,
  input  logic [127:0]  l2_rsp_data,
  input  logic [5:0]    l2_rsp_tag,

  // Configuration ring
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  output logic [15:0]   ring_out_data,

  // Mesh pass-through
  input  logic [255:0]  mesh_in_data,
  input  logic [31:0]   mesh_in_ctrl,
  output logic [255:0]  mesh_out_data,
  output logic [31:0]   mesh_out_ctrl,

  // Scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Resets
  logic vclk_reset_released;
  logic vclk_reset_stage3;
  logic rst_n;
  logic ring_rst_sync_n;

  vpu_reset_sync u_vclk_reset_sync (
    .clk        (vclk),
    .async_rst_n(vrst_n),
    .sync_rst_n (vclk_reset_released)
  );

  // Two more stages for our own logic. The partitions take the first and
  // register it at their pins, so every vclk flop leaves reset together.
  always_ff @(posedge vclk) begin
    vclk_reset_stage3 <= vclk_reset_released;
    rst_n <= vclk_reset_stage3;
  end

  vpu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .async_rst_n(ring_rst_n),
    .sync_rst_n (ring_rst_sync_n)
  );

  // Scan enable
  // One stage at the pin feeds the partitions, which register it once more, and
  // a second stage feeds our own logic, so that every flop sees it two cycles late.
  logic scan_en_partitions;
  logic scan_en_top;

  vpu_scan_enable u_scan_enable_port (
    .clk        (vclk),
    .scan_en_in (scan_en),
    .scan_en_out(scan_en_partitions)
  );

  vpu_scan_enable u_scan_enable_top (
    .clk        (vclk),
    .scan_en_in (scan_en_partitions),
    .scan_en_out(scan_en_top)
  );

  // Core ports as arrays
  logic [3:0]       core_in_valid;
  logic [3:0]       core_in_ready;
  logic [3:0][31:0] core_in_instr;
  logic [3:0][63:0] core_in_scalar;
  logic [3:0]       core_out_valid;
  logic [3:0]       core_out_ready;
  logic [3:0][63:0] core_out_result;

  assign core_in_valid = {core3_in_valid, core2_in_valid, core1_in_valid, core0_in_valid};
  assign core_in_instr = {core3_in_instr, core2_in_instr, core1_in_instr, core0_in_instr};
  assign core_in_scalar = {core3_in_scalar, core2_in_scalar, core1_in_scalar, core0_in_scalar};
  assign core_out_ready = {core3_out_ready, core2_out_ready, core1_out_ready, core0_out_ready};

  assign core0_in_ready = core_in_ready[0];
  assign core1_in_ready = core_in_ready[1];
  assign core2_in_ready = core_in_ready[2];
  assign core3_in_ready = core_in_ready[3];
  assign core0_out_valid = core_out_valid[0];
  assign core1_out_valid = core_out_valid[1];
  assign core2_out_valid = core_out_valid[2];
  assign core3_out_valid = core_out_valid[3];
  assign core0_out_result = core_out_result[0];
  assign core1_out_result = core_out_result[1];
  assign core2_out_result = core_out_result[2];
  assign core3_out_result = core_out_result[3];

  // Lane 0 move results
  logic        lane0_result_valid;
  logic [1:0]  lane0_result_thread;
  logic [31:0] lane0_result_data;
  logic        move_valid;
  logic [1:0]  move_thread;
  logic [31:0] move_data;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      move_valid <= 1'b0;
    end else begin
      move_valid <= lane0_result_valid;
    end
  end

  always_ff @(posedge vclk) begin
    move_thread <= lane0_result_thread;
    move_data <= lane0_result_data;
  end

  // Threads
  logic [3:0]            head_valid;
  logic [3:0][31:0]      head_instr;
  logic [3:0][63:0]      head_scalar;
  logic [3:0]            head_take;
  logic [3:0]            memory_accepted;
  logic [3:0]            op_valid;
  logic [3:0][28:2]      op_control;
  logic [3:0]            op_memory;
  logic [3:0]            op_store;
  logic [3:0][6:0]       op_vl;
  logic [3:0][31:0]      op_operand;
  logic [3:0][31:0]      op_stride;
  logic [3:0]            op_range_exact;
  logic [3:0][12:0]      op_range_end;
  logic [3:0]            op_taken;
  logic [3:0]            result_space;
  logic [3:0]            result_reserve;
  logic [3:0]            result_filled;
  logic [3:0]            result_boxed;
  logic [3:0][31:0]      result_data;
  logic [3:0]            illegal_event;
  logic [3:0]            memory_dropped;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    vpu_core_port u_core_port (
      .vclk        (vclk),
      .rst_n       (rst_n),
      .scan_en     (scan_en_top),
      .in_valid    (core_in_valid[thread]),
      .in_ready    (core_in_ready[thread]),
      .in_instr    (core_in_instr[thread]),
      .in_scalar   (core_in_scalar[thread]),
      .head_valid  (head_valid[thread]),
      .head_instr  (head_instr[thread]),
      .head_scalar (head_scalar[thread]),
      .head_take   (head_take[thread]),
      .mem_accepted(memory_accepted[thread])
    );

    vpu_decode u_decode (
      .vclk          (vclk),
      .rst_n         (rst_n),
      .scan_en       (scan_en_top),
      .head_valid    (head_valid[thread]),
      .head_instr    (head_instr[thread]),
      .head_scalar   (head_scalar[thread]),
      .head_take     (head_take[thread]),
      .op_valid      (op_valid[thread]),
      .op_control    (op_control[thread]),
      .op_memory     (op_memory[thread]),
      .op_store      (op_store[thread]),
      .op_vl         (op_vl[thread]),
      .op_operand    (op_operand[thread]),
      .op_stride     (op_stride[thread]),
      .op_range_exact(op_range_exact[thread]),
      .op_range_end  (op_range_end[thread]),
      .op_taken      (op_taken[thread]),
      .result_space  (result_space[thread]),
      .result_reserve(result_reserve[thread]),
      .result_filled (result_filled[thread]),
      .result_boxed  (result_boxed[thread]),
      .result_data   (result_data[thread]),
      .illegal       (illegal_event[thread]),
      .memory_dropped(memory_dropped[thread])
    );

    vpu_result_queue u_result_queue (
      .vclk          (vclk),
      .rst_n         (rst_n),
      .scan_en       (scan_en_top),
      .reserve       (result_reserve[thread]),
      .reserve_filled(result_filled[thread]),
      .reserve_boxed (result_boxed[thread]),
      .reserve_data  (result_data[thread]),
      .space         (result_space[thread]),
      .fill_valid    (move_valid && move_thread == 2'(thread)),
      .fill_data     (move_data),
      .out_valid     (core_out_valid[thread]),
      .out_ready     (core_out_ready[thread]),
      .out_result    (core_out_result[thread])
    );
  end

  // Broadcast
  logic [3:0]                 bcast_valid;
  logic [3:0][BCAST_W-1:0]    bcast_op;
  logic [3:0]                 bcast_credit;
  logic [3:0][3:0]            lane_mem_done;
  logic [3:0]                 memory_hold;
  logic [3:0]                 memory_broadcast;
  logic [3:0]                 memory_idle;

  vpu_broadcast u_broadcast (
    .vclk            (vclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en_top),
    .op_valid        (op_valid),
    .op_control      (op_control),
    .op_memory       (op_memory),
    .op_store        (op_store),
    .op_vl           (op_vl),
    .op_operand      (op_operand),
    .op_stride       (op_stride),
    .op_range_exact  (op_range_exact),
    .op_range_end    (op_range_end),
    .op_taken        (op_taken),
    .memory_hold     (memory_hold),
    .memory_broadcast(memory_broadcast),
    .memory_idle     (memory_idle),
    .bcast_valid     (bcast_valid),
    .bcast_op        (bcast_op),
    .bcast_credit    (bcast_credit),
    .lane_mem_done   (lane_mem_done)
  );

  // Configuration ring
  logic        ring_request;
  logic [9:0]  ring_request_address;
  logic        ring_request_write;
  logic [15:0] ring_request_data;
  logic        ring_acknowledge;
  logic [15:0] ring_read_data;

  vpu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .request        (ring_request),
    .request_address(ring_request_address),
    .request_write  (ring_request_write),
    .request_data   (ring_request_data),
    .acknowledge    (ring_acknowledge),
    .read_data      (ring_read_data)
  );

  logic            reg_write;
  logic [9:0]      reg_address;
  logic [15:0]     reg_write_data;
  logic [15:0]     dma_read_data;
  logic [3:0]      error_clear;
  logic [3:0]      done_clear;
  logic [3:0]      channel_error;
  logic [3:0]      channel_done;
  logic [3:0]      channel_busy;
  logic [3:0]      vstat_spare;
  logic [3:0][3:0] lstat_spare;
  logic [3:0]      l2_credits;
  logic [3:0]      vmem_spare;
  logic [3:0]      lane_spare;

  vpu_ring_regs u_ring_regs (
    .vclk           (vclk),
    .rst_n          (rst_n),
    .scan_en        (scan_en_top),
    .request        (ring_request),
    .request_address(ring_request_address),
    .request_write  (ring_request_write),
    .request_data   (ring_request_data),
    .acknowledge    (ring_acknowledge),
    .read_data      (ring_read_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .dma_read_data  (dma_read_data),
    .error_clear    (error_clear),
    .done_clear     (done_clear),
    .channel_error  (channel_error),
    .channel_done   (channel_done),
    .channel_busy   (channel_busy),
    .illegal_event  (illegal_event),
    .vstat_spare    (vstat_spare),
    .lstat_spare    (lstat_spare),
    .l2_credits     (l2_credits),
    .vmem_spare     (vmem_spare),
    .lane_spare     (lane_spare)
  );

  // DMA control
  logic        dma_cmd_valid;
  logic [1:0]  dma_cmd_thread;
  logic        dma_cmd_write;
  logic [39:4] dma_cmd_l2_addr;
  logic [13:4] dma_cmd_vmem_addr;
  logic [10:0] dma_cmd_beats;
  logic [3:0]  dma_done;

  vpu_dma_control u_dma_control (
    .vclk             (vclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en_top),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (dma_read_data),
    .error_clear      (error_clear),
    .done_clear       (done_clear),
    .channel_error    (channel_error),
    .channel_done     (channel_done),
    .channel_busy     (channel_busy),
    .memory_accepted  (memory_accepted),
    .memory_dropped   (memory_dropped),
    .memory_waiting   (op_valid & op_memory),
    .memory_broadcast (memory_broadcast),
    .memory_idle      (memory_idle),
    .memory_hold      (memory_hold),
    .dma_cmd_valid    (dma_cmd_valid),
    .dma_cmd_thread   (dma_cmd_thread),
    .dma_cmd_write    (dma_cmd_write),
    .dma_cmd_l2_addr  (dma_cmd_l2_addr),
    .dma_cmd_vmem_addr(dma_cmd_vmem_addr),
    .dma_cmd_beats    (dma_cmd_beats),
    .dma_done         (dma_done)
  );

  // Mesh pass-through, stage 1 between lanes 0 and 1, stage 2 between lanes 2 and 3
  logic [255:0] mesh_middle_data;
  logic [31:0]  mesh_middle_ctrl;

  vpu_mesh_stage u_mesh_stage1 (
    .vclk    (vclk),
    .in_data (mesh_in_data),
    .in_ctrl (mesh_in_ctrl),
    .out_data(mesh_middle_data),
    .out_ctrl(mesh_middle_ctrl)
  );

  vpu_mesh_stage u_mesh_stage2 (
    .vclk    (vclk),
    .in_data (mesh_middle_data),
    .in_ctrl (mesh_middle_ctrl),
    .out_data(mesh_out_data),
    .out_ctrl(mesh_out_ctrl)
  );

  // Lanes and vector memory
  logic [3:0]              mreq_valid;
  logic [3:0]              mreq_write;
  logic [3:0][13:2]        mreq_addr;
  logic [3:0][31:0]        mreq_data;
  logic [3:0][MTAG_W-1:0]  mreq_tag;
  logic [3:0]              mreq_credit;
  logic [3:0]              mrsp_valid;
  logic [3:0]              mrsp_write;
  logic [3:0][31:0]        mrsp_data;
  logic [3:0][MTAG_W-1:0]  mrsp_tag;

  // Scan chains: lane 0, lane 1, vector memory, lane 2, lane 3
  logic [7:0] scan_lane0_out;
  logic [7:0] scan_lane1_out;
  logic [7:0] scan_vmem_out;
  logic [7:0] scan_lane2_out;

  vpu_lane u_lane0 (
    .vclk               (vclk),
    .vrst_n             (vclk_reset_stage3),
    .bcast_valid        (bcast_valid[0]),
    .bcast_op           (bcast_op[0]),
    .bcast_credit       (bcast_credit[0]),
    .lstat_result_valid (lane0_result_valid),
    .lstat_result_thread(lane0_result_thread),
    .lstat_result_data  (lane0_result_data),
    .lstat_mem_done     (lane_mem_done[0]),
    .mreq_valid         (mreq_valid[0]),
    .mreq_write         (mreq_write[0]),
    .mreq_addr          (mreq_addr[0]),
    .mreq_data          (mreq_data[0]),
    .mreq_tag           (mreq_tag[0]),
    .mreq_credit        (mreq_credit[0]),
    .mrsp_valid         (mrsp_valid[0]),
    .mrsp_write         (mrsp_write[0]),
    .mrsp_data          (mrsp_data[0]),
    .mrsp_tag           (mrsp_tag[0]),
    .lcfg_spare         (lane_spare),
    .lstat_spare        (lstat_spare[0]),
    .scan_en            (scan_en_partitions),
    .scan_in            (scan_in),
    .scan_out           (scan_lane0_out)
  );

  // Only lane 0 holds element 0, so the other lanes' result ports stay open
  vpu_lane u_lane1 (
    .vclk               (vclk),
    .vrst_n             (vclk_reset_stage3),
    .bcast_valid        (bcast_valid[1]),
    .bcast_op           (bcast_op[1]),
    .bcast_credit       (bcast_credit[1]),
    .lstat_result_valid (),
    .lstat_result_thread(),
    .lstat_result_data  (),
    .lstat_mem_done     (lane_mem_done[1]),
    .mreq_valid         (mreq_valid[1]),
    .mreq_write         (mreq_write[1]),
    .mreq_addr          (mreq_addr[1]),
    .mreq_data          (mreq_data[1]),
    .mreq_tag           (mreq_tag[1]),
    .mreq_credit        (mreq_credit[1]),
    .mrsp_valid         (mrsp_valid[1]),
    .mrsp_write         (mrsp_write[1]),
    .mrsp_data          (mrsp_data[1]),
    .mrsp_tag           (mrsp_tag[1]),
    .lcfg_spare         (lane_spare),
    .lstat_spare        (lstat_spare[1]),
    .scan_en            (scan_en_partitions),
    .scan_in            (scan_lane0_out),
    .scan_out           (scan_lane1_out)
  );

  vpu_lane u_lane2 (
    .vclk               (vclk),
    .vrst_n             (vclk_reset_stage3),
    .bcast_valid        (bcast_valid[2]),
    .bcast_op           (bcast_op[2]),
    .bcast_credit       (bcast_credit[2]),
    .lstat_result_valid (),
    .lstat_result_thread(),
    .lstat_result_data  (),
    .lstat_mem_done     (lane_mem_done[2]),
    .mreq_valid         (mreq_valid[2]),
    .mreq_write         (mreq_write[2]),
    .mreq_addr          (mreq_addr[2]),
    .mreq_data          (mreq_data[2]),
    .mreq_tag           (mreq_tag[2]),
    .mreq_credit        (mreq_credit[2]),
    .mrsp_valid         (mrsp_valid[2]),
    .mrsp_write         (mrsp_write[2]),
    .mrsp_data          (mrsp_data[2]),
    .mrsp_tag           (mrsp_tag[2]),
    .lcfg_spare         (lane_spare),
    .lstat_spare        (lstat_spare[2]),
    .scan_en            (scan_en_partitions),
    .scan_in            (scan_vmem_out),
    .scan_out           (scan_lane2_out)
  );

  vpu_lane u_lane3 (
    .vclk               (vclk),
    .vrst_n             (vclk_reset_stage3),
    .bcast_valid        (bcast_valid[3]),
    .bcast_op           (bcast_op[3]),
    .bcast_credit       (bcast_credit[3]),
    .lstat_result_valid (),
    .lstat_result_thread(),
    .lstat_result_data  (),
    .lstat_mem_done     (lane_mem_done[3]),
    .mreq_valid         (mreq_valid[3]),
    .mreq_write         (mreq_write[3]),
    .mreq_addr          (mreq_addr[3]),
    .mreq_data          (mreq_data[3]),
    .mreq_tag           (mreq_tag[3]),
    .mreq_credit        (mreq_credit[3]),
    .mrsp_valid         (mrsp_valid[3]),
    .mrsp_write         (mrsp_write[3]),
    .mrsp_data          (mrsp_data[3]),
    .mrsp_tag           (mrsp_tag[3]),
    .lcfg_spare         (lane_spare),
    .lstat_spare        (lstat_spare[3]),
    .scan_en            (scan_en_partitions),
    .scan_in            (scan_lane2_out),
    .scan_out           (scan_out)
  );

  logic vmem_l2_req_valid;
  logic vmem_l2_rsp_ready;

  vpu_vmem u_vmem (
    .vclk             (vclk),
    .vrst_n           (vclk_reset_stage3),
    .mreq0_valid      (mreq_valid[0]),
    .mreq0_write      (mreq_write[0]),
    .mreq0_addr       (mreq_addr[0]),
    .mreq0_data       (mreq_data[0]),
    .mreq0_tag        (mreq_tag[0]),
    .mreq0_credit     (mreq_credit[0]),
    .mrsp0_valid      (mrsp_valid[0]),
    .mrsp0_write      (mrsp_write[0]),
    .mrsp0_data       (mrsp_data[0]),
    .mrsp0_tag        (mrsp_tag[0]),
    .mreq1_valid      (mreq_valid[1]),
    .mreq1_write      (mreq_write[1]),
    .mreq1_addr       (mreq_addr[1]),
    .mreq1_data       (mreq_data[1]),
    .mreq1_tag        (mreq_tag[1]),
    .mreq1_credit     (mreq_credit[1]),
    .mrsp1_valid      (mrsp_valid[1]),
    .mrsp1_write      (mrsp_write[1]),
    .mrsp1_data       (mrsp_data[1]),
    .mrsp1_tag        (mrsp_tag[1]),
    .mreq2_valid      (mreq_valid[2]),
    .mreq2_write      (mreq_write[2]),
    .mreq2_addr       (mreq_addr[2]),
    .mreq2_data       (mreq_data[2]),
    .mreq2_tag        (mreq_tag[2]),
    .mreq2_credit     (mreq_credit[2]),
    .mrsp2_valid      (mrsp_valid[2]),
    .mrsp2_write      (mrsp_write[2]),
    .mrsp2_data       (mrsp_data[2]),
    .mrsp2_tag        (mrsp_tag[2]),
    .mreq3_valid      (mreq_valid[3]),
    .mreq3_write      (mreq_write[3]),
    .mreq3_addr       (mreq_addr[3]),
    .mreq3_data       (mreq_data[3]),
    .mreq3_tag        (mreq_tag[3]),
    .mreq3_credit     (mreq_credit[3]),
    .mrsp3_valid      (mrsp_valid[3]),
    .mrsp3_write      (mrsp_write[3]),
    .mrsp3_data       (mrsp_data[3]),
    .mrsp3_tag        (mrsp_tag[3]),
    .dma_cmd_valid    (dma_cmd_valid),
    .dma_cmd_thread   (dma_cmd_thread),
    .dma_cmd_write    (dma_cmd_write),
    .dma_cmd_l2_addr  (dma_cmd_l2_addr),
    .dma_cmd_vmem_addr(dma_cmd_vmem_addr),
    .dma_cmd_beats    (dma_cmd_beats),
    .dma_done         (dma_done),
    .vcfg_l2_credits  (l2_credits),
    .vcfg_spare       (vmem_spare),
    .vstat_spare      (vstat_spare),
    .l2_req_valid     (vmem_l2_req_valid),
    .l2_req_write     (l2_req_write),
    .l2_req_addr      (l2_req_addr),
    .l2_req_data      (l2_req_data),
    .l2_req_tag       (l2_req_tag),
    .l2_credit        (l2_credit),
    .l2_rsp_valid     (l2_rsp_valid),
    .l2_rsp_ready     (vmem_l2_rsp_ready),
    .l2_rsp_data      (l2_rsp_data),
    .l2_rsp_tag       (l2_rsp_tag),
    .scan_en          (scan_en_partitions),
    .scan_in          (scan_lane1_out),
    .scan_out         (scan_vmem_out)
  );

  // L2 handshake masks
  // The vector memory's flops clear at the end of the first reset cycle, so
  // the request valid and the response ready are masked here for that cycle.
  assign l2_req_valid = vmem_l2_req_valid & rst_n;
  assign l2_rsp_ready = vmem_l2_rsp_ready & rst_n;

endmodule
