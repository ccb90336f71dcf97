// Leading-zero count, binary tree over 2^LEVELS bits

module veu_fma_lzc #(
  parameter int LEVELS = 7
) (
  input  logic [2**LEVELS-1:0] value,
  output logic                 zero,
  output logic [LEVELS-1:0]    count
);

  if (LEVELS == 1) begin : leaf
    assign zero = ~|value;
    assign count = ~value[1];
  end else begin : node
    localparam int HALF = 2**(LEVELS-1);

    logic              upper_zero;
    logic              lower_zero;
    logic [LEVELS-2:0] upper_count;
    logic [LEVELS-2:0] lower_count;

    veu_fma_lzc #(.LEVELS(LEVELS-1)) upper (
      .value (value[2*HALF-1:HALF]),
      .zero  (upper_zero),
      .count (upper_count)
    );

    veu_fma_lzc #(.LEVELS(LEVELS-1)) lower (
      .value (value[HALF-1:0]),
      .zero  (lower_zero),
      .count (lower_count)
    );

    assign zero = upper_zero & lower_zero;
    assign count = upper_zero ? {1'b1, lower_count} : {1'b0, upper_count};
  end

endmodule
