// FP32 fused multiply-add lane
//
// E1 recodes b for a radix-4 Booth multiply, reduces the partial products to
// four carry-save rows and aligns the addend. E2 merges the rows with the
// addend and adds them, giving the magnitude and sign of the exact sum. E3
// normalises it, and E4 rounds once to nearest even and selects special
// results and flags.

module veu_fma_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        out_valid,
  output logic [31:0] result,
  output logic [4:0]  flags
);

  // E1 signals
  logic               product_zero;
  logic               addend_zero;
  logic               product_sign;
  logic               addend_sign;
  logic               effective_sub;
  logic               special_nan;
  logic               special_inf;
  logic               special_sign;
  logic               invalid;
  logic               zero_sign;
  logic [13:0][49:0]  booth_rows;
  logic [3:0][75:0]   product_rows;
  logic [73:0]        addend_row;
  logic               addend_sticky;
  logic signed [9:0]  exponent_ref;

  // E2 registers and signals
  logic               e2_valid;
  logic               e2_clk;
  logic [3:0][75:0]   e2_product_rows;
  logic [73:0]        e2_addend_row;
  logic               e2_addend_sticky;
  logic               e2_effective_sub;
  logic signed [9:0]  e2_exponent_ref;
  logic               e2_product_sign;
  logic               e2_addend_sign;
  logic               e2_special_nan;
  logic               e2_special_inf;
  logic               e2_special_sign;
  logic               e2_invalid;
  logic               e2_zero_sign;
  logic [74:0]        magnitude;
  logic               negative;

  // E3 registers and signals
  logic               e3_valid;
  logic               e3_clk;
  logic [74:0]        e3_magnitude;
  logic               e3_addend_sticky;
  logic signed [9:0]  e3_exponent_ref;
  logic               e3_result_sign;
  logic               e3_special_nan;
  logic               e3_special_inf;
  logic               e3_special_sign;
  logic               e3_invalid;
  logic               e3_zero_sign;
  logic [23:0]        significand;
  logic               guard;
  logic               sticky;
  logic               magnitude_zero;
  logic signed [9:0]  exponent;

  // E4 registers
  logic               e4_valid;
  logic               e4_clk;
  logic [23:0]        e4_significand;
  logic               e4_guard;
  logic               e4_sticky;
  logic               e4_magnitude_zero;
  logic signed [9:0]  e4_exponent;
  logic               e4_result_sign;
  logic               e4_special_nan;
  logic               e4_special_inf;
  logic               e4_special_sign;
  logic               e4_invalid;
  logic               e4_zero_sign;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e2_valid <= in_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  // E1 operand classes and signs
  veu_fma_special special (
    .op            (op),
    .a             (a),
    .b             (b),
    .c             (c),
    .product_zero  (product_zero),
    .addend_zero   (addend_zero),
    .product_sign  (product_sign),
    .addend_sign   (addend_sign),
    .effective_sub (effective_sub),
    .special_nan   (special_nan),
    .special_inf   (special_inf),
    .special_sign  (special_sign),
    .invalid       (invalid),
    .zero_sign     (zero_sign)
  );

  // E1 partial products, the hidden bits only matter when the product is nonzero
  veu_fma_booth booth (
    .multiplicand ({1'b1, a[22:0]}),
    .multiplier   ({1'b1, b[22:0]}),
    .product_zero (product_zero),
    .rows         (booth_rows)
  );

  veu_fma_product_tree product_tree (
    .rows    (booth_rows),
    .reduced (product_rows)
  );

  // E1 addend alignment
  veu_fma_align align (
    .a_exp          (a[30:23]),
    .b_exp          (b[30:23]),
    .c_exp          (c[30:23]),
    .c_frac         (c[22:0]),
    .product_zero   (product_zero),
    .addend_zero    (addend_zero),
    .effective_sub  (effective_sub),
    .addend_row     (addend_row),
    .addend_sticky  (addend_sticky),
    .exponent_ref   (exponent_ref)
  );

  // E2 register
  veu_clock_gate e2_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_product_rows <= product_rows;
    e2_addend_row <= addend_row;
    e2_addend_sticky <= addend_sticky;
    e2_effective_sub <= effective_sub;
    e2_exponent_ref <= exponent_ref;
    e2_product_sign <= product_sign;
    e2_addend_sign <= addend_sign;
    e2_special_nan <= special_nan;
    e2_special_inf <= special_inf;
    e2_special_sign <= special_sign;
    e2_invalid <= invalid;
    e2_zero_sign <= zero_sign;
  end

  // E2 merge and add
  veu_fma_sum sum (
    .product_rows  (e2_product_rows),
    .addend_row    (e2_addend_row),
    .effective_sub (e2_effective_sub),
    .addend_sticky (e2_addend_sticky),
    .magnitude     (magnitude),
    .negative      (negative)
  );

  // E3 register
  veu_clock_gate e3_gate (
    .clk         (clk),
    .enable      (e2_valid),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_magnitude <= magnitude;
    e3_addend_sticky <= e2_addend_sticky;
    e3_exponent_ref <= e2_exponent_ref;
    e3_result_sign <= negative ? e2_addend_sign : e2_product_sign;
    e3_special_nan <= e2_special_nan;
    e3_special_inf <= e2_special_inf;
    e3_special_sign <= e2_special_sign;
    e3_invalid <= e2_invalid;
    e3_zero_sign <= e2_zero_sign;
  end

  // E3 normalise
  veu_fma_normalize normalize (
    .magnitude      (e3_magnitude),
    .addend_sticky  (e3_addend_sticky),
    .exponent_ref   (e3_exponent_ref),
    .significand    (significand),
    .guard          (guard),
    .sticky         (sticky),
    .magnitude_zero (magnitude_zero),
    .exponent       (exponent)
  );

  // E4 register
  veu_clock_gate e4_gate (
    .clk         (clk),
    .enable      (e3_valid),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    e4_significand <= significand;
    e4_guard <= guard;
    e4_sticky <= sticky;
    e4_magnitude_zero <= magnitude_zero;
    e4_exponent <= exponent;
    e4_result_sign <= e3_result_sign;
    e4_special_nan <= e3_special_nan;
    e4_special_inf <= e3_special_inf;
    e4_special_sign <= e3_special_sign;
    e4_invalid <= e3_invalid;
    e4_zero_sign <= e3_zero_sign;
  end

  // E4 round and select
  veu_fma_round round (
    .significand    (e4_significand),
    .guard          (e4_guard),
    .sticky         (e4_sticky),
    .magnitude_zero (e4_magnitude_zero),
    .exponent       (e4_exponent),
    .result_sign    (e4_result_sign),
    .special_nan    (e4_special_nan),
    .special_inf    (e4_special_inf),
    .special_sign   (e4_special_sign),
    .invalid        (e4_invalid),
    .zero_sign      (e4_zero_sign),
    .result         (result),
    .flags          (flags)
  );

  assign out_valid = e4_valid;

endmodule
