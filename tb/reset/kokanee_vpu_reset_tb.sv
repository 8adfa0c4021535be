// Four-state reset run of kokanee_vpu: no control output may stay unknown once both resets are in force
`timescale 1ns/1ps

module kokanee_vpu_reset_tb;

  localparam realtime VCLK_HALF = 0.5555;
  localparam realtime RING_HALF = 5.0;
  localparam int RESET_RING_CYCLES = 6;
  localparam int AFTER_VCLK_CYCLES = 400;

  // Clocks and resets
  logic vclk = 1'b0;
  logic ring_clk = 1'b0;
  logic vrst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(VCLK_HALF) vclk = !vclk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // Inputs
  logic          core0_in_valid = 1'b0;
  logic [31:0]   core0_in_instr = '0;
  logic [63:0]   core0_in_scalar = '0;
  logic          core0_out_ready = 1'b1;
  logic          core1_in_valid = 1'b0;
  logic [31:0]   core1_in_instr = '0;
  logic [63:0]   core1_in_scalar = '0;
  logic          core1_out_ready = 1'b1;
  logic          core2_in_valid = 1'b0;
  logic [31:0]   core2_in_instr = '0;
  logic [63:0]   core2_in_scalar = '0;
  logic          core2_out_ready = 1'b1;
  logic          core3_in_valid = 1'b0;
  logic [31:0]   core3_in_instr = '0;
  logic [63:0]   core3_in_scalar = '0;
  logic          core3_out_ready = 1'b1;
  logic          l2_credit = 1'b0;
  logic          l2_rsp_valid = 1'b0;
  logic [127:0]  l2_rsp_data = '0;
  logic [5:0]    l2_rsp_tag = '0;
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_out_ready = 1'b1;
  logic [255:0]  mesh_in_data = '0;
  logic [31:0]   mesh_in_ctrl = '0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;

  // Outputs
  wire           core0_in_ready;
  wire           core0_out_valid;
  wire [63:0]    core0_out_result;
  wire           core1_in_ready;
  wire           core1_out_valid;
  wire [63:0]    core1_out_result;
  wire           core2_in_ready;
  wire           core2_out_valid;
  wire [63:0]    core2_out_result;
  wire           core3_in_ready;
  wire           core3_out_valid;
  wire [63:0]    core3_out_result;
  wire           l2_req_valid;
  wire           l2_req_write;
  wire [39:4]    l2_req_addr;
  wire [127:0]   l2_req_data;
  wire [5:0]     l2_req_tag;
  wire           l2_rsp_ready;
  wire           ring_in_ready;
  wire           ring_out_valid;
  wire [15:0]    ring_out_data;
  wire [255:0]   mesh_out_data;
  wire [31:0]    mesh_out_ctrl;
  wire [7:0]     scan_out;

  kokanee_vpu dut (.*);

  // Bad input for the failure test
  // +x_input=NAME leaves that input unknown for the whole run, which must fail the run.
  initial begin
    if ($test$plusargs("x_input=core0_in_valid")) begin
      core0_in_valid = 1'bx;
    end
    if ($test$plusargs("x_input=ring_in_valid")) begin
      ring_in_valid = 1'bx;
    end
    if ($test$plusargs("x_input=mesh_in_ctrl")) begin
      mesh_in_ctrl = 'x;
    end
    if ($test$plusargs("x_input=")) begin
      $display("RESET SIM NOTE: core0_in_valid %b, ring_in_valid %b, mesh_in_ctrl[0] %b", core0_in_valid,
        ring_in_valid, mesh_in_ctrl[0]);
    end
  end

  // Control outputs on vclk
  localparam int VCLK_CONTROLS = 10;
  wire [VCLK_CONTROLS-1:0] vclk_control = {
    core0_in_ready, core0_out_valid, core1_in_ready, core1_out_valid,
    core2_in_ready, core2_out_valid, core3_in_ready, core3_out_valid,
    l2_req_valid, l2_rsp_ready
  };
  string vclk_control_names [VCLK_CONTROLS] = '{
    "core0_in_ready", "core0_out_valid", "core1_in_ready", "core1_out_valid",
    "core2_in_ready", "core2_out_valid", "core3_in_ready", "core3_out_valid",
    "l2_req_valid", "l2_rsp_ready"
  };

  // Control outputs on ring_clk
  localparam int RING_CONTROLS = 2;
  wire [RING_CONTROLS-1:0] ring_control = {ring_in_ready, ring_out_valid};
  string ring_control_names [RING_CONTROLS] = '{"ring_in_ready", "ring_out_valid"};

  // Checking
  // Outputs are sampled on the falling edge of their own clock, half a cycle after they change.
  // A check window opens once a reset has reached every register behind the ports and stays open
  // through the release, so ports refusing transfers in reset are checked as well.
  bit      checking = 1'b0;
  bit      released = 1'b0;
  int      failures = 0;
  int      vclk_samples = 0;
  int      ring_samples = 0;
  bit      reported [VCLK_CONTROLS + RING_CONTROLS + 2];

  // Unstitched chains tie scan_out to 0. Once stitched, it shows the last flop of each chain, which
  // may hold unreset data, so +chains_stitched only reports it.
  bit      chains_stitched;

  initial begin
    chains_stitched = $test$plusargs("chains_stitched");
  end

  function automatic void judge(int slot, string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width == 32) ? '1 : ((32'd1 << width) - 1);
    if ($isunknown(value & mask) && !reported[slot]) begin
      reported[slot] = 1'b1;
      failures++;
      if (released) begin
        $display("RESET SIM FAIL: %s is unknown at %0t ps, after the release", name, $time);
      end else begin
        $display("RESET SIM FAIL: %s is unknown at %0t ps, before the release", name, $time);
      end
    end
  endfunction

  always @(negedge vclk) begin
    if (checking) begin
      vclk_samples++;
      for (int index = 0; index < VCLK_CONTROLS; index++) begin
        judge(index, vclk_control_names[index], vclk_control[VCLK_CONTROLS-1-index], 1);
      end
      judge(VCLK_CONTROLS, "mesh_out_ctrl", mesh_out_ctrl, 32);
      if (!chains_stitched) begin
        judge(VCLK_CONTROLS + 1, "scan_out", scan_out, 8);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      for (int index = 0; index < RING_CONTROLS; index++) begin
        judge(VCLK_CONTROLS + 2 + index, ring_control_names[index], ring_control[RING_CONTROLS-1-index], 1);
      end
    end
  end

  // Sequence
  // Both resets are asserted from time 0 with the registers at X. The ring reset takes two ring_clk
  // edges through its synchronizer and vclk four edges, so the checks start two ring cycles in.
  initial begin
    @(negedge vclk);
    if (!$isunknown({vclk_control, ring_control})) begin
      $display("RESET SIM FAIL: every control output is known before any clock edge, so the registers did not start at X");
      failures++;
    end
    repeat (2) @(posedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES - 2) @(posedge ring_clk);
    #(RING_HALF / 2);
    vrst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    repeat (AFTER_VCLK_CYCLES) @(posedge vclk);
    @(negedge ring_clk);
    #(RING_HALF / 2);

    $display("RESET SIM NOTE: %0d vclk and %0d ring_clk samples, released at %0d ring_clk cycles", vclk_samples,
      ring_samples, RESET_RING_CYCLES);
    $display("RESET SIM NOTE: after the run core0_in_ready %b, core0_out_valid %b, l2_req_valid %b, l2_rsp_ready %b, ring_in_ready %b, ring_out_valid %b",
      core0_in_ready, core0_out_valid, l2_req_valid, l2_rsp_ready, ring_in_ready, ring_out_valid);
    if (chains_stitched) begin
      $display("RESET SIM NOTE: scan_out %b, not judged with stitched chains", scan_out);
    end else begin
      $display("RESET SIM NOTE: scan_out %b, judged with unstitched chains", scan_out);
    end
    if (vclk_samples < AFTER_VCLK_CYCLES || ring_samples < 2 * RESET_RING_CYCLES) begin
      $display("RESET SIM FAIL: too few samples");
      failures++;
    end
    if (failures == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL: %0d outputs unknown", failures);
    end
    $finish;
  end

endmodule
