// Lane integer unit, with two stages for every operation. The first stage computes
// the add, compare, shift and logic results outright and reduces the radix-4 Booth
// rows of the 33 x 33 multiplier, with the vd accumulator as one more row, to three
// carry-save rows. The second stage adds those rows and picks the low or high
// product word or the first stage's result.
module vpu_alu
  import vpu_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic             vclk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [4:0]       in_func,
  input  logic [31:0]      in_a,
  input  logic [31:0]      in_b,
  input  logic [31:0]      in_c,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [31:0]      out_result,
  output logic [TAG_W-1:0] out_tag
);

  localparam int DIGITS = 17;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 5;

  // Sign extension of Booth rows 0 to 15 as one constant, the sum of -2^(33+2i)
  // modulo 2^64, folded into the top of row 0
  function automatic logic [63:0] sign_fill();
    logic [63:0] total;
    total = '0;
    for (int i = 0; i < DIGITS - 1; i++) begin
      total = total - (64'd1 << (33 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [63:0] SIGN_FILL = sign_fill();

  function automatic logic [31:0] reversed(logic [31:0] value);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = value[31-i];
    end
    return result;
  endfunction

  function automatic int rows_after(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Operation decode
  logic subtract;
  logic reverse;
  logic multiply;
  logic high_word;
  logic accumulate;
  logic negate;
  logic a_signed;
  logic b_signed;

  assign subtract = (in_func == ALU_SUB) || (in_func == ALU_RSUB);
  assign reverse = in_func == ALU_RSUB;
  assign high_word = (in_func == ALU_MULH) || (in_func == ALU_MULHU) || (in_func == ALU_MULHSU);
  assign accumulate = (in_func == ALU_MACC) || (in_func == ALU_NMSAC);
  assign negate = in_func == ALU_NMSAC;
  assign multiply = high_word || accumulate || (in_func == ALU_MUL);
  assign a_signed = in_func == ALU_MULH;
  assign b_signed = (in_func == ALU_MULH) || (in_func == ALU_MULHSU);

  // Add, subtract and compare share one adder; compares form b - a
  logic        compare;
  logic [31:0] sum_left;
  logic [31:0] sum_right;
  logic [32:0] sum_plain;
  logic [32:0] sum_carry_in;
  logic [32:0] sum;
  logic        b_less_signed;
  logic        b_less_unsigned;

  assign compare = (in_func == ALU_MIN) || (in_func == ALU_MAX) || (in_func == ALU_MINU) || (in_func == ALU_MAXU);
  assign sum_left = reverse ? ~in_b : in_b;
  assign sum_right = ((subtract && !reverse) || compare) ? ~in_a : in_a;

  vpu_alu_adder #(.WIDTH(32)) u_sum_adder (
    .a           (sum_left),
    .b           (sum_right),
    .sum         (sum_plain),
    .sum_plus_one(sum_carry_in)
  );

  assign sum = (subtract || compare) ? sum_carry_in : sum_plain;
  assign b_less_unsigned = !sum[32];
  assign b_less_signed = (in_b[31] != in_a[31]) ? in_b[31] : sum[31];

  // Shifts; a left shift is a right shift of the bit-reversed operand
  logic        shift_left;
  logic [31:0] shift_input;
  logic [31:0] shift_output;
  logic [31:0] shift_result;

  assign shift_left = in_func == ALU_SLL;
  assign shift_input = shift_left ? reversed(in_b) : in_b;
  assign shift_output = 32'($signed({(in_func == ALU_SRA) && in_b[31], shift_input}) >>> in_a[4:0]);
  assign shift_result = shift_left ? reversed(shift_output) : shift_output;

  // Single-cycle results
  logic [31:0] simple_result;

  always_comb begin
    unique case (in_func)
      ALU_ADD, ALU_SUB, ALU_RSUB: simple_result = sum[31:0];
      ALU_AND: simple_result = in_a & in_b;
      ALU_OR: simple_result = in_a | in_b;
      ALU_XOR: simple_result = in_a ^ in_b;
      ALU_SLL, ALU_SRL, ALU_SRA: simple_result = shift_result;
      ALU_MIN: simple_result = b_less_signed ? in_b : in_a;
      ALU_MAX: simple_result = b_less_signed ? in_a : in_b;
      ALU_MINU: simple_result = b_less_unsigned ? in_b : in_a;
      ALU_MAXU: simple_result = b_less_unsigned ? in_a : in_b;
      default: simple_result = in_a;
    endcase
  end

  // Booth digits of a, extended to 33 bits by its signedness
  logic [34:0] multiplier;
  logic [33:0] multiplicand_one;
  logic [33:0] multiplicand_two;

  assign multiplier = {{2{a_signed && in_a[31]}}, in_a, 1'b0};
  assign multiplicand_one = {{2{b_signed && in_b[31]}}, in_b};
  assign multiplicand_two = {b_signed && in_b[31], in_b, 1'b0};

  logic [DIGITS-1:0] digit_negative;
  logic [33:0]       pattern [DIGITS];

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] triplet;
      logic       one;
      logic       two;
      triplet = multiplier[2*i +: 3];
      one = triplet[1] ^ triplet[0];
      two = (triplet == 3'b100) || (triplet == 3'b011);
      digit_negative[i] = triplet[2] ^ negate;
      pattern[i] = ({34{one}} & multiplicand_one) | ({34{two}} & multiplicand_two);
      pattern[i] = pattern[i] ^ {34{digit_negative[i]}};
    end
  end

  // Partial product rows; each digit's +1 for negation sits in the next row
  logic [63:0] tree [LEVELS+1][ROWS];

  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        tree[l][r] = '0;
      end
    end

    tree[0][0] = {SIGN_FILL[63:33] + {30'd0, !pattern[0][33]}, pattern[0][32:0]};
    for (int i = 1; i < DIGITS; i++) begin
      tree[0][i] = {31'd0, pattern[i][32:0]} << (2 * i);
      tree[0][i][2*i-2] = digit_negative[i-1];
      if (2 * i + 33 < 64) begin
        tree[0][i][2*i+33] = ~pattern[i][33];
      end
    end
    tree[0][DIGITS] = {31'd0, digit_negative[DIGITS-1], accumulate ? in_c : 32'd0};

    // Carry-save reduction, three rows into two per group
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < rows_after(l) / 3; g++) begin
        logic [63:0] x;
        logic [63:0] y;
        logic [63:0] z;
        x = tree[l][3*g];
        y = tree[l][3*g+1];
        z = tree[l][3*g+2];
        tree[l+1][2*g] = x ^ y ^ z;
        tree[l+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int r = 3 * (rows_after(l) / 3); r < rows_after(l); r++) begin
        tree[l+1][r - rows_after(l) / 3] = tree[l][r];
      end
    end
  end

  // Stage 1 registers
  logic             stage1_valid;
  logic [TAG_W-1:0] stage1_tag;
  logic [31:0]      stage1_simple;
  logic             stage1_multiply;
  logic             stage1_high_word;
  logic [63:0]      stage1_rows [3];

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge vclk) begin
    stage1_tag <= in_tag;
    stage1_simple <= simple_result;
    stage1_multiply <= multiply;
    stage1_high_word <= high_word;
    for (int r = 0; r < 3; r++) begin
      stage1_rows[r] <= tree[LEVELS][r];
    end
  end

  // Product from one more carry-save step and the final add
  logic [63:0] product_sum;
  logic [63:0] product_carry;
  logic [64:0] product;
  logic [31:0] result;

  assign product_sum = stage1_rows[0] ^ stage1_rows[1] ^ stage1_rows[2];
  assign product_carry = ((stage1_rows[0] & stage1_rows[1]) | (stage1_rows[0] & stage1_rows[2]) | (stage1_rows[1] & stage1_rows[2])) << 1;

  vpu_alu_adder #(.WIDTH(64), .COMPOUND(1'b0)) u_product_adder (
    .a           (product_sum),
    .b           (product_carry),
    .sum         (product),
    .sum_plus_one()
  );

  always_comb begin
    if (!stage1_multiply) begin
      result = stage1_simple;
    end else if (stage1_high_word) begin
      result = product[63:32];
    end else begin
      result = product[31:0];
    end
  end

  // Output registers
  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge vclk) begin
    out_tag <= stage1_tag;
    out_result <= result;
  end

endmodule
