// Lane FP32 unit, which computes every arithmetic operation as one fused x * y + z with a
// single rounding. Stage 1 decodes the operation, settles NaN, infinity and zero-product
// cases and reduces the Booth rows of the 24 x 24 product to three. Stage 2 adds the product
// and aligns the addend in a 77-bit window, stage 3 adds or subtracts the two and counts
// leading zeros, and stage 4 normalizes, rounds to nearest even and selects the result.
module vpu_fma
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

  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam int DIGITS = 13;
  localparam int LEVELS = 4;

  // Window layout: the product occupies bits 49:2, the unshifted addend bits 75:52,
  // and bit 76 takes the carry of an addition.
  localparam int WINDOW = 77;
  localparam int ADDEND_SHIFT_MAX = 76;

  // Sign extension of Booth rows 0 to 11 as one constant, the sum of -2^(25+2i)
  // modulo 2^48, folded into the top of row 0
  function automatic logic [47:0] sign_fill();
    logic [47:0] total;
    total = '0;
    for (int i = 0; i < DIGITS - 1; i++) begin
      total = total - (48'd1 << (25 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [47:0] SIGN_FILL = sign_fill();

  function automatic logic is_nan(logic [30:0] magnitude);
    return (&magnitude[30:23]) && (|magnitude[22:0]);
  endfunction

  function automatic logic is_infinite(logic [30:0] magnitude);
    return (&magnitude[30:23]) && !(|magnitude[22:0]);
  endfunction

  function automatic logic is_zero(logic [30:0] magnitude);
    return !(|magnitude);
  endfunction

  function automatic int rows_after(int level);
    int rows;
    rows = DIGITS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // Operation decode
  logic add_form;
  logic multiply_form;
  logic min_max;
  logic negate_product;
  logic negate_addend;

  assign add_form = (in_func == FMA_FADD) || (in_func == FMA_FSUB) || (in_func == FMA_FRSUB);
  assign multiply_form = in_func == FMA_FMUL;
  assign min_max = (in_func == FMA_FMIN) || (in_func == FMA_FMAX);
  assign negate_product = (in_func == FMA_FRSUB) || (in_func == FMA_FNMACC) || (in_func == FMA_FNMSAC);
  assign negate_addend = (in_func == FMA_FSUB) || (in_func == FMA_FNMACC) || (in_func == FMA_FMSAC);

  // Operands of x * y + z; add and subtract use b * 1.0 + a, multiply adds -0
  logic [31:0] x;
  logic [31:0] y;
  logic [31:0] z;

  assign x = in_b;
  assign y = add_form ? ONE : in_a;

  always_comb begin
    if (add_form) begin
      z = in_a;
    end else if (multiply_form) begin
      z = NEGATIVE_ZERO;
    end else begin
      z = in_c;
    end
  end

  // Classification
  logic x_nan;
  logic y_nan;
  logic z_nan;
  logic a_nan;
  logic b_nan;
  logic x_infinite;
  logic y_infinite;
  logic z_infinite;
  logic x_zero;
  logic y_zero;
  logic z_zero;

  assign x_nan = is_nan(x[30:0]);
  assign y_nan = is_nan(y[30:0]);
  assign z_nan = is_nan(z[30:0]);
  assign a_nan = is_nan(in_a[30:0]);
  assign b_nan = is_nan(in_b[30:0]);
  assign x_infinite = is_infinite(x[30:0]);
  assign y_infinite = is_infinite(y[30:0]);
  assign z_infinite = is_infinite(z[30:0]);
  assign x_zero = is_zero(x[30:0]);
  assign y_zero = is_zero(y[30:0]);
  assign z_zero = is_zero(z[30:0]);

  // Signs
  logic product_sign;
  logic addend_sign;

  assign product_sign = x[31] ^ y[31] ^ negate_product;
  assign addend_sign = z[31] ^ negate_addend;

  // Min and max, with -0 below +0; magnitudes compare through a - b
  logic [31:0] magnitude_difference;
  logic        a_magnitude_lower;
  logic        a_less;
  logic [31:0] min_max_result;

  vpu_alu_adder #(.WIDTH(31)) u_compare_adder (
    .a           (in_a[30:0]),
    .b           (~in_b[30:0]),
    .sum         (),
    .sum_plus_one(magnitude_difference)
  );

  assign a_magnitude_lower = !magnitude_difference[31];

  always_comb begin
    if (in_a[31] != in_b[31]) begin
      a_less = in_a[31];
    end else if (in_a[31]) begin
      a_less = !a_magnitude_lower;
    end else begin
      a_less = a_magnitude_lower;
    end
  end

  always_comb begin
    if (a_nan && b_nan) begin
      min_max_result = CANONICAL_NAN;
    end else if (a_nan) begin
      min_max_result = in_b;
    end else if (b_nan) begin
      min_max_result = in_a;
    end else if (a_less == (in_func == FMA_FMIN)) begin
      min_max_result = in_a;
    end else begin
      min_max_result = in_b;
    end
  end

  // Results that bypass the datapath
  logic        special;
  logic [31:0] special_result;

  always_comb begin
    special = 1'b1;
    special_result = in_a;
    if (min_max) begin
      special_result = min_max_result;
    end else if (in_func == FMA_FSGNJ) begin
      special_result = {in_a[31], in_b[30:0]};
    end else if (in_func == FMA_FSGNJN) begin
      special_result = {!in_a[31], in_b[30:0]};
    end else if (in_func == FMA_FSGNJX) begin
      special_result = {in_a[31] ^ in_b[31], in_b[30:0]};
    end else if (in_func == FMA_FMV) begin
      special_result = in_a;
    end else if (x_nan || y_nan || z_nan) begin
      special_result = CANONICAL_NAN;
    end else if ((x_infinite && y_zero) || (x_zero && y_infinite)) begin
      special_result = CANONICAL_NAN;
    end else if ((x_infinite || y_infinite) && z_infinite && (product_sign != addend_sign)) begin
      special_result = CANONICAL_NAN;
    end else if (x_infinite || y_infinite) begin
      special_result = {product_sign, 8'hFF, 23'd0};
    end else if (z_infinite) begin
      special_result = {addend_sign, 8'hFF, 23'd0};
    end else if ((x_zero || y_zero) && z_zero) begin
      special_result = {product_sign && addend_sign, 31'd0};
    end else if (x_zero || y_zero) begin
      special_result = {addend_sign, z[30:0]};
    end else begin
      special = 1'b0;
    end
  end

  // Significands and exponents; a subnormal counts as exponent 1 without the hidden bit
  logic        x_normal;
  logic        y_normal;
  logic        z_normal;
  logic [23:0] x_significand;
  logic [23:0] y_significand;
  logic [23:0] z_significand;
  logic [7:0]  x_exponent;
  logic [7:0]  y_exponent;
  logic [7:0]  z_exponent;

  assign x_normal = |x[30:23];
  assign y_normal = |y[30:23];
  assign z_normal = |z[30:23];
  assign x_significand = {x_normal, x[22:0]};
  assign y_significand = {y_normal, y[22:0]};
  assign z_significand = {z_normal, z[22:0]};
  assign x_exponent = {x[30:24], x[23] || !x_normal};
  assign y_exponent = {y[30:24], y[23] || !y_normal};
  assign z_exponent = {z[30:24], z[23] || !z_normal};

  // Alignment. The distance is 0 when the addend is far above the product, which then
  // sits below the addend's guard bits and counts only through the rounding. The window
  // exponent is the biased exponent of bit 76.
  logic signed [10:0] distance;
  logic [6:0]         addend_shift;
  logic [8:0]         window_exponent;

  assign distance = $signed({3'd0, x_exponent}) + $signed({3'd0, y_exponent}) - $signed({3'd0, z_exponent}) - 11'sd100;

  always_comb begin
    if (distance < 0) begin
      addend_shift = '0;
      window_exponent = {1'b0, z_exponent} + 9'd1;
    end else begin
      addend_shift = (distance > 11'(ADDEND_SHIFT_MAX)) ? 7'(ADDEND_SHIFT_MAX) : distance[6:0];
      window_exponent = 9'(distance + 11'sd1 + $signed({3'd0, z_exponent}));
    end
  end

  // Booth digits of y
  logic [26:0] multiplier;
  logic [24:0] multiplicand_one;
  logic [24:0] multiplicand_two;

  assign multiplier = {2'b00, y_significand, 1'b0};
  assign multiplicand_one = {1'b0, x_significand};
  assign multiplicand_two = {x_significand, 1'b0};

  logic [DIGITS-1:0] digit_negative;
  logic [25:0]       pattern [DIGITS];

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] triplet;
      logic       one;
      logic       two;
      triplet = multiplier[2*i +: 3];
      one = triplet[1] ^ triplet[0];
      two = (triplet == 3'b100) || (triplet == 3'b011);
      digit_negative[i] = triplet[2];
      pattern[i] = {1'b0, ({25{one}} & multiplicand_one) | ({25{two}} & multiplicand_two)};
      pattern[i] = pattern[i] ^ {26{digit_negative[i]}};
    end
  end

  // Partial product rows, each digit's +1 for negation in the next row. The top digit
  // is 0 or +1 because y is unsigned.
  logic [47:0] tree [LEVELS+1][DIGITS];

  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < DIGITS; r++) begin
        tree[l][r] = '0;
      end
    end

    tree[0][0] = {SIGN_FILL[47:25] + {22'd0, !digit_negative[0]}, pattern[0][24:0]};
    for (int i = 1; i < DIGITS - 1; i++) begin
      tree[0][i] = {23'd0, pattern[i][24:0]} << (2 * i);
      tree[0][i][2*i-2] = digit_negative[i-1];
      tree[0][i][2*i+25] = !digit_negative[i];
    end
    tree[0][DIGITS-1] = {pattern[DIGITS-1][23:0], 24'd0};
    tree[0][DIGITS-1][2*DIGITS-4] = digit_negative[DIGITS-2];

    // Carry-save reduction, three rows into two per group
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < rows_after(l) / 3; g++) begin
        logic [47:0] row_x;
        logic [47:0] row_y;
        logic [47:0] row_z;
        row_x = tree[l][3*g];
        row_y = tree[l][3*g+1];
        row_z = tree[l][3*g+2];
        tree[l+1][2*g] = row_x ^ row_y ^ row_z;
        tree[l+1][2*g+1] = ((row_x & row_y) | (row_x & row_z) | (row_y & row_z)) << 1;
      end
      for (int r = 3 * (rows_after(l) / 3); r < rows_after(l); r++) begin
        tree[l+1][r - rows_after(l) / 3] = tree[l][r];
      end
    end
  end

  // Stage 1 registers
  logic             stage1_valid;
  logic [TAG_W-1:0] stage1_tag;
  logic             stage1_special;
  logic [31:0]      stage1_special_result;
  logic [47:0]      stage1_rows [3];
  logic [23:0]      stage1_addend;
  logic [6:0]       stage1_addend_shift;
  logic [8:0]       stage1_window_exponent;
  logic             stage1_product_sign;
  logic             stage1_addend_sign;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge vclk) begin
    stage1_tag <= in_tag;
    stage1_special <= special;
    stage1_special_result <= special_result;
    for (int r = 0; r < 3; r++) begin
      stage1_rows[r] <= tree[LEVELS][r];
    end
    stage1_addend <= z_significand;
    stage1_addend_shift <= addend_shift;
    stage1_window_exponent <= window_exponent;
    stage1_product_sign <= product_sign;
    stage1_addend_sign <= addend_sign;
  end

  // Product
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic [48:0] product_full;
  logic [47:0] product;

  assign product_sum = stage1_rows[0] ^ stage1_rows[1] ^ stage1_rows[2];
  assign product_carry = ((stage1_rows[0] & stage1_rows[1]) | (stage1_rows[0] & stage1_rows[2]) | (stage1_rows[1] & stage1_rows[2])) << 1;

  // The rows sum to the product modulo 2^48, so the carry out is dropped
  vpu_alu_adder #(.WIDTH(48), .COMPOUND(1'b0)) u_product_adder (
    .a           (product_sum),
    .b           (product_carry),
    .sum         (product_full),
    .sum_plus_one()
  );

  assign product = product_full[47:0];

  // Addend alignment; bits shifted below the window only set the sticky bit
  logic [99:0] addend_wide;
  logic        addend_sticky;

  assign addend_wide = {stage1_addend, 76'd0} >> stage1_addend_shift;
  assign addend_sticky = |addend_wide[23:0];

  // For a difference the window adder takes the inverted addend
  logic             difference;
  logic [WINDOW:0]  addend_operand;

  assign difference = stage1_product_sign ^ stage1_addend_sign;
  assign addend_operand = difference ? ~{2'b00, addend_wide[99:24]} : {2'b00, addend_wide[99:24]};

  // Stage 2 registers
  logic             stage2_valid;
  logic [TAG_W-1:0] stage2_tag;
  logic             stage2_special;
  logic [31:0]      stage2_special_result;
  logic [47:0]      stage2_product;
  logic [WINDOW:0]  stage2_addend;
  logic             stage2_difference;
  logic             stage2_addend_sticky;
  logic [8:0]       stage2_window_exponent;
  logic             stage2_product_sign;
  logic             stage2_addend_sign;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge vclk) begin
    stage2_tag <= stage1_tag;
    stage2_special <= stage1_special;
    stage2_special_result <= stage1_special_result;
    stage2_product <= product;
    stage2_addend <= addend_operand;
    stage2_difference <= difference;
    stage2_addend_sticky <= addend_sticky;
    stage2_window_exponent <= stage1_window_exponent;
    stage2_product_sign <= stage1_product_sign;
    stage2_addend_sign <= stage1_addend_sign;
  end

  // A negative difference gives the magnitude by inversion alone. A positive one
  // needs the +1, except when addend bits were shifted out: the borrow they cause
  // cancels it, and they stay in the sticky bit.
  logic [WINDOW:0]   sum;
  logic [WINDOW-1:0] sum_plus_one;
  logic              sum_negative;
  logic [WINDOW-1:0] magnitude;
  logic              result_sign;
  logic [WINDOW+1:0] sum_full;
  logic [WINDOW+1:0] sum_plus_one_full;

  vpu_alu_adder #(.WIDTH(WINDOW + 1)) u_window_adder (
    .a           ({28'd0, stage2_product, 2'b00}),
    .b           (stage2_addend),
    .sum         (sum_full),
    .sum_plus_one(sum_plus_one_full)
  );

  assign sum = sum_full[WINDOW:0];
  assign sum_plus_one = sum_plus_one_full[WINDOW-1:0];
  assign sum_negative = sum[WINDOW];

  always_comb begin
    if (sum_negative) begin
      magnitude = ~sum[WINDOW-1:0];
    end else if (stage2_difference && !stage2_addend_sticky) begin
      magnitude = sum_plus_one;
    end else begin
      magnitude = sum[WINDOW-1:0];
    end
  end

  assign result_sign = sum_negative ? stage2_addend_sign : stage2_product_sign;

  // The normalizing shift stops where the exponent would reach 0. A one placed
  // that many bits below the top of the count's input caps the leading-zero count
  // there, so stage 4 needs no compare.
  logic [8:0]        shift_limit;
  logic [WINDOW-1:0] limit_marker;

  assign shift_limit = stage2_window_exponent - 9'd1;
  assign limit_marker = (shift_limit < 9'(WINDOW)) ? ({1'b1, {(WINDOW - 1){1'b0}}} >> shift_limit) : '0;

  // Leading-zero count as a tree over 128 bits; the ones below the window make
  // a zero magnitude count 77
  logic [127:0] padded;
  logic [6:0]   count [7][64];
  logic         empty [7][64];

  assign padded = {magnitude | limit_marker, {(128 - WINDOW){1'b1}}};

  always_comb begin
    for (int l = 0; l < 7; l++) begin
      for (int n = 0; n < 64; n++) begin
        count[l][n] = '0;
        empty[l][n] = 1'b0;
      end
    end

    for (int n = 0; n < 64; n++) begin
      empty[0][n] = !padded[2*n+1] && !padded[2*n];
      count[0][n] = {6'd0, !padded[2*n+1]};
    end

    for (int l = 1; l < 7; l++) begin
      for (int n = 0; n < (64 >> l); n++) begin
        empty[l][n] = empty[l-1][2*n+1] && empty[l-1][2*n];
        if (empty[l-1][2*n+1]) begin
          count[l][n] = count[l-1][2*n] | (7'd1 << l);
        end else begin
          count[l][n] = count[l-1][2*n+1];
        end
      end
    end
  end

  // Stage 3 registers
  logic              stage3_valid;
  logic [TAG_W-1:0]  stage3_tag;
  logic              stage3_special;
  logic [31:0]       stage3_special_result;
  logic [WINDOW-1:0] stage3_magnitude;
  logic              stage3_zero;
  logic [6:0]        stage3_shift;
  logic [8:0]        stage3_window_exponent;
  logic              stage3_sticky;
  logic              stage3_sign;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge vclk) begin
    stage3_tag <= stage2_tag;
    stage3_special <= stage2_special;
    stage3_special_result <= stage2_special_result;
    stage3_magnitude <= magnitude;
    stage3_zero <= !(|magnitude);
    stage3_shift <= count[6][0];
    stage3_window_exponent <= stage2_window_exponent;
    stage3_sticky <= stage2_addend_sticky;
    stage3_sign <= result_sign;
  end

  // Normalize, or denormalize at exponent 1 where the count was capped. The bit that
  // lands on top is the hidden bit, so a 0 there marks a subnormal result.
  logic [WINDOW-1:0] normalized;
  logic [9:0]        exponent;

  assign normalized = stage3_magnitude << stage3_shift;
  assign exponent = normalized[WINDOW-1] ? {1'b0, stage3_window_exponent} - {3'd0, stage3_shift} : 10'd0;

  // Round to nearest even; a carry out of the fraction steps the exponent
  logic        round_bit;
  logic        sticky;
  logic        increment;
  logic        overflow;
  logic [30:0] truncated;
  logic [31:0] truncated_plus_one;
  logic [30:0] rounded;

  assign round_bit = normalized[52];
  assign sticky = (|normalized[51:0]) || stage3_sticky;
  assign increment = round_bit && (sticky || normalized[53]);
  assign overflow = exponent >= 10'd255;
  assign truncated = {exponent[7:0], normalized[75:53]};

  vpu_alu_adder #(.WIDTH(31)) u_round_adder (
    .a           (truncated),
    .b           (31'd0),
    .sum         (),
    .sum_plus_one(truncated_plus_one)
  );

  assign rounded = increment ? truncated_plus_one[30:0] : truncated;

  // Result select; an exact zero sum is +0 under round to nearest
  logic [31:0] result;

  always_comb begin
    if (stage3_special) begin
      result = stage3_special_result;
    end else if (stage3_zero) begin
      result = '0;
    end else if (overflow) begin
      result = {stage3_sign, 8'hFF, 23'd0};
    end else begin
      result = {stage3_sign, rounded};
    end
  end

  // Output registers
  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage3_valid;
    end
  end

  always_ff @(posedge vclk) begin
    out_tag <= stage3_tag;
    out_result <= result;
  end

endmodule
