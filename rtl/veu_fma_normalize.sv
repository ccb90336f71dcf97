// Leading-zero count, normalising shift and pre-rounding exponent

module veu_fma_normalize (
  input  logic [74:0]        magnitude,
  input  logic               addend_sticky,
  input  logic signed [9:0]  exponent_ref,
  output logic [23:0]        significand,
  output logic               guard,
  output logic               sticky,
  output logic               magnitude_zero,
  output logic signed [9:0]  exponent
);

  logic [6:0]  leading_zeros;
  logic [74:0] normalized;

  veu_fma_lzc #(.LEVELS(7)) lzc (
    .value ({magnitude, 53'b0}),
    .zero  (magnitude_zero),
    .count (leading_zeros)
  );

  assign normalized = magnitude << leading_zeros;
  assign significand = normalized[74:51];
  assign guard = normalized[50];
  assign sticky = |normalized[49:0] | addend_sticky;
  assign exponent = exponent_ref - 10'(leading_zeros);

endmodule
