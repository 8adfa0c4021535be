// Core port driver: sends one thread's program and checks its results in order
module vpu_tb_core (
  input  logic         vclk,
  input  logic [1:0]   thread,
  input  logic         active,
  input  logic         reset_cycle,
  input  logic         checks_on,
  input  logic [31:0]  cycle,
  input  logic [23:0]  ring_mark,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [31:0]  in_instr,
  output logic [63:0]  in_scalar,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [63:0]  out_result,

  output logic [23:0]  posted,
  output logic         done,
  output int           errors,
  output logic [31:0]  first_accept,
  output logic [31:0]  last_result
);

  localparam int PROGRAM_DEPTH = 16384;
  localparam int RESULT_DEPTH = 8192;

  localparam logic [7:0] SEND = 8'd0;
  localparam logic [7:0] WAIT_MARK = 8'd1;
  localparam logic [7:0] POST_ACCEPTED = 8'd2;
  localparam logic [7:0] POST_DONE = 8'd3;
  localparam logic [7:0] HOLD_OUT = 8'd4;
  localparam logic [7:0] PHASE = 8'd5;
  localparam logic [7:0] KNOBS = 8'd6;
  localparam logic [7:0] FINISH = 8'd7;
  localparam logic [7:0] IDLE = 8'd8;

  logic [127:0] program_lines [PROGRAM_DEPTH];
  logic [71:0] results [RESULT_DEPTH];
  int program_length = 0;
  int result_count = 0;

  int position = 0;
  int result_index = 0;
  int gap_left = 0;
  int in_gap = 0;
  int out_stall = 0;
  int burst = 1;
  int stall_left = 0;
  logic [23:0] hold_mark = '0;
  int idle_left = -1;
  logic in_reset = 1'b0;
  logic offering = 1'b0;
  logic seen_accept = 1'b0;

  // Ordered reads of a word that another thread's store changes from an old to a new value
  int ordered_sequences = 0;
  int ordered_new_first = 0;
  int ordered_went_back = 0;
  logic ordered_new_seen = 1'b0;

  initial begin
    in_valid = 1'b0;
    in_instr = '0;
    in_scalar = '0;
    out_ready = 1'b0;
    posted = '0;
    done = 1'b0;
    errors = 0;
    first_accept = '0;
    last_result = '0;
  end

  // A missing or short file leaves the all-ones fill in place, which no written line can hold
  task automatic load(input string directory, input int length, input int count);
    for (int index = 0; index < PROGRAM_DEPTH; index++) program_lines[index] = '1;
    for (int index = 0; index < RESULT_DEPTH; index++) results[index] = '1;
    $readmemh($sformatf("%s/core%0d.hex", directory, thread), program_lines);
    $readmemh($sformatf("%s/result%0d.hex", directory, thread), results);
    program_length = length;
    result_count = count;
    if (length < 1 || length > PROGRAM_DEPTH || program_lines[length - 1][127:120] != FINISH) begin
      fail($sformatf("program file of %s is missing or short", directory));
    end
    for (int index = 0; index < count && index < RESULT_DEPTH; index++) begin
      if (results[index][71:64] == 8'hFF) begin
        fail($sformatf("result file of %s is missing or short", directory));
        break;
      end
    end
  endtask

  function automatic void fail(input string message);
    $display("BENCH FAIL core %0d at cycle %0d: %s", thread, cycle, message);
    errors++;
  endfunction

  // Result flags 02 and 04: the value is the sign-extended old word (bits 31:0) or new word (bits
  // 63:32), and 04 starts a sequence. Once one read of a sequence returns the new word, every later
  // one must too.
  function automatic void ordered_read(input logic [71:0] line, input logic [63:0] value);
    logic [63:0] old_word;
    logic [63:0] new_word;
    old_word = {{32{line[31]}}, line[31:0]};
    new_word = {{32{line[63]}}, line[63:32]};
    if (line[66]) begin
      ordered_sequences++;
      ordered_new_seen = 1'b0;
    end
    if (value == new_word) begin
      if (line[66]) ordered_new_first++;
      ordered_new_seen = 1'b1;
    end else if (value != old_word) begin
      fail($sformatf("result %0d is %h, neither the old word %h nor the new %h", result_index, value,
                     old_word, new_word));
    end else if (ordered_new_seen) begin
      ordered_went_back++;
      $display("core %0d at cycle %0d: result %0d reads the old word %h after a read of the new %h",
               thread, cycle, result_index, old_word, new_word);
    end
  endfunction

  function automatic void report_ordered_reads();
    $display("core %0d ordered reads: %0d sequences, %0d read the new word first, %0d went back to the old",
             thread, ordered_sequences, ordered_new_first, ordered_went_back);
    if (ordered_went_back > 0) begin
      fail($sformatf("a later read returned the old word after a read of the new in %0d of %0d sequences",
                     ordered_went_back, ordered_sequences));
    end

    // Without a first read of the new word no sequence can go back, and the case shows nothing
    if (ordered_new_first == 0) fail("no ordered read sequence read the new word first");
  endfunction

  function automatic logic [7:0] operation(input int index);
    return program_lines[index][127:120];
  endfunction

  function automatic logic [23:0] argument(input int index);
    return program_lines[index][119:96];
  endfunction

  // Skip to the first operation after the next phase marker
  function automatic void enter_phase();
    int index;
    index = position;
    while (index < program_length && operation(index) != PHASE) begin
      index++;
    end
    if (index >= program_length) begin
      fail("a vclk reset came, but the program has no phase after it");
      position = program_length;
    end else begin
      position = index + 1;
      result_index = int'(program_lines[index][31:0]);
    end
    offering = 1'b0;
    gap_left = 0;
    hold_mark = '0;
    idle_left = -1;
  endfunction

  always @(posedge vclk) begin
    logic accepted;
    logic blocked;
    accepted = in_valid && in_ready;

    if (checks_on && reset_cycle) begin
      if (in_ready) fail("in_ready is high during the vclk reset");
      if (out_valid) fail("out_valid is high during the vclk reset");
    end

    if (!active) begin
      in_valid <= 1'b0;
      out_ready <= 1'b0;
      posted <= '0;
      done <= 1'b0;
      position = 0;
      result_index = 0;
      gap_left = 0;
      in_gap = 0;
      out_stall = 0;
      burst = 1;
      stall_left = 0;
      hold_mark = '0;
      idle_left = -1;
      offering = 1'b0;
      seen_accept = 1'b0;
      ordered_sequences = 0;
      ordered_new_first = 0;
      ordered_went_back = 0;
      ordered_new_seen = 1'b0;
      in_reset = reset_cycle;
    end else begin
      // Results of the cycle that just ended
      if (!reset_cycle && out_valid && out_ready) begin
        if (result_index >= result_count) begin
          fail($sformatf("unexpected result %h", out_result));
        end else if (results[result_index][65]) begin
          ordered_read(results[result_index], out_result);
        end else if (!results[result_index][64] && out_result != results[result_index][63:0]) begin
          fail($sformatf("result %0d is %h, expected %h", result_index, out_result,
                         results[result_index][63:0]));
        end
        result_index++;
        last_result <= cycle;
        if (result_index == result_count && ordered_sequences > 0) report_ordered_reads();
      end

      if (!reset_cycle && in_reset && in_valid) begin
        $display("core %0d offered an instruction in the first cycle after the vclk reset, at cycle %0d",
                 thread, cycle);
      end

      // A vclk reset drops everything in flight, so the program goes on after its phase marker
      if (reset_cycle && !in_reset) begin
        enter_phase();
        accepted = 1'b0;
      end
      in_reset = reset_cycle;

      if (accepted && !reset_cycle) begin
        if (!seen_accept) first_accept <= cycle;
        seen_accept = 1'b1;
        offering = 1'b0;
        position++;
      end

      // Work through operations until one has to wait
      blocked = 1'b0;
      while (!blocked && !offering && position < program_length) begin
        case (operation(position))
          SEND: begin
            if (gap_left > 0) begin
              gap_left--;
              blocked = 1'b1;
            end else if (in_gap > 0 && !reset_cycle && $urandom_range(99) < in_gap) begin
              gap_left = $urandom_range(burst - 1);
              blocked = 1'b1;
            end else begin
              offering = 1'b1;
              in_instr <= program_lines[position][95:64];
              in_scalar <= program_lines[position][63:0];
            end
          end
          WAIT_MARK: begin
            if (ring_mark >= argument(position)) position++;
            else blocked = 1'b1;
          end
          POST_ACCEPTED: begin
            posted <= argument(position);
            position++;
          end
          POST_DONE: begin
            if (result_index >= int'(program_lines[position][31:0])) begin
              posted <= argument(position);
              position++;
            end else begin
              blocked = 1'b1;
            end
          end
          HOLD_OUT: begin
            hold_mark = argument(position);
            position++;
          end
          IDLE: begin
            if (idle_left < 0) idle_left = int'(argument(position));
            if (idle_left > 0) begin
              idle_left--;
              blocked = 1'b1;
            end else begin
              idle_left = -1;
              position++;
            end
          end
          PHASE, FINISH: begin
            blocked = 1'b1;
          end
          KNOBS: begin
            in_gap = int'(program_lines[position][7:0]);
            out_stall = int'(program_lines[position][15:8]);
            burst = int'(program_lines[position][31:16]);
            if (burst < 1) burst = 1;
            position++;
          end
          default: begin
            fail($sformatf("unknown program operation %h", operation(position)));
            position++;
          end
        endcase
      end
      in_valid <= offering;

      // Result side: random stalls, or held low until a ring mark
      if (hold_mark > ring_mark) begin
        out_ready <= 1'b0;
      end else if (stall_left > 0) begin
        stall_left--;
        out_ready <= 1'b0;
      end else if (out_stall > 0 && $urandom_range(99) < out_stall) begin
        stall_left = $urandom_range(burst - 1);
        out_ready <= 1'b0;
      end else begin
        out_ready <= 1'b1;
      end

      done <= position < program_length && operation(position) == FINISH
              && result_index >= result_count;
    end
  end

endmodule
