// One FP32 lane of the add unit: add, subtract, min, max and compare.
// E1 flushes subnormal inputs, decides min, max, compare and the special results, and
// prepares one of two paths. The far path (addition, or subtraction of exponents at least
// two apart) aligns the smaller significand with a sticky bit, and E2 adds, shifts by at
// most one place and rounds. The near path subtracts in E1 already, so E2 only counts
// leading zeros and normalises, which is exact apart from one rounding bit.

module veu_add_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result,
  output logic [4:0]  flags
);

  // E1 operand fields
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_zero;
  logic        b_zero;
  logic        a_max_exp;
  logic        b_max_exp;
  logic        a_frac_zero;
  logic        b_frac_zero;
  logic [22:0] a_frac;
  logic [22:0] b_frac;

  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign a_max_exp = (a_exp == 8'hFF);
  assign b_max_exp = (b_exp == 8'hFF);
  assign a_frac_zero = (a[22:0] == 23'd0);
  assign b_frac_zero = (b[22:0] == 23'd0);
  assign a_frac = a_zero ? 23'd0 : a[22:0];
  assign b_frac = b_zero ? 23'd0 : b[22:0];

  // Operand classes
  logic a_nan;
  logic b_nan;
  logic a_snan;
  logic b_snan;
  logic a_inf;
  logic b_inf;
  logic any_nan;
  logic any_snan;

  assign a_nan = a_max_exp & !a_frac_zero;
  assign b_nan = b_max_exp & !b_frac_zero;
  assign a_snan = a_nan & !a[22];
  assign b_snan = b_nan & !b[22];
  assign a_inf = a_max_exp & a_frac_zero;
  assign b_inf = b_max_exp & b_frac_zero;
  assign any_nan = a_nan | b_nan;
  assign any_snan = a_snan | b_snan;

  // Magnitude order of the flushed operands, compared raw and corrected for two zeros
  logic both_zero;
  logic magnitude_less;
  logic magnitude_equal;

  assign both_zero = a_zero & b_zero;
  assign magnitude_less = (a[30:0] < b[30:0]) & !both_zero;
  assign magnitude_equal = (a[30:0] == b[30:0]) | both_zero;

  // Signed order
  logic a_sign;
  logic b_sign;
  logic ieee_equal;
  logic ieee_less;
  logic total_less;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign ieee_equal = !any_nan & magnitude_equal & ((a_sign == b_sign) | both_zero);
  assign ieee_less = !any_nan & !both_zero & (a_sign ? (!b_sign | (!magnitude_less & !magnitude_equal)) : (!b_sign & magnitude_less));

  // Min and max order -0 below +0, so equal magnitudes with opposite signs split by sign.
  assign total_less = a_sign ? (!b_sign | (!magnitude_less & !magnitude_equal)) : (!b_sign & magnitude_less);

  // Op decode
  logic is_arith;
  logic is_minmax;
  logic is_compare;
  logic b_sign_effective;
  logic effective_sub;

  assign is_arith = (op[2:1] == 2'b00);
  assign is_minmax = (op[2:1] == 2'b01);
  assign is_compare = op[2];
  assign b_sign_effective = b_sign ^ (op == 3'b001);
  assign effective_sub = a_sign ^ b_sign_effective;

  // Compare result and invalid
  logic compare_true;
  logic invalid;

  always_comb begin
    case (op[1:0])
      2'b00:   compare_true = ieee_equal;
      2'b01:   compare_true = ieee_less;
      2'b10:   compare_true = ieee_less | ieee_equal;
      default: compare_true = any_nan;
    endcase
  end

  assign invalid = any_snan | (is_compare & (op[1:0] == 2'b01 | op[1:0] == 2'b10) & any_nan) | (is_arith & a_inf & b_inf & effective_sub);

  // Exponent order
  logic [8:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic       exp_less;
  logic [7:0] distance;
  logic       near;

  assign a_minus_b = {1'b0, a_exp} - {1'b0, b_exp};
  assign b_minus_a = b_exp - a_exp;
  assign exp_less = a_minus_b[8];
  assign distance = exp_less ? b_minus_a : a_minus_b[7:0];
  assign near = is_arith & effective_sub & (distance[7:1] == 7'd0) & !a_zero & !b_zero;

  // Larger exponent first, which is all the far path needs
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        x_sign;
  logic [7:0]  x_exp;
  logic [22:0] x_frac;
  logic        y_sign;
  logic [7:0]  y_exp;
  logic [23:0] y_significand;

  assign a_significand = {!a_zero, a_frac};
  assign b_significand = {!b_zero, b_frac};
  assign x_sign = exp_less ? b_sign_effective : a_sign;
  assign x_exp = exp_less ? b_exp : a_exp;
  assign x_frac = exp_less ? b[22:0] : a[22:0];
  assign y_sign = exp_less ? a_sign : b_sign_effective;
  assign y_exp = exp_less ? a_exp : b_exp;
  assign y_significand = exp_less ? a_significand : b_significand;

  // Far path alignment, shift forced to zero for min and max so that y passes unchanged
  logic [4:0]  shift;
  logic        shift_out;
  logic [55:0] aligned_wide;
  logic [26:0] far_aligned;

  assign shift = is_arith ? distance[4:0] : 5'd0;
  assign shift_out = is_arith & (distance[7:5] != 3'd0);
  assign aligned_wide = {y_significand, 32'd0} >> shift;
  assign far_aligned = shift_out ? {26'd0, !(y_exp == 8'd0)} : {aligned_wide[55:30], aligned_wide[29:0] != 30'd0};

  // Near path difference with one guard place for an exponent step of one. Both orders are
  // subtracted while the magnitude compare runs, and zero operands go to the far path, so
  // the significands need no flushing here.
  logic        exp_step;
  logic [24:0] a_near_subtrahend;
  logic [24:0] b_near_subtrahend;
  logic [24:0] a_minus_b_near;
  logic [24:0] b_minus_a_near;
  logic [24:0] near_difference;

  assign exp_step = a_exp[0] ^ b_exp[0];
  assign a_near_subtrahend = exp_step ? {2'b01, a[22:0]} : {1'b1, a[22:0], 1'b0};
  assign b_near_subtrahend = exp_step ? {2'b01, b[22:0]} : {1'b1, b[22:0], 1'b0};
  assign a_minus_b_near = {1'b1, a[22:0], 1'b0} - b_near_subtrahend;
  assign b_minus_a_near = {1'b1, b[22:0], 1'b0} - a_near_subtrahend;
  assign near_difference = magnitude_less ? b_minus_a_near : a_minus_b_near;

  // Result selection
  logic pick_a;
  logic select_nan;
  logic select_big;
  logic select_small;
  logic zero_result;
  logic zero_sign;
  logic result_sign;

  assign pick_a = b_nan | (!a_nan & (total_less ^ op[0]));
  assign select_nan = (is_arith | is_minmax) & (is_arith ? any_nan | (a_inf & b_inf & effective_sub) : a_nan & b_nan);
  assign select_big = is_arith ? (a_inf | b_inf) : is_minmax & (pick_a ^ exp_less);
  assign select_small = is_minmax & !(pick_a ^ exp_less);
  assign zero_result = both_zero | (effective_sub & magnitude_equal);
  assign zero_sign = a_sign & b_sign_effective;
  assign result_sign = magnitude_less ? b_sign_effective : a_sign;

  // E1 to E2 register
  logic        e2_compare;
  logic        e2_compare_true;
  logic        e2_invalid;
  logic        e2_select_nan;
  logic        e2_select_big;
  logic        e2_select_small;
  logic        e2_zero_result;
  logic        e2_zero_sign;
  logic        e2_result_sign;
  logic        e2_near;
  logic        e2_effective_sub;
  logic        e2_x_sign;
  logic [7:0]  e2_x_exp;
  logic        e2_x_hidden;
  logic [22:0] e2_x_frac;
  logic        e2_y_sign;
  logic [7:0]  e2_y_exp;
  logic [26:0] e2_small;
  logic        stage_clk;

  veu_clock_gate stage_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    e2_compare <= is_compare;
    e2_compare_true <= compare_true;
    e2_invalid <= invalid;
    e2_select_nan <= select_nan;
    e2_select_big <= select_big;
    e2_select_small <= select_small;
    e2_zero_result <= zero_result;
    e2_zero_sign <= zero_sign;
    e2_result_sign <= result_sign;
    e2_near <= near;
    e2_effective_sub <= effective_sub;
    e2_x_sign <= x_sign;
    e2_x_exp <= x_exp;
    e2_x_hidden <= !(x_exp == 8'd0);
    e2_x_frac <= x_frac;
    e2_y_sign <= y_sign;
    e2_y_exp <= y_exp;
    e2_small <= near ? {2'd0, near_difference} : far_aligned;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Increment with a parallel prefix carry, kept apart from the adder so that it is not
  // mapped as a ripple chain
  function automatic logic [24:0] increment(input logic [23:0] value, input logic carry_in);
    logic [24:0] sum;
    for (int i = 0; i < 24; i++) begin
      sum[i] = value[i] ^ (carry_in & (&(value | ~((24'd1 << i) - 24'd1))));
    end
    sum[24] = carry_in & (&value);
    return sum;
  endfunction

  // Exponent candidates
  logic [8:0] exp_minus_one;
  logic [8:0] exp_same;
  logic [8:0] exp_plus_one;
  logic [8:0] exp_plus_two;

  assign exp_minus_one = {1'b0, e2_x_exp} - 9'd1;
  assign exp_same = {1'b0, e2_x_exp};
  assign exp_plus_one = {1'b0, e2_x_exp} + 9'd1;
  assign exp_plus_two = {1'b0, e2_x_exp} + 9'd2;

  // Far path sum in two parts. The three low bits come straight from the aligned value,
  // and a compound adder gives the upper part plus zero and plus one. Rounding then only
  // selects, because a round-up on the carry path always finds bit 3 set and a carry out
  // of the low bits of a difference leaves nothing to round.
  logic [2:0]  low_bits;
  logic        low_carry;
  logic [25:0] upper_a;
  logic [25:0] upper_b;
  logic [25:0] upper_propagate;
  logic [25:0] upper_generate;
  logic [25:0] group_propagate [6];
  logic [25:0] group_generate [6];
  logic [25:0] upper_sum;
  logic [25:0] upper_sum_plus_one;

  assign low_bits = e2_effective_sub ? 3'd0 - e2_small[2:0] : e2_small[2:0];
  assign low_carry = e2_effective_sub & (e2_small[2:0] == 3'd0);
  assign upper_a = {2'b00, e2_x_hidden, e2_x_frac};
  assign upper_b = {2'b00, e2_small[26:3]} ^ {26{e2_effective_sub}};
  assign upper_propagate = upper_a ^ upper_b;
  assign upper_generate = upper_a & upper_b;

  always_comb begin
    group_propagate[0] = upper_propagate;
    group_generate[0] = upper_generate;
    for (int level = 1; level < 6; level++) begin
      for (int i = 0; i < 26; i++) begin
        if (i >= (1 << (level - 1))) begin
          group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][i - (1 << (level - 1))]);
          group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][i - (1 << (level - 1))];
        end else begin
          group_generate[level][i] = group_generate[level-1][i];
          group_propagate[level][i] = group_propagate[level-1][i];
        end
      end
    end
    upper_sum[0] = upper_propagate[0];
    upper_sum_plus_one[0] = !upper_propagate[0];
    for (int i = 1; i < 26; i++) begin
      upper_sum[i] = upper_propagate[i] ^ group_generate[5][i-1];
      upper_sum_plus_one[i] = upper_propagate[i] ^ (group_generate[5][i-1] | group_propagate[5][i-1]);
    end
  end

  // Normalising case from the true upper sum
  logic [25:0] upper_true;
  logic        case_carry;
  logic        case_even;

  assign upper_true = low_carry ? upper_sum_plus_one : upper_sum;
  assign case_carry = upper_true[24];
  assign case_even = !upper_true[24] & upper_true[23];

  // Round to nearest even in each case
  logic carry_round_up;
  logic even_round_up;
  logic borrow_round_up;

  assign carry_round_up = upper_sum[0] & ((low_bits != 3'd0) | upper_sum[1]);
  assign even_round_up = !low_carry & low_bits[2] & ((low_bits[1:0] != 2'd0) | upper_sum[0]);
  assign borrow_round_up = !low_carry & low_bits[1] & (low_bits[0] | low_bits[2]);

  logic [22:0] far_frac;
  logic [8:0]  far_exp;
  logic        far_inexact;

  always_comb begin
    if (case_carry) begin
      far_frac = carry_round_up ? upper_sum_plus_one[23:1] : upper_sum[23:1];
      far_exp = (carry_round_up & upper_sum_plus_one[25]) ? exp_plus_two : exp_plus_one;
      far_inexact = upper_sum[0] | (low_bits != 3'd0);
    end else if (case_even) begin
      far_frac = (low_carry | even_round_up) ? upper_sum_plus_one[22:0] : upper_sum[22:0];
      far_exp = (even_round_up & upper_sum_plus_one[24]) ? exp_plus_one : exp_same;
      far_inexact = low_bits != 3'd0;
    end else if (low_carry | (borrow_round_up & low_bits[2])) begin
      far_frac = {upper_sum_plus_one[21:0], low_bits[2] & !borrow_round_up};
      far_exp = (borrow_round_up & upper_sum_plus_one[23]) ? exp_same : exp_minus_one;
      far_inexact = low_bits[1:0] != 2'd0;
    end else begin
      far_frac = {upper_sum[21:0], low_bits[2] | borrow_round_up};
      far_exp = exp_minus_one;
      far_inexact = low_bits[1:0] != 2'd0;
    end
  end

  // Leading zeros of the near difference, counted by a tree over 32 bits padded with ones
  logic [24:0] near_value;
  logic [31:0] count_input;
  logic [15:0] pair_valid;
  logic        pair_count [16];
  logic [7:0]  quad_valid;
  logic [1:0]  quad_count [8];
  logic [3:0]  octet_valid;
  logic [2:0]  octet_count [4];
  logic        upper_valid;
  logic [3:0]  upper_count;
  logic [3:0]  lower_count;
  logic [4:0]  leading_zeros;

  assign near_value = e2_small[24:0];
  assign count_input = {near_value, 7'h7F};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_valid[i] = count_input[2*i+1] | count_input[2*i];
      pair_count[i] = !count_input[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      quad_valid[i] = pair_valid[2*i+1] | pair_valid[2*i];
      quad_count[i] = pair_valid[2*i+1] ? {1'b0, pair_count[2*i+1]} : {1'b1, pair_count[2*i]};
    end
    for (int i = 0; i < 4; i++) begin
      octet_valid[i] = quad_valid[2*i+1] | quad_valid[2*i];
      octet_count[i] = quad_valid[2*i+1] ? {1'b0, quad_count[2*i+1]} : {1'b1, quad_count[2*i]};
    end
    upper_valid = octet_valid[3] | octet_valid[2];
    upper_count = octet_valid[3] ? {1'b0, octet_count[3]} : {1'b1, octet_count[2]};
    lower_count = octet_valid[1] ? {1'b0, octet_count[1]} : {1'b1, octet_count[0]};
    leading_zeros = upper_valid ? {1'b0, upper_count} : {1'b1, lower_count};
  end

  // Near path: a difference without leading zeros keeps one guard bit, anything else is exact
  logic [24:0] near_shifted;
  logic [8:0]  near_exp;
  logic        near_round_up;
  logic [24:0] near_rounded;
  logic [22:0] near_frac;
  logic [8:0]  near_exp_final;
  logic        near_underflow;
  logic        near_inexact;

  assign near_shifted = near_value << leading_zeros;
  assign near_exp = {1'b0, e2_x_exp} - {4'd0, leading_zeros};
  assign near_round_up = near_value[0] & near_value[1];
  assign near_rounded = increment(near_value[24:1], near_round_up);
  assign near_frac = near_value[24] ? near_rounded[22:0] : near_shifted[23:1];
  assign near_exp_final = near_rounded[24] ? exp_plus_one : near_exp;
  assign near_underflow = near_exp[8] | (near_exp == 9'd0);
  assign near_inexact = near_value[24] & near_value[0];

  // Overflow only on the far path, underflow only on the near path
  logic [31:0] arith_result;
  logic [4:0]  arith_flags;
  logic        far_overflow;

  assign far_overflow = far_exp >= 9'd255;

  always_comb begin
    if (e2_zero_result) begin
      arith_result = {e2_zero_sign, 31'd0};
      arith_flags = 5'd0;
    end else if (e2_near) begin
      if (near_underflow) begin
        arith_result = {e2_result_sign, 31'd0};
        arith_flags = 5'b01100;
      end else begin
        arith_result = {e2_result_sign, near_exp_final[7:0], near_frac};
        arith_flags = {1'b0, near_inexact, 3'd0};
      end
    end else if (far_overflow) begin
      arith_result = {e2_result_sign, 8'hFF, 23'd0};
      arith_flags = 5'b01010;
    end else begin
      arith_result = {e2_result_sign, far_exp[7:0], far_frac};
      arith_flags = {1'b0, far_inexact, 3'd0};
    end
  end

  // Result
  always_comb begin
    if (e2_compare) begin
      result = {32{e2_compare_true}};
      flags = {4'd0, e2_invalid};
    end else if (e2_select_nan) begin
      result = 32'h7FC0_0000;
      flags = {4'd0, e2_invalid};
    end else if (e2_select_big) begin
      result = {e2_x_sign, e2_x_exp, e2_x_hidden ? e2_x_frac : 23'd0};
      flags = {4'd0, e2_invalid};
    end else if (e2_select_small) begin
      result = {e2_y_sign, e2_y_exp, e2_small[25:3]};
      flags = {4'd0, e2_invalid};
    end else begin
      result = arith_result;
      flags = arith_flags;
    end
  end

endmodule
