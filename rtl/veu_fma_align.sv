// Addend alignment against the product
//
// The addend significand is shifted right by the exponent difference into a
// 74-bit window whose low 48 bits hold the product. An addend far above the
// product is pinned at the top, where the product only adds guard and sticky
// bits, and addend bits that fall below the window form a sticky bit. The
// window is inverted for an effective subtraction, and the exponent reference
// is the biased exponent of window bit 74.

module veu_fma_align (
  input  logic [7:0]        a_exp,
  input  logic [7:0]        b_exp,
  input  logic [7:0]        c_exp,
  input  logic [22:0]       c_frac,
  input  logic              product_zero,
  input  logic              addend_zero,
  input  logic              effective_sub,
  output logic [73:0]       addend_row,
  output logic              addend_sticky,
  output logic signed [9:0] exponent_ref
);

  logic [10:0]        difference_sum;
  logic [10:0]        difference_carry;
  logic [10:0]        offset_sum;
  logic [10:0]        offset_carry;
  logic signed [10:0] shift_raw;
  logic               addend_ahead;
  logic               addend_below;
  logic               addend_pinned;
  logic [23:0]        addend_significand;
  logic [73:0]        shifted;
  logic [23:0]        reversed_significand;
  logic               significand_zero;
  logic [4:0]         trailing_zeros;
  logic [10:0]        lost_sum;
  logic [10:0]        lost_carry;
  logic [10:0]        lost_offset_sum;
  logic [10:0]        lost_offset_carry;
  logic [10:0]        lost_margin;

  // a_exp + b_exp - c_exp - 100 in window places, as a + b + ~c - 99
  veu_fma_csa #(.WIDTH(11)) difference_csa (
    .x     (11'(a_exp)),
    .y     (11'(b_exp)),
    .z     (~11'(c_exp)),
    .sum   (difference_sum),
    .carry (difference_carry)
  );

  veu_fma_csa #(.WIDTH(11)) offset_csa (
    .x     (difference_sum),
    .y     (difference_carry),
    .z     (-11'sd99),
    .sum   (offset_sum),
    .carry (offset_carry)
  );

  assign shift_raw = offset_sum + offset_carry;
  assign addend_ahead = shift_raw <= 11'sd0;
  assign addend_below = shift_raw >= 11'sd74;
  assign addend_pinned = product_zero | addend_ahead;

  assign exponent_ref = (product_zero | (~addend_zero & addend_ahead)) ? 10'(c_exp) + 10'sd1 : 10'(a_exp) + 10'(b_exp) - 10'sd99;

  // shift on the raw difference, then pin or clear out of range
  assign addend_significand = {~addend_zero, c_frac & {23{~addend_zero}}};
  assign shifted = {addend_significand, 50'b0} >> shift_raw[6:0];

  always_comb begin
    if (addend_pinned) begin
      addend_row = {addend_significand, 50'b0} ^ {74{effective_sub}};
    end else if (addend_below) begin
      addend_row = {74{effective_sub}};
    end else begin
      addend_row = shifted ^ {74{effective_sub}};
    end
  end

  // Addend bits fall below the window when shift_raw > 50 + trailing zeros. We
  // form the sign of a + b + ~c + ~trailing_zeros - 149 beside shift_raw, so
  // that the sticky bit does not wait for the shift amount.
  for (genvar j = 0; j < 24; j++) begin : reverse
    assign reversed_significand[j] = addend_significand[23-j];
  end

  veu_fma_lzc #(.LEVELS(5)) trailing (
    .value ({reversed_significand, 8'b0}),
    .zero  (significand_zero),
    .count (trailing_zeros)
  );

  veu_fma_csa #(.WIDTH(11)) lost_csa (
    .x     (difference_sum),
    .y     (difference_carry),
    .z     (~11'(trailing_zeros)),
    .sum   (lost_sum),
    .carry (lost_carry)
  );

  veu_fma_csa #(.WIDTH(11)) lost_offset_csa (
    .x     (lost_sum),
    .y     (lost_carry),
    .z     (-11'sd149),
    .sum   (lost_offset_sum),
    .carry (lost_offset_carry)
  );

  assign lost_margin = lost_offset_sum + lost_offset_carry;
  assign addend_sticky = ~addend_pinned & ~significand_zero & ~lost_margin[10];

endmodule
