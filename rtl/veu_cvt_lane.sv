// One lane of the convert unit, combinational within E1.
// It converts FP32 to and from 16-bit fixed point scaled by 2^scale, and FP32 to and
// from FP16. The four conversions run side by side and the op selects one result.

module veu_cvt_lane (
  input  logic [1:0]  op,
  input  logic [4:0]  scale,
  input  logic [31:0] src,
  output logic [31:0] result,
  output logic [4:0]  flags
);

  // FP32 source fields
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        exp_zero;
  logic        exp_max;
  logic        is_nan;
  logic        is_snan;
  logic        is_inf;
  logic [23:0] significand;

  assign sign = src[31];
  assign exponent = src[30:23];
  assign fraction = src[22:0];
  assign exp_zero = (exponent == 8'd0);
  assign exp_max = (exponent == 8'hFF);
  assign is_nan = exp_max & (fraction != 23'd0);
  assign is_snan = is_nan & !fraction[22];
  assign is_inf = exp_max & (fraction == 23'd0);
  assign significand = {1'b1, fraction};

  // FP32 to fixed: place the significand so that the integer part lands in bits [39:24]
  logic [9:0]  place;
  logic        place_low;
  logic        place_high;
  logic [39:0] placed;
  logic [15:0] integer_part;
  logic        fixed_guard;
  logic        fixed_sticky;
  logic        fixed_round_up;
  logic        fixed_saturate;
  logic [15:0] fixed_value;
  logic [15:0] fixed_result;
  logic [4:0]  fixed_flags;

  assign place = {2'd0, exponent} + {5'd0, scale} - 10'd126;
  assign place_low = place[9];
  assign place_high = !place[9] & (place[8:0] > 9'd16);
  assign placed = {16'd0, significand} << place[4:0];
  assign integer_part = place_low ? 16'd0 : placed[39:24];
  assign fixed_guard = !place_low & placed[23];
  assign fixed_sticky = place_low ? !exp_zero : (placed[22:0] != 23'd0);
  assign fixed_round_up = fixed_guard & (fixed_sticky | integer_part[0]);

  // Only -32768 may reach 2^15 without saturating.
  always_comb begin
    if (sign) begin
      fixed_saturate = place_high | (integer_part[15] & (integer_part[14:0] != 15'd0)) | ((integer_part == 16'h8000) & fixed_round_up);
    end else begin
      fixed_saturate = place_high | integer_part[15] | ((integer_part == 16'h7FFF) & fixed_round_up);
    end
  end

  // Negation and rounding share one incrementer: -(n + r) equals ~n + !r.
  assign fixed_value = (integer_part ^ {16{sign}}) + {15'd0, fixed_round_up ^ sign};

  always_comb begin
    if (is_nan) begin
      fixed_result = 16'h8000;
      fixed_flags = 5'b00001;
    end else if (fixed_saturate) begin
      fixed_result = sign ? 16'h8000 : 16'h7FFF;
      fixed_flags = 5'b10000;
    end else begin
      fixed_result = fixed_value;
      fixed_flags = {1'b0, fixed_guard | fixed_sticky, 3'd0};
    end
  end

  // Fixed to FP32: magnitude, leading zeros, normalise
  logic [15:0] fixed_in;
  logic [15:0] fixed_magnitude;
  logic [7:0]  pair_count;
  logic [7:0]  pair_valid;
  logic [1:0]  quad_count [4];
  logic [3:0]  quad_valid;
  logic [2:0]  half_count [2];
  logic [1:0]  half_valid;
  logic [3:0]  fixed_zeros;
  logic [15:0] fixed_normal;
  logic [7:0]  float_exp;
  logic [31:0] float_result;

  assign fixed_in = src[15:0];
  assign fixed_magnitude = fixed_in[15] ? 16'd0 - fixed_in : fixed_in;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_valid[i] = fixed_magnitude[2*i+1] | fixed_magnitude[2*i];
      pair_count[i] = !fixed_magnitude[2*i+1];
    end
    for (int i = 0; i < 4; i++) begin
      quad_valid[i] = pair_valid[2*i+1] | pair_valid[2*i];
      quad_count[i] = pair_valid[2*i+1] ? {1'b0, pair_count[2*i+1]} : {1'b1, pair_count[2*i]};
    end
    for (int i = 0; i < 2; i++) begin
      half_valid[i] = quad_valid[2*i+1] | quad_valid[2*i];
      half_count[i] = quad_valid[2*i+1] ? {1'b0, quad_count[2*i+1]} : {1'b1, quad_count[2*i]};
    end
    fixed_zeros = half_valid[1] ? {1'b0, half_count[1]} : {1'b1, half_count[0]};
  end

  assign fixed_normal = fixed_magnitude << fixed_zeros;
  assign float_exp = 8'd142 - {4'd0, fixed_zeros} - {3'd0, scale};
  assign float_result = (fixed_in == 16'd0) ? 32'd0 : {fixed_in[15], float_exp, fixed_normal[14:0], 8'd0};

  // FP32 to FP16
  logic [8:0]  half_exp;
  logic        half_guard;
  logic        half_sticky;
  logic        half_round_up;
  logic [10:0] half_rounded;
  logic [4:0]  half_rounded_exp;
  logic        half_tiny;
  logic        half_saturate;
  logic [15:0] narrow_result;
  logic [4:0]  narrow_flags;

  assign half_exp = {1'b0, exponent} - 9'd112;
  assign half_guard = fraction[12];
  assign half_sticky = (fraction[11:0] != 12'd0);
  assign half_round_up = half_guard & (half_sticky | fraction[13]);
  assign half_rounded = {1'b0, fraction[22:13]} + {10'd0, half_round_up};
  assign half_rounded_exp = half_exp[4:0] + {4'd0, half_rounded[10]};
  assign half_tiny = half_exp[8] | (half_exp == 9'd0);
  assign half_saturate = (half_exp > 9'd30) | ((half_exp == 9'd30) & half_rounded[10]);

  always_comb begin
    if (is_nan) begin
      narrow_result = 16'h7E00;
      narrow_flags = {4'd0, is_snan};
    end else if (is_inf) begin
      narrow_result = {sign, 15'h7C00};
      narrow_flags = 5'd0;
    end else if (exp_zero) begin
      narrow_result = {sign, 15'd0};
      narrow_flags = 5'd0;
    end else if (half_tiny) begin
      narrow_result = {sign, 15'd0};
      narrow_flags = 5'b01100;
    end else if (half_saturate) begin
      narrow_result = {sign, 15'h7BFF};
      narrow_flags = 5'b10000;
    end else begin
      narrow_result = {sign, half_rounded_exp, half_rounded[9:0]};
      narrow_flags = {1'b0, half_guard | half_sticky, 3'd0};
    end
  end

  // FP16 to FP32
  logic [4:0]  short_exp;
  logic [9:0]  short_frac;
  logic [31:0] widen_result;
  logic [4:0]  widen_flags;

  assign short_exp = src[14:10];
  assign short_frac = src[9:0];

  always_comb begin
    if (short_exp == 5'h1F) begin
      if (short_frac == 10'd0) begin
        widen_result = {src[15], 31'h7F80_0000};
      end else begin
        widen_result = 32'h7FC0_0000;
      end
      widen_flags = {4'd0, (short_frac != 10'd0) & !short_frac[9]};
    end else if (short_exp == 5'd0) begin
      widen_result = {src[15], 31'd0};
      widen_flags = 5'd0;
    end else begin
      widen_result = {src[15], {3'd0, short_exp} + 8'd112, short_frac, 13'd0};
      widen_flags = 5'd0;
    end
  end

  // Select by op
  always_comb begin
    case (op)
      2'b00: begin
        result = {16'd0, fixed_result};
        flags = fixed_flags;
      end
      2'b01: begin
        result = float_result;
        flags = 5'd0;
      end
      2'b10: begin
        result = {16'd0, narrow_result};
        flags = narrow_flags;
      end
      default: begin
        result = widen_result;
        flags = widen_flags;
      end
    endcase
  end

endmodule
