// Radix-4 Booth partial products of the significand product
//
// The multiplier is recoded into 13 digits in {-2..2} and every digit selects
// 0, 1 or 2 times the multiplicand, inverted when negative. Each row carries
// the inverted sign bit on top, so every row is non-negative and the rows sum
// to the product plus a fixed sign-extension offset. A zero product clears the
// multiplicand rather than the digits, to keep the gating off the digit path.

module veu_fma_booth (
  input  logic [23:0]        multiplicand,
  input  logic [23:0]        multiplier,
  input  logic               product_zero,
  output logic [13:0][49:0]  rows
);

  logic [23:0] operand;
  logic [26:0] recode;
  logic [12:0] one;
  logic [12:0] two;
  logic [12:0] negative;
  logic [49:0] negative_row;

  assign operand = multiplicand & {24{~product_zero}};
  assign recode = {2'b00, multiplier, 1'b0};

  for (genvar j = 0; j < 13; j++) begin : digit
    logic [2:0]  triplet;
    logic [24:0] magnitude;
    logic [24:0] partial;

    // digit encode
    assign triplet = recode[2*j+2 : 2*j];
    assign one[j] = triplet[1] ^ triplet[0];
    assign two[j] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[j] = triplet[2] & ~(triplet[1] & triplet[0]);

    // multiple select
    assign magnitude = ({25{one[j]}} & {1'b0, operand}) | ({25{two[j]}} & {operand, 1'b0});
    assign partial = magnitude ^ {25{negative[j]}};
    assign rows[j] = 50'({~negative[j], partial}) << (2 * j);
  end

  // two's complement increments of the negative digits
  always_comb begin
    negative_row = '0;
    for (int j = 0; j < 13; j++) begin
      negative_row[2*j] = negative[j];
    end
  end

  assign rows[13] = negative_row;

endmodule
