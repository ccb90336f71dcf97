// Rounding to nearest even, range checks, special results and flags

module veu_fma_round (
  input  logic [23:0]       significand,
  input  logic              guard,
  input  logic              sticky,
  input  logic              magnitude_zero,
  input  logic signed [9:0] exponent,
  input  logic              result_sign,
  input  logic              special_nan,
  input  logic              special_inf,
  input  logic              special_sign,
  input  logic              invalid,
  input  logic              zero_sign,
  output logic [31:0]       result,
  output logic [4:0]        flags
);

  logic        round_up;
  logic [23:0] ones_below;
  logic [23:0] incremented;
  logic        carry_out;
  logic [22:0] fraction;
  logic        inexact;
  logic        underflow;
  logic        overflow;

  // round to nearest even
  assign round_up = guard & (sticky | significand[0]);

  for (genvar i = 0; i < 24; i++) begin : increment
    if (i == 0) begin : lowest
      assign ones_below[i] = 1'b1;
    end else begin : upper
      assign ones_below[i] = &significand[i-1:0];
    end
  end

  assign incremented = significand ^ ones_below;
  assign carry_out = round_up & (&significand);
  assign fraction = round_up ? incremented[22:0] : significand[22:0];
  assign inexact = guard | sticky;

  // the underflow test is on the exponent before rounding
  assign underflow = exponent <= 10'sd0;
  assign overflow = (exponent >= 10'sd255) | ((exponent == 10'sd254) & carry_out);

  // result select
  always_comb begin
    flags = '0;
    if (special_nan) begin
      result = 32'h7FC00000;
      flags[0] = invalid;
    end else if (special_inf) begin
      result = {special_sign, 8'hFF, 23'd0};
    end else if (magnitude_zero) begin
      result = {zero_sign, 31'd0};
    end else if (underflow) begin
      result = {result_sign, 31'd0};
      flags[2] = 1'b1;
      flags[3] = 1'b1;
    end else if (overflow) begin
      result = {result_sign, 8'hFF, 23'd0};
      flags[1] = 1'b1;
      flags[3] = 1'b1;
    end else begin
      result = {result_sign, exponent[7:0] + 8'(carry_out), fraction};
      flags[3] = inexact;
    end
  end

endmodule
