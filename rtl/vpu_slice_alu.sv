// Integer ALU of one slice: add, subtract, logic, shifts, compares, minimum, maximum and
// merge on 8, 16 or 32-bit elements, and the widening adds
//
// One 35-bit adder serves every element width. A spare bit between bytes either passes
// the carry on or, at an element boundary, stops it and injects the +1 of a subtraction,
// and its sum bit is then the carry out of the lower element. The shifter is a
// logarithmic right shifter whose fill stops at element boundaries; left shifts reverse
// the word on both sides of it.
module vpu_slice_alu (
  input  logic [5:0] funct6,
  input  logic widening,
  input  logic subtract,
  input  logic reverse,
  input  logic [1:0] sew,
  input  logic [31:0] opa,
  input  logic [31:0] opb,
  input  logic [3:0] mask_bits,
  output logic [31:0] result,
  output logic [3:0] compare
);

  // bytes that end an element
  function automatic logic [3:0] element_ends(input logic [1:0] width);
    case (width)
      2'd0: return 4'b1111;
      2'd1: return 4'b1010;
      default: return 4'b1000;
    endcase
  endfunction

  // widening operands
  // Widening forms take narrow elements from the low half and extend them to the
  // destination width; the .w forms take opb at full width.
  logic wide_b;
  logic extend_signed;
  logic [1:0] dest_sew;
  logic [31:0] wide_a;
  logic [31:0] wide_b_value;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  assign wide_b = funct6[2];
  assign extend_signed = funct6[0];
  assign dest_sew = widening ? sew + 2'd1 : sew;

  function automatic logic [31:0] widen(input logic [15:0] narrow, input logic [1:0] width, input logic signed_ext);
    if (width == 2'd0) begin
      return {{8{signed_ext && narrow[15]}}, narrow[15:8], {8{signed_ext && narrow[7]}}, narrow[7:0]};
    end
    return {{16{signed_ext && narrow[15]}}, narrow};
  endfunction

  assign wide_a = widen(opa[15:0], sew, extend_signed);
  assign wide_b_value = wide_b ? opb : widen(opb[15:0], sew, extend_signed);
  assign operand_a = widening ? wide_a : opa;
  assign operand_b = widening ? wide_b_value : opb;

  // adder
  logic [31:0] adder_x;
  logic [31:0] adder_y;
  logic [3:0] ends;
  logic [34:0] spread_x;
  logic [34:0] spread_y;
  logic [35:0] spread_sum;
  logic [31:0] sum;
  logic [3:0] carry_out;

  assign adder_x = reverse ? operand_a : operand_b;
  assign adder_y = reverse ? operand_b : operand_a;
  assign ends = element_ends(dest_sew);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      spread_x[9 * p +: 8] = adder_x[8 * p +: 8];
      spread_y[9 * p +: 8] = subtract ? ~adder_y[8 * p +: 8] : adder_y[8 * p +: 8];
    end
    for (int p = 0; p < 3; p++) begin
      spread_x[9 * p + 8] = ends[p] ? subtract : 1'b1;
      spread_y[9 * p + 8] = ends[p] ? subtract : 1'b0;
    end
  end

  assign spread_sum = {1'b0, spread_x} + {1'b0, spread_y} + {35'd0, subtract};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sum[8 * p +: 8] = spread_sum[9 * p +: 8];
      carry_out[p] = spread_sum[9 * p + 8];
    end
  end

  // compares of opb against opa, per element
  logic [3:0] byte_equal;
  logic [3:0] element_equal;
  logic [3:0] element_below_unsigned;
  logic [3:0] element_below_signed;
  logic [3:0] below_unsigned;
  logic [3:0] below_signed;
  logic [3:0] equal;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      byte_equal[p] = opb[8 * p +: 8] == opa[8 * p +: 8];
    end
  end

  // Indexed by the byte that ends the element.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      element_below_unsigned[p] = !carry_out[p];
      element_below_signed[p] = (opb[8 * p + 7] != opa[8 * p + 7]) ? opb[8 * p + 7] : sum[8 * p + 7];
    end
    element_equal[0] = byte_equal[0];
    element_equal[1] = byte_equal[1] && (byte_equal[0] || sew == 2'd0);
    element_equal[2] = byte_equal[2];
    element_equal[3] = byte_equal[3] && (byte_equal[2] || sew == 2'd0) && ((byte_equal[1] && byte_equal[0]) || sew != 2'd2);
  end

  always_comb begin
    case (sew)
      2'd0: begin
        below_unsigned = element_below_unsigned;
        below_signed = element_below_signed;
        equal = element_equal;
      end
      2'd1: begin
        below_unsigned = {2'b00, element_below_unsigned[3], element_below_unsigned[1]};
        below_signed = {2'b00, element_below_signed[3], element_below_signed[1]};
        equal = {2'b00, element_equal[3], element_equal[1]};
      end
      default: begin
        below_unsigned = {3'b000, element_below_unsigned[3]};
        below_signed = {3'b000, element_below_signed[3]};
        equal = {3'b000, element_equal[3]};
      end
    endcase
  end

  // per-byte views of element results
  logic [3:0] byte_below_unsigned;
  logic [3:0] byte_below_signed;
  logic [3:0] byte_mask;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      case (sew)
        2'd0: begin
          byte_below_unsigned[p] = below_unsigned[p];
          byte_below_signed[p] = below_signed[p];
          byte_mask[p] = mask_bits[p];
        end
        2'd1: begin
          byte_below_unsigned[p] = below_unsigned[p / 2];
          byte_below_signed[p] = below_signed[p / 2];
          byte_mask[p] = mask_bits[p / 2];
        end
        default: begin
          byte_below_unsigned[p] = below_unsigned[0];
          byte_below_signed[p] = below_signed[0];
          byte_mask[p] = mask_bits[0];
        end
      endcase
    end
  end

  // shifter
  logic shift_left;
  logic shift_arith;
  logic [4:0] byte_amount [4];
  logic [4:0] stage_amount [4];
  logic [31:0] shift_in;
  logic [3:0] fill;
  logic [31:0] shift_stage [6];
  logic [31:0] shifted;

  assign shift_left = funct6 == 6'b100101;
  assign shift_arith = funct6 == 6'b101001;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      case (sew)
        2'd0: byte_amount[p] = {2'b00, opa[8 * p +: 3]};
        2'd1: byte_amount[p] = {1'b0, opa[16 * (p / 2) +: 4]};
        default: byte_amount[p] = opa[4:0];
      endcase
    end
    for (int p = 0; p < 4; p++) begin
      stage_amount[p] = shift_left ? byte_amount[3 - p] : byte_amount[p];
    end
    for (int i = 0; i < 32; i++) begin
      shift_in[i] = shift_left ? opb[31 - i] : opb[i];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      fill[p] = 1'b0;
    end
    if (shift_arith) begin
      case (sew)
        2'd0: fill = {opb[31], opb[23], opb[15], opb[7]};
        2'd1: fill = {opb[31], opb[31], opb[15], opb[15]};
        default: fill = {4{opb[31]}};
      endcase
    end
  end

  // Bit i takes bit i + 2^k while that stays in its own element, else the fill.
  function automatic logic same_element(input int bit_index, input int source, input logic [1:0] width);
    case (width)
      2'd0: return (source < 32) && ((source / 8) == (bit_index / 8));
      2'd1: return (source < 32) && ((source / 16) == (bit_index / 16));
      default: return source < 32;
    endcase
  endfunction

  always_comb begin
    shift_stage[0] = shift_in;
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 32; i++) begin
        if (!stage_amount[i / 8][k]) begin
          shift_stage[k + 1][i] = shift_stage[k][i];
        end else if (same_element(i, i + (1 << k), sew)) begin
          shift_stage[k + 1][i] = shift_stage[k][(i + (1 << k)) % 32];
        end else begin
          shift_stage[k + 1][i] = fill[i / 8];
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      shifted[i] = shift_left ? shift_stage[5][31 - i] : shift_stage[5][i];
    end
  end

  // result
  always_comb begin
    result = 32'd0;
    compare = 4'b0000;
    if (widening) begin
      result = sum;
    end else begin
      case (funct6)
        6'b000000,
        6'b000010,
        6'b000011: result = sum;
        6'b000100: begin
          for (int p = 0; p < 4; p++) begin
            result[8 * p +: 8] = byte_below_unsigned[p] ? opb[8 * p +: 8] : opa[8 * p +: 8];
          end
        end
        6'b000101: begin
          for (int p = 0; p < 4; p++) begin
            result[8 * p +: 8] = byte_below_signed[p] ? opb[8 * p +: 8] : opa[8 * p +: 8];
          end
        end
        6'b000110: begin
          for (int p = 0; p < 4; p++) begin
            result[8 * p +: 8] = byte_below_unsigned[p] ? opa[8 * p +: 8] : opb[8 * p +: 8];
          end
        end
        6'b000111: begin
          for (int p = 0; p < 4; p++) begin
            result[8 * p +: 8] = byte_below_signed[p] ? opa[8 * p +: 8] : opb[8 * p +: 8];
          end
        end
        6'b001001: result = opa & opb;
        6'b001010: result = opa | opb;
        6'b001011: result = opa ^ opb;
        6'b010111: begin
          for (int p = 0; p < 4; p++) begin
            result[8 * p +: 8] = byte_mask[p] ? opa[8 * p +: 8] : opb[8 * p +: 8];
          end
        end
        6'b011000: compare = equal;
        6'b011001: compare = ~equal;
        6'b011010: compare = below_unsigned;
        6'b011011: compare = below_signed;
        6'b011100: compare = below_unsigned | equal;
        6'b011101: compare = below_signed | equal;
        6'b011110: compare = ~(below_unsigned | equal);
        6'b011111: compare = ~(below_signed | equal);
        6'b100101,
        6'b101000,
        6'b101001: result = shifted;
        default: result = 32'd0;
      endcase
      if (sew == 2'd1) begin
        compare[3:2] = 2'b00;
      end else if (sew != 2'd0) begin
        compare[3:1] = 3'b000;
      end
    end
  end

endmodule
