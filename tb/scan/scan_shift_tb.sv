// Scan shift through every chain of a stitched gate-level netlist
module scan_shift_tb;

  // LEAD is the number of vclk edges from this scan_en pin to the scan flops
  parameter int LEAD = 2;
  parameter int CHAINS = 8;

  logic              vclk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 vclk = ~vclk;

  // Functional inputs are left open, and both resets stay released
`ifdef SCAN_TOP
  kokanee_vpu dut (
    .vclk      (vclk),
    .vrst_n    (1'b1),
    .ring_clk  (vclk),
    .ring_rst_n(1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_DUT dut (
    .vclk    (vclk),
    .vrst_n  (1'b1),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  // Stimulus and response, one entry a vclk edge
  int                edges;
  logic              enable_history [$];
  logic [CHAINS-1:0] input_history [$];
  logic [CHAINS-1:0] output_history [$];

  // Inputs change at the falling edge, and the outputs are read before the next one
  task automatic step(input logic enable, input logic [CHAINS-1:0] data);
    @(negedge vclk);
    scan_en = enable;
    scan_in = data;
    @(posedge vclk);
    #1;
    enable_history.push_back(enable);
    input_history.push_back(data);
    output_history.push_back(scan_out);
    edges++;
  endtask

  int max_length;
  int scan_flops;
  int length [CHAINS];
  logic [CHAINS-1:0] steady;
  logic [CHAINS-1:0] found;
  logic [CHAINS-1:0] closed;
  int failures;

  // Edges since the last capture at which the flops shifted
  int shifts [$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) begin
      $fatal(1, "SCAN FAIL: +max_length is missing");
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "SCAN FAIL: +scan_flops is missing");
    end
    failures = 0;
    found = '0;
    closed = '0;

    // Length and inversion
    // Zeros flush every chain, then a single one goes in, and each chain's length is the edge at
    // which its output first turns. Every scan flop inverts, so the steady output is the parity.
    for (int i = 0; i < LEAD + max_length; i++) begin
      step(1'b1, '0);
    end
    steady = output_history[edges-1];
    step(1'b1, '1);
    for (int delay = 1; delay <= max_length + 1; delay++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (!found[c] && output_history[edges-1][c] != steady[c]) begin
          found[c] = 1'b1;
          length[c] = delay;
        end else if (found[c] && !closed[c]) begin
          closed[c] = 1'b1;
          if (output_history[edges-1][c] == steady[c] && delay == length[c] + 1) begin
            continue;
          end
          $display("SCAN FAIL: chain %0d let the single one out for more than one edge", c);
          failures++;
        end
      end
      if (&closed) begin
        break;
      end
      step(1'b1, '0);
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (!found[c]) begin
        $display("SCAN FAIL: chain %0d is broken, no bit came through within %0d edges", c, max_length);
        failures++;
        length[c] = 0;
      end else if (steady[c] != length[c][0]) begin
        $display("SCAN FAIL: chain %0d is %0s as a whole, against its %0d flops", c,
                 steady[c] ? "inverting" : "not inverting", length[c]);
        failures++;
      end
    end

    // Load and unload
    // Random bits stream through the chains. Three times scan_en falls at the pin for one edge,
    // which the flops see LEAD edges later as a capture, so the shifts before it and the reload
    // after it both depend on the pipeline depth.
    begin
      int longest;
      int start;
      longest = 1;
      for (int c = 0; c < CHAINS; c++) begin
        longest = length[c] > longest ? length[c] : longest;
      end
      start = edges;
      for (int capture = 0; capture < 3; capture++) begin
        for (int i = 0; i < 2 * longest + 4; i++) begin
          step(1'b1, CHAINS'($urandom));
        end
        step(1'b0, CHAINS'($urandom));
      end
      for (int i = 0; i < 2 * longest + LEAD + 4; i++) begin
        step(1'b1, CHAINS'($urandom));
      end

      for (int e = start; e < edges; e++) begin
        if (enable_history[e - LEAD]) begin
          shifts.push_back(e);
        end else begin
          shifts.delete();
        end
        for (int c = 0; c < CHAINS; c++) begin
          if (found[c] && shifts.size() >= length[c]) begin
            logic expected;
            expected = input_history[shifts[shifts.size() - length[c]]][c] ^ length[c][0];
            compared[c]++;
            if (output_history[e][c] != expected) begin
              mismatches[c]++;
            end
          end
        end
      end
    end

    // Report
    begin
      int total;
      total = 0;
      for (int c = 0; c < CHAINS; c++) begin
        total += length[c];
        if (!found[c]) begin
          $display("SCAN chain %0d: broken", c);
          continue;
        end
        $display("SCAN chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches", c, length[c],
                 length[c][0] ? "inverting" : "not inverting", compared[c], mismatches[c]);
        if (compared[c] < 2 * length[c] || mismatches[c] != 0) begin
          failures++;
        end
      end
      $display("SCAN %0d flops in the chains, %0d scan flops in the netlists", total, scan_flops);
      if (total != scan_flops) begin
        $display("SCAN FAIL: the chains hold %0d flops, the netlists %0d", total, scan_flops);
        failures++;
      end
    end

    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d failures", failures);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
