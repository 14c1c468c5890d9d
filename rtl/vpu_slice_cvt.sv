// FP32 to and from 32-bit integers, and FP32 to BF16, in two stages
//
// Float to integer shifts the significand into a 32-bit integer with a guard and a
// sticky bit, then rounds and saturates. Integer to float normalises the magnitude by
// its leading-zero count, then rounds. The BF16 narrowing rounds at bit 16
// of the FP32 pattern, since both formats share the exponent range.
module vpu_slice_cvt (
  input  logic clk,
  input  logic [4:0] vs1_field,
  input  logic [2:0] frm,
  input  logic [31:0] operand,
  output logic [31:0] result,
  output logic [4:0] flags
);

  localparam logic [2:0] RTZ = 3'd1;
  localparam logic [2:0] RDN = 3'd2;
  localparam logic [2:0] RUP = 3'd3;
  localparam logic [2:0] RMM = 3'd4;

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

  // operation
  logic to_integer;
  logic from_integer;
  logic is_signed;
  logic [2:0] mode;

  assign to_integer = (vs1_field[4:1] == 4'b0000) || (vs1_field[4:1] == 4'b0011);
  assign from_integer = vs1_field[4:1] == 4'b0001;
  assign is_signed = vs1_field[0];
  assign mode = vs1_field[2] ? RTZ : frm;

  // float fields
  logic sign;
  logic [7:0] exp;
  logic [23:0] significand;
  logic is_nan;
  logic is_snan;
  logic is_inf;

  assign sign = operand[31];
  assign exp = operand[30:23];
  assign significand = {exp != 8'd0, operand[22:0]};
  assign is_nan = (exp == 8'hff) && (operand[22:0] != 23'd0);
  assign is_snan = is_nan && !operand[22];
  assign is_inf = (exp == 8'hff) && (operand[22:0] == 23'd0);

  // float to integer: place the binary point
  logic too_large;
  logic [5:0] right_shift;
  logic [56:0] placed;

  assign too_large = exp >= 8'd159;
  assign right_shift = (exp >= 8'd158) ? 6'd0 : (exp <= 8'd125) ? 6'd33 : 6'(8'd158 - exp);
  assign placed = {significand, 33'd0} >> right_shift;

  // integer to float: magnitude and normalisation
  logic negative;
  logic [31:0] int_magnitude;
  logic [5:0] int_zeros;
  logic [30:0] int_normalized;

  assign negative = is_signed && operand[31];
  assign int_magnitude = negative ? -operand : operand;

  always_comb begin
    int_zeros = 6'd32;
    for (int i = 0; i < 32; i++) begin
      if (int_magnitude[i]) begin
        int_zeros = 6'(31 - i);
      end
    end
  end

  assign int_normalized = 31'(int_magnitude << int_zeros);

  // float to BF16
  logic narrow_up;
  logic [14:0] narrow_rounded;
  logic narrow_inexact;
  logic narrow_overflow;
  logic narrow_tiny;
  logic narrow_to_inf;
  logic [15:0] narrow_result;
  logic [4:0] narrow_flags;

  assign narrow_inexact = operand[15:0] != 16'd0;
  assign narrow_up = round_increment(frm, sign, operand[16], operand[15], |operand[14:0]);
  assign narrow_rounded = operand[30:16] + {14'd0, narrow_up};
  assign narrow_overflow = narrow_rounded[14:7] == 8'hff;
  assign narrow_tiny = (exp == 8'd0) &&
                       !((&operand[22:15]) && round_increment(frm, sign, 1'b1, operand[14], |operand[13:0]));
  assign narrow_to_inf = (frm == RTZ) ? 1'b0 : (frm == RDN) ? sign : (frm == RUP) ? !sign : 1'b1;

  always_comb begin
    if (is_nan) begin
      narrow_result = 16'h7fc0;
      narrow_flags = {is_snan, 4'b0000};
    end else if (is_inf) begin
      narrow_result = {sign, 15'h7f80};
      narrow_flags = 5'b00000;
    end else if (narrow_overflow) begin
      narrow_result = narrow_to_inf ? {sign, 15'h7f80} : {sign, 15'h7f7f};
      narrow_flags = 5'b00101;
    end else begin
      narrow_result = {sign, narrow_rounded[14:0]};
      narrow_flags = {3'b000, narrow_tiny && narrow_inexact, narrow_inexact};
    end
  end

  // stage 2 registers
  logic s2_to_integer;
  logic s2_from_integer;
  logic s2_signed;
  logic [2:0] s2_mode;
  logic s2_sign;
  logic s2_nan;
  logic s2_too_large;
  logic [31:0] s2_integer;
  logic s2_guard;
  logic s2_sticky;
  logic [30:0] s2_int_normalized;
  logic s2_int_zero;
  logic s2_negative;
  logic [7:0] s2_int_exp;
  logic [15:0] s2_narrow_result;
  logic [4:0] s2_narrow_flags;

  always_ff @(posedge clk) begin
    s2_to_integer <= to_integer;
    s2_from_integer <= from_integer;
    s2_signed <= is_signed;
    s2_mode <= mode;
    s2_sign <= sign;
    s2_nan <= is_nan;
    s2_too_large <= too_large;
    s2_integer <= placed[56:25];
    s2_guard <= placed[24];
    s2_sticky <= |placed[23:0];
    s2_int_normalized <= int_normalized;
    s2_int_exp <= 8'd158 - {2'b00, int_zeros};
    s2_int_zero <= int_zeros == 6'd32;
    s2_negative <= negative;
    s2_narrow_result <= narrow_result;
    s2_narrow_flags <= narrow_flags;
  end

  // float to integer: round and saturate
  logic int_inexact;
  logic int_up;
  logic [32:0] int_rounded;
  logic [31:0] int_result;
  logic [4:0] int_flags;

  assign int_inexact = s2_guard || s2_sticky;
  assign int_up = round_increment(s2_mode, s2_sign, s2_integer[0], s2_guard, s2_sticky);
  assign int_rounded = {1'b0, s2_integer} + {32'd0, int_up};

  always_comb begin
    int_result = s2_signed ? -int_rounded[31:0] : 32'd0;
    int_flags = {4'b0000, int_inexact};
    if (s2_nan || (!s2_sign && (s2_too_large || int_rounded[32] || (s2_signed && int_rounded[31])))) begin
      int_result = s2_signed ? 32'h7fff_ffff : 32'hffff_ffff;
      int_flags = 5'b10000;
    end else if (s2_sign && (s2_too_large || (s2_signed ? (int_rounded > 33'h0_8000_0000) : (int_rounded != 33'd0)))) begin
      int_result = s2_signed ? 32'h8000_0000 : 32'd0;
      int_flags = 5'b10000;
    end else if (!s2_sign) begin
      int_result = int_rounded[31:0];
    end
  end

  // integer to float: round
  logic float_guard;
  logic float_sticky;
  logic float_up;
  logic [30:0] float_rounded;
  logic [31:0] float_result;

  assign float_guard = s2_int_normalized[7];
  assign float_sticky = |s2_int_normalized[6:0];
  assign float_up = round_increment(s2_mode, s2_negative, s2_int_normalized[8], float_guard, float_sticky);
  assign float_rounded = {s2_int_exp, s2_int_normalized[30:8]} + {30'd0, float_up};
  assign float_result = s2_int_zero ? 32'd0 : {s2_negative, float_rounded};

  // output
  always_comb begin
    if (s2_to_integer) begin
      result = int_result;
      flags = int_flags;
    end else if (s2_from_integer) begin
      result = float_result;
      flags = {4'b0000, float_guard || float_sticky};
    end else begin
      result = {16'd0, s2_narrow_result};
      flags = s2_narrow_flags;
    end
  end

endmodule
