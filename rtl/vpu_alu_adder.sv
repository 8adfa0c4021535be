// Sklansky parallel-prefix adder giving a + b and a + b + 1, each with its carry out
module vpu_alu_adder #(
  parameter int WIDTH = 32,
  parameter bit COMPOUND = 1'b1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH:0]   sum,
  output logic [WIDTH:0]   sum_plus_one
);

  localparam int LEVELS = $clog2(WIDTH);

  // Group generate and propagate. At level l + 1 a bit in the upper half of its
  // 2^(l+1) block joins the top bit of the lower half, so after the last level bit i
  // covers bits i down to 0. The levels are kept through synthesis, which otherwise
  // folds the tree into a carry chain that is smaller and twice as slow.
  (* keep *) logic [WIDTH-1:0] group_generate [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] group_propagate [LEVELS+1];

  always_comb begin
    group_generate[0] = a & b;
    group_propagate[0] = a ^ b;

    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> l) & 1) == 1) begin
          group_generate[l+1][i] = group_generate[l][i] | (group_propagate[l][i] & group_generate[l][((i >> l) << l) - 1]);
          group_propagate[l+1][i] = (COMPOUND || (i >> (l + 1)) != 0) ? group_propagate[l][i] & group_propagate[l][((i >> l) << l) - 1] : 1'b0;
        end else begin
          group_generate[l+1][i] = group_generate[l][i];
          group_propagate[l+1][i] = group_propagate[l][i];
        end
      end
    end
  end

  // Sums with carry-in 0 and 1
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] carry_set;

  assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_set = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};
  assign sum = {group_generate[LEVELS][WIDTH-1], group_propagate[0] ^ carry};
  assign sum_plus_one = {group_generate[LEVELS][WIDTH-1] | group_propagate[LEVELS][WIDTH-1], group_propagate[0] ^ carry_set};

endmodule
