// Operand classes, signs and special results of the FMA

module veu_fma_special (
  input  logic [2:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic        product_zero,
  output logic        addend_zero,
  output logic        product_sign,
  output logic        addend_sign,
  output logic        effective_sub,
  output logic        special_nan,
  output logic        special_inf,
  output logic        special_sign,
  output logic        invalid,
  output logic        zero_sign
);

  logic a_exp_zero;
  logic b_exp_zero;
  logic c_exp_zero;
  logic a_exp_ones;
  logic b_exp_ones;
  logic c_exp_ones;
  logic a_nan;
  logic b_nan;
  logic c_nan;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  logic signaling;
  logic product_inf;
  logic inf_times_zero;
  logic inf_minus_inf;

  // operand classes, subnormals read as zero
  assign a_exp_zero = ~|a[30:23];
  assign b_exp_zero = ~|b[30:23];
  assign c_exp_zero = ~|c[30:23];
  assign a_exp_ones = &a[30:23];
  assign b_exp_ones = &b[30:23];
  assign c_exp_ones = &c[30:23];
  assign a_nan = a_exp_ones & |a[22:0];
  assign b_nan = b_exp_ones & |b[22:0];
  assign c_nan = ~op[2] & c_exp_ones & |c[22:0];
  assign a_inf = a_exp_ones & ~|a[22:0];
  assign b_inf = b_exp_ones & ~|b[22:0];
  assign c_inf = ~op[2] & c_exp_ones & ~|c[22:0];

  // signs after the op's negations
  assign product_zero = a_exp_zero | b_exp_zero;
  assign addend_zero = op[2] | c_exp_zero;
  assign product_sign = a[31] ^ b[31] ^ op[1];
  assign addend_sign = op[2] ? product_sign : c[31] ^ op[0];
  assign effective_sub = product_sign ^ addend_sign;

  // invalid operations
  assign signaling = (a_nan & ~a[22]) | (b_nan & ~b[22]) | (c_nan & ~c[22]);
  assign product_inf = (a_inf & ~b_nan) | (b_inf & ~a_nan);
  assign inf_times_zero = product_inf & product_zero;
  assign inf_minus_inf = product_inf & c_inf & effective_sub;
  assign invalid = signaling | inf_times_zero | inf_minus_inf;

  // results that bypass the datapath
  assign special_nan = a_nan | b_nan | c_nan | inf_times_zero | inf_minus_inf;
  assign special_inf = product_inf | c_inf;
  assign special_sign = product_inf ? product_sign : addend_sign;
  assign zero_sign = product_zero & addend_zero & product_sign & addend_sign;

endmodule
