// Kogge-Stone compound adder, giving x + y and x + y + 1

module veu_fma_adder #(
  parameter int WIDTH = 76,
  parameter int LEVELS = 7
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0]           half_sum;
  logic [WIDTH-1:0]           carry;
  logic [WIDTH-1:0]           carry_plus_one;

  assign half_sum = x ^ y;
  assign group_generate[0] = x & y;
  assign group_propagate[0] = x | y;

  // prefix tree
  for (genvar level = 1; level <= LEVELS; level++) begin : prefix
    localparam int SPAN = 2**(level-1);
    for (genvar i = 0; i < WIDTH; i++) begin : bit_node
      if (i >= SPAN) begin : combine
        assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][i-SPAN]);
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][i-SPAN];
      end else begin : pass
        assign group_generate[level][i] = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  // carries without and with a carry-in
  assign carry = {group_generate[LEVELS][WIDTH-2:0], 1'b0};
  assign carry_plus_one = {group_generate[LEVELS][WIDTH-2:0] | group_propagate[LEVELS][WIDTH-2:0], 1'b1};
  assign sum = half_sum ^ carry;
  assign sum_plus_one = half_sum ^ carry_plus_one;

endmodule
