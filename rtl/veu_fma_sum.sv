// Product and addend merge with the carry-propagate add
//
// The four product rows and the aligned addend are compressed to two rows and
// added modulo 2^76, as the sum and as the sum plus one. An effective
// subtraction with no addend bits lost uses the sum plus one, the exact
// difference, and a negative difference is taken back to its magnitude by
// inverting the plain sum. With addend bits lost the plain sum is the floor of
// the exact difference and is always positive.

module veu_fma_sum (
  input  logic [3:0][75:0] product_rows,
  input  logic [73:0]      addend_row,
  input  logic             effective_sub,
  input  logic             addend_sticky,
  output logic [74:0]      magnitude,
  output logic             negative
);

  logic [75:0] addend_extended;
  logic [75:0] sum1;
  logic [75:0] carry1;
  logic [75:0] sum2;
  logic [75:0] carry2;
  logic [75:0] sum3;
  logic [75:0] carry3;
  logic [75:0] total;
  logic [75:0] total_plus_one;
  logic        exact_sub;

  assign addend_extended = {{2{effective_sub}}, addend_row};

  // compress to two rows, the addend enters last
  veu_fma_csa #(.WIDTH(76)) product_merge (
    .x     (product_rows[0]),
    .y     (product_rows[1]),
    .z     (product_rows[2]),
    .sum   (sum1),
    .carry (carry1)
  );

  veu_fma_csa #(.WIDTH(76)) product_end (
    .x     (sum1),
    .y     (carry1),
    .z     (product_rows[3]),
    .sum   (sum2),
    .carry (carry2)
  );

  veu_fma_csa #(.WIDTH(76)) addend_merge (
    .x     (sum2),
    .y     (carry2),
    .z     (addend_extended),
    .sum   (sum3),
    .carry (carry3)
  );

  // carry-propagate add
  veu_fma_adder #(.WIDTH(76), .LEVELS(7)) adder (
    .x            (sum3),
    .y            (carry3),
    .sum          (total),
    .sum_plus_one (total_plus_one)
  );

  // magnitude select
  assign exact_sub = effective_sub & ~addend_sticky;
  assign negative = exact_sub & total_plus_one[75];

  always_comb begin
    if (negative) begin
      magnitude = ~total[74:0];
    end else if (exact_sub) begin
      magnitude = total_plus_one[74:0];
    end else begin
      magnitude = total[74:0];
    end
  end

endmodule
