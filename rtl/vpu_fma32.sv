// FP32 fused multiply-add, five stages from its inputs to a combinational result
//
// The product is kept exact at a fixed place of a 77-bit window and the addend is
// shifted right against it, so a subnormal operand needs no normalisation: the three
// guard places below the product cover every cancellation. The sum is normalised by a
// leading-zero count that stops at the smallest exponent, then rounded once per frm.
// Stages: unpack, product quarters and alignment | sum | leading zeros | normalise |
// round and pack.
module vpu_fma32 (
  input  logic clk,
  input  logic [31:0] mul_a,
  input  logic [31:0] mul_b,
  input  logic [31:0] addend,
  input  logic negate_product,
  input  logic negate_addend,
  input  logic product_only,
  input  logic [2:0] frm,
  output logic [31:0] result,
  output logic [4:0] flags
);

  localparam logic [2:0] RTZ = 3'd1;
  localparam logic [2:0] RDN = 3'd2;
  localparam logic [2:0] RUP = 3'd3;
  localparam logic [2:0] RMM = 3'd4;

  // unpack
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [7:0] exp_c;
  logic [23:0] man_a;
  logic [23:0] man_b;
  logic [23:0] man_c;
  logic a_zero;
  logic b_zero;
  logic c_zero;
  logic a_inf;
  logic b_inf;
  logic c_inf;
  logic a_nan;
  logic b_nan;
  logic c_nan;
  logic a_snan;
  logic b_snan;
  logic c_snan;

  assign exp_a = {mul_a[30:24], mul_a[23] | (mul_a[30:23] == 8'd0)};
  assign exp_b = {mul_b[30:24], mul_b[23] | (mul_b[30:23] == 8'd0)};
  assign exp_c = {addend[30:24], addend[23] | (addend[30:23] == 8'd0)};
  assign man_a = {mul_a[30:23] != 8'd0, mul_a[22:0]};
  assign man_b = {mul_b[30:23] != 8'd0, mul_b[22:0]};
  assign man_c = {addend[30:23] != 8'd0, addend[22:0]};

  assign a_zero = mul_a[30:0] == 31'd0;
  assign b_zero = mul_b[30:0] == 31'd0;
  assign c_zero = addend[30:0] == 31'd0;
  assign a_inf = mul_a[30:0] == 31'h7f80_0000;
  assign b_inf = mul_b[30:0] == 31'h7f80_0000;
  assign c_inf = addend[30:0] == 31'h7f80_0000;
  assign a_nan = (mul_a[30:23] == 8'hff) && (mul_a[22:0] != 23'd0);
  assign b_nan = (mul_b[30:23] == 8'hff) && (mul_b[22:0] != 23'd0);
  assign c_nan = (addend[30:23] == 8'hff) && (addend[22:0] != 23'd0);
  assign a_snan = a_nan && !mul_a[22];
  assign b_snan = b_nan && !mul_b[22];
  assign c_snan = c_nan && !addend[22];

  // signs and special operands
  logic sign_product;
  logic sign_addend;
  logic addend_absent;
  logic product_zero;
  logic effective_sub;

  assign sign_product = mul_a[31] ^ mul_b[31] ^ negate_product;
  assign sign_addend = product_only ? sign_product : addend[31] ^ negate_addend;
  assign addend_absent = product_only || c_zero;
  assign product_zero = a_zero || b_zero;
  assign effective_sub = sign_product ^ sign_addend;

  logic any_nan;
  logic any_snan;
  logic invalid_product;
  logic product_inf;
  logic addend_inf;
  logic invalid_sum;
  logic special_nan;
  logic special_inf;
  logic special_sign;
  logic special_invalid;

  assign any_nan = a_nan || b_nan || (!product_only && c_nan);
  assign any_snan = a_snan || b_snan || (!product_only && c_snan);
  assign invalid_product = (a_inf && b_zero) || (a_zero && b_inf);
  assign product_inf = (a_inf || b_inf) && !a_nan && !b_nan;
  assign addend_inf = !product_only && c_inf;
  assign invalid_sum = product_inf && !invalid_product && addend_inf && effective_sub;
  assign special_nan = any_nan || invalid_product || invalid_sum;
  assign special_inf = !special_nan && (product_inf || addend_inf);
  assign special_sign = product_inf ? sign_product : sign_addend;
  assign special_invalid = any_snan || invalid_product || invalid_sum;

  // exponents
  // Bit 76 of the window has the biased exponent top_exp. The addend starts at bits
  // 76:53 and moves right by align_shift; the product sits at bits 50:3.
  logic [10:0] shift_raw;
  logic [10:0] product_top;
  logic addend_above;
  logic [6:0] align_shift;
  logic [10:0] top_exp;

  assign shift_raw = {3'b000, exp_a} + {3'b000, exp_b} - {3'b000, exp_c} - 11'd100;
  assign product_top = {3'b000, exp_a} + {3'b000, exp_b} - 11'd100;
  assign addend_above = product_zero || (!addend_absent && shift_raw[10]);
  assign align_shift = addend_above ? 7'd0 : ((shift_raw[9:7] != 3'd0) ? 7'd127 : shift_raw[6:0]);
  assign top_exp = addend_above ? {3'b000, exp_c} : product_top;

  // addend alignment
  logic [23:0] man_c_used;
  logic [76:0] addend_window;
  logic [23:0] below_window;
  logic addend_sticky;

  assign man_c_used = addend_absent ? 24'd0 : man_c;
  assign addend_window = {man_c_used, 53'd0} >> align_shift;

  always_comb begin
    for (int j = 0; j < 24; j++) begin
      below_window[j] = align_shift > 7'(53 + j);
    end
  end

  assign addend_sticky = |(man_c_used & below_window);

  // product quarters
  logic [23:0] product_hh;
  logic [23:0] product_hl;
  logic [23:0] product_lh;
  logic [23:0] product_ll;

  assign product_hh = man_a[23:12] * man_b[23:12];
  assign product_hl = man_a[23:12] * man_b[11:0];
  assign product_lh = man_a[11:0] * man_b[23:12];
  assign product_ll = man_a[11:0] * man_b[11:0];

  // stage 2 registers
  logic [23:0] s2_product_hh;
  logic [23:0] s2_product_hl;
  logic [23:0] s2_product_lh;
  logic [23:0] s2_product_ll;
  logic [76:0] s2_addend_window;
  logic s2_addend_sticky;
  logic s2_effective_sub;
  logic s2_sign_product;
  logic s2_sign_addend;
  logic [10:0] s2_top_exp;
  logic s2_special_nan;
  logic s2_special_inf;
  logic s2_special_sign;
  logic s2_special_invalid;
  logic [2:0] s2_frm;

  always_ff @(posedge clk) begin
    s2_product_hh <= product_hh;
    s2_product_hl <= product_hl;
    s2_product_lh <= product_lh;
    s2_product_ll <= product_ll;
    s2_addend_window <= addend_window;
    s2_addend_sticky <= addend_sticky;
    s2_effective_sub <= effective_sub;
    s2_sign_product <= sign_product;
    s2_sign_addend <= sign_addend;
    s2_top_exp <= top_exp;
    s2_special_nan <= special_nan;
    s2_special_inf <= special_inf;
    s2_special_sign <= special_sign;
    s2_special_invalid <= special_invalid;
    s2_frm <= frm;
  end

  // sum
  // With addend bits below the window the subtraction takes one less, and the
  // sticky bit stands for the fraction left over.
  logic [77:0] product_window;
  logic [77:0] addend_term;
  logic [77:0] forward_sum;
  logic [76:0] reverse_diff;
  logic reverse;
  logic [76:0] magnitude;
  logic sign_sum;
  logic tiny_product;
  logic [9:0] limit_full;
  logic [6:0] shift_limit;

  assign product_window = {27'd0, s2_product_hh, s2_product_ll, 3'd0}
                        + {39'd0, s2_product_hl, 15'd0}
                        + {39'd0, s2_product_lh, 15'd0};
  assign addend_term = s2_effective_sub ? ~{1'b0, s2_addend_window} : {1'b0, s2_addend_window};
  assign forward_sum = product_window + addend_term + {77'd0, s2_effective_sub && !s2_addend_sticky};
  assign reverse_diff = s2_addend_window - product_window[76:0];
  assign reverse = s2_effective_sub && forward_sum[77];
  assign magnitude = reverse ? reverse_diff : forward_sum[76:0];
  assign sign_sum = reverse ? s2_sign_addend : s2_sign_product;

  // A product alone below 2^-152 only decides the direction of rounding.
  assign tiny_product = s2_top_exp[10] || (s2_top_exp == 11'd0);
  assign limit_full = s2_top_exp[9:0] - 10'd1;
  assign shift_limit = (limit_full[9:7] != 3'd0) ? 7'd127 : limit_full[6:0];

  // stage 3 registers
  logic [76:0] s3_magnitude;
  logic s3_sticky;
  logic s3_sign;
  logic s3_effective_sub;
  logic s3_tiny;
  logic [6:0] s3_shift_limit;
  logic [9:0] s3_top_exp;
  logic s3_special_nan;
  logic s3_special_inf;
  logic s3_special_sign;
  logic s3_special_invalid;
  logic [2:0] s3_frm;

  always_ff @(posedge clk) begin
    s3_magnitude <= magnitude;
    s3_sticky <= s2_addend_sticky;
    s3_sign <= sign_sum;
    s3_effective_sub <= s2_effective_sub;
    s3_tiny <= tiny_product;
    s3_shift_limit <= shift_limit;
    s3_top_exp <= s2_top_exp[9:0];
    s3_special_nan <= s2_special_nan;
    s3_special_inf <= s2_special_inf;
    s3_special_sign <= s2_special_sign;
    s3_special_invalid <= s2_special_invalid;
    s3_frm <= s2_frm;
  end

  // leading zeros
  logic [6:0] leading_zeros;
  logic [6:0] norm_shift;
  logic exact_zero;

  always_comb begin
    leading_zeros = 7'd77;
    for (int i = 0; i < 77; i++) begin
      if (s3_magnitude[i]) begin
        leading_zeros = 7'(76 - i);
      end
    end
  end

  assign norm_shift = (leading_zeros < s3_shift_limit) ? leading_zeros : s3_shift_limit;
  assign exact_zero = (leading_zeros == 7'd77) && !s3_sticky;

  // stage 4 registers
  logic [76:0] s4_magnitude;
  logic [6:0] s4_shift;
  logic s4_sticky;
  logic s4_tiny;
  logic [9:0] s4_exp;
  logic s4_sign;
  logic s4_zero_sign;
  logic s4_exact_zero;
  logic s4_special_nan;
  logic s4_special_inf;
  logic s4_special_sign;
  logic s4_special_invalid;
  logic [2:0] s4_frm;

  always_ff @(posedge clk) begin
    s4_magnitude <= s3_magnitude;
    s4_shift <= norm_shift;
    s4_sticky <= s3_sticky;
    s4_tiny <= s3_tiny;
    s4_exp <= s3_top_exp - {3'b000, norm_shift};
    s4_sign <= s3_sign;
    s4_zero_sign <= s3_effective_sub ? (s3_frm == RDN) : s3_sign;
    s4_exact_zero <= exact_zero;
    s4_special_nan <= s3_special_nan;
    s4_special_inf <= s3_special_inf;
    s4_special_sign <= s3_special_sign;
    s4_special_invalid <= s3_special_invalid;
    s4_frm <= s3_frm;
  end

  // normalise
  logic [25:0] normalized;
  logic sticky_low;

  logic [50:0] below_significand;

  assign normalized = 26'((s4_magnitude << s4_shift) >> 51);

  // Bit i ends below bit 51 when i + shift <= 50; this runs beside the shifter.
  always_comb begin
    for (int i = 0; i < 51; i++) begin
      below_significand[i] = s4_shift <= 7'(50 - i);
    end
  end

  assign sticky_low = (|(s4_magnitude[50:0] & below_significand)) || s4_sticky;

  // stage 5 registers
  logic [25:0] s5_significand;
  logic s5_sticky_low;
  logic [9:0] s5_exp;
  logic s5_sign;
  logic s5_zero_sign;
  logic s5_exact_zero;
  logic s5_special_nan;
  logic s5_special_inf;
  logic s5_special_sign;
  logic s5_special_invalid;
  logic [2:0] s5_frm;

  always_ff @(posedge clk) begin
    s5_significand <= s4_tiny ? 26'd0 : normalized;
    s5_sticky_low <= s4_tiny || sticky_low;
    s5_exp <= s4_exp;
    s5_sign <= s4_sign;
    s5_zero_sign <= s4_zero_sign;
    s5_exact_zero <= s4_exact_zero;
    s5_special_nan <= s4_special_nan;
    s5_special_inf <= s4_special_inf;
    s5_special_sign <= s4_special_sign;
    s5_special_invalid <= s4_special_invalid;
    s5_frm <= s4_frm;
  end

  // round
  logic normal;
  logic guard;
  logic sticky;
  logic inexact;
  logic round_up;
  logic [7:0] exp_field;
  logic [30:0] rounded;
  logic overflow;
  logic near_guard;
  logic near_up;
  logic tiny;
  logic overflow_to_inf;
  logic sign_result;

  function automatic logic round_increment(input logic [2:0] mode, input logic sign, input logic lsb,
                                           input logic round_bit, input logic sticky_bit);
    case (mode)
      RTZ: return 1'b0;
      RDN: return sign && (round_bit || sticky_bit);
      RUP: return !sign && (round_bit || sticky_bit);
      RMM: return round_bit;
      default: return round_bit && (sticky_bit || lsb);
    endcase
  endfunction

  assign normal = s5_significand[25];
  assign guard = s5_significand[1];
  assign sticky = s5_significand[0] || s5_sticky_low;
  assign inexact = guard || sticky;
  assign sign_result = s5_exact_zero ? s5_zero_sign : s5_sign;
  assign round_up = round_increment(s5_frm, s5_sign, s5_significand[2], guard, sticky);
  assign exp_field = normal ? s5_exp[7:0] : 8'd0;
  assign rounded = {exp_field, s5_significand[24:2]} + {30'd0, round_up};
  assign overflow = (normal && (s5_exp >= 10'd255)) || (rounded[30:23] == 8'hff);

  // Tininess is judged after rounding: a subnormal that rounds up to 2^-126 is still
  // tiny unless rounding at full precision also reaches it.
  assign near_guard = s5_significand[0];
  assign near_up = round_increment(s5_frm, s5_sign, 1'b1, near_guard, s5_sticky_low);
  assign tiny = !normal && !((&s5_significand[24:1]) && near_up);
  assign overflow_to_inf = (s5_frm == RTZ) ? 1'b0 :
                           (s5_frm == RDN) ? s5_sign :
                           (s5_frm == RUP) ? !s5_sign : 1'b1;

  always_comb begin
    if (s5_special_nan) begin
      result = 32'h7fc0_0000;
      flags = {s5_special_invalid, 4'b0000};
    end else if (s5_special_inf) begin
      result = {s5_special_sign, 31'h7f80_0000};
      flags = 5'b00000;
    end else if (overflow) begin
      result = overflow_to_inf ? {s5_sign, 31'h7f80_0000} : {s5_sign, 31'h7f7f_ffff};
      flags = 5'b00101;
    end else begin
      result = {sign_result, rounded[30:0]};
      flags = {2'b00, 1'b0, tiny && inexact, inexact};
    end
  end

endmodule
