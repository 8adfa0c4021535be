// Unit testbench for vpu_alu against the reference vectors of fp_vectors
module vpu_alu_tb;

  localparam int LATENCY = 2;
  localparam int TAG_W = 8;
  localparam int MAX_VECTORS = 1 << 20;
  localparam int REPORT_LIMIT = 10;

  logic             vclk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [4:0]       in_func = '0;
  logic [31:0]      in_a = '0;
  logic [31:0]      in_b = '0;
  logic [31:0]      in_c = '0;
  logic [TAG_W-1:0] in_tag = '0;
  logic             out_valid;
  logic [31:0]      out_result;
  logic [TAG_W-1:0] out_tag;

  vpu_alu #(.TAG_W(TAG_W)) dut (
    .vclk      (vclk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_func   (in_func),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_c      (in_c),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_result(out_result),
    .out_tag   (out_tag)
  );

  always #1 vclk = ~vclk;

  // Each line: func, a, b, c, expected result
  logic [135:0] vectors [MAX_VECTORS + 1];
  int           total;
  int           issued;
  int           checked;
  int           failures;
  longint       cycle;
  int           pending [$];
  longint       issue_cycle [$];

  task automatic report(int index, string what, logic [31:0] got);
    logic [135:0] vector;
    vector = vectors[index + 1];
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("MISMATCH vector %0d func %0d a %08x b %08x c %08x expected %08x got %08x (%s)",
               index, vector[132:128], vector[127:96], vector[95:64], vector[63:32], vector[31:0], got, what);
    end
  endtask

  // Output check at each rising edge, against the oldest vector in flight
  always @(posedge vclk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (pending.size() == 0) begin
        report(0, "output without input", out_result);
      end else begin
        int     index;
        longint started;
        index = pending.pop_front();
        started = issue_cycle.pop_front();
        if (cycle - started != longint'(LATENCY)) begin
          report(index, $sformatf("latency %0d", cycle - started), out_result);
        end else if (out_tag != TAG_W'(index)) begin
          report(index, $sformatf("tag %02x", out_tag), out_result);
        end else if (out_result != vectors[index + 1][31:0]) begin
          report(index, "result", out_result);
        end
        checked++;
      end
    end
  end

  // Stimulus: one vector per cycle with random idle cycles and one reset in mid-stream
  int unsigned lfsr = 32'hACE1_2024;
  int          reset_at;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "";
    end
    $readmemh(path, vectors);
    total = int'(vectors[0][31:0]);
    if (total <= 0 || total > MAX_VECTORS) begin
      $display("UNIT FAIL alu: cannot read vectors from \"%s\" (+vectors=FILE)", path);
      $finish;
    end
    reset_at = total / 2;
    issued = 0;
    checked = 0;
    failures = 0;
    cycle = 0;

    repeat (3) @(negedge vclk);
    rst_n = 1'b1;

    while (issued < total) begin
      @(negedge vclk);
      if (issued == reset_at) begin
        // Reset with operations in flight. They must never appear, so the
        // driver issues them again from the first cycle after the reset.
        reset_at = -1;
        in_valid = 1'b1;
        rst_n = 1'b0;
        repeat (2) @(negedge vclk);
        rst_n = 1'b1;
        if (pending.size() > 0) begin
          issued = pending[0];
        end
        pending.delete();
        issue_cycle.delete();
      end

      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      if (lfsr[3:0] == 4'd0) begin
        in_valid = 1'b0;
      end else begin
        logic [135:0] vector;
        vector = vectors[issued + 1];
        in_valid = 1'b1;
        in_func = vector[132:128];
        in_a = vector[127:96];
        in_b = vector[95:64];
        in_c = vector[63:32];
        in_tag = TAG_W'(issued);
        pending.push_back(issued);
        issue_cycle.push_back(cycle);
        issued++;
      end
    end

    @(negedge vclk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge vclk);

    if (failures == 0 && checked == total) begin
      $display("UNIT PASS alu: %0d vectors", total);
    end else begin
      $display("UNIT FAIL alu: %0d mismatches, %0d of %0d vectors checked", failures, checked, total);
    end
    $finish;
  end

endmodule
