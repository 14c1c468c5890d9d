// FP32 compares, minimum and maximum, sign injection, merge and BF16 widening
module vpu_slice_fpmisc (
  input  logic [5:0] funct6,
  input  logic [31:0] opa,
  input  logic [31:0] opb,
  input  logic select_a,
  output logic [31:0] result,
  output logic compare,
  output logic [4:0] flags
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;

  // operand classes
  logic a_nan;
  logic b_nan;
  logic a_snan;
  logic b_snan;
  logic both_zero;
  logic any_nan;
  logic any_snan;

  assign a_nan = (opa[30:23] == 8'hff) && (opa[22:0] != 23'd0);
  assign b_nan = (opb[30:23] == 8'hff) && (opb[22:0] != 23'd0);
  assign a_snan = a_nan && !opa[22];
  assign b_snan = b_nan && !opb[22];
  assign both_zero = (opa[30:0] == 31'd0) && (opb[30:0] == 31'd0);
  assign any_nan = a_nan || b_nan;
  assign any_snan = a_snan || b_snan;

  // order of opb against opa, with -0 below +0
  logic magnitude_less;
  logic magnitude_equal;
  logic b_below_a;
  logic b_equal_a;
  logic b_less_a;

  assign magnitude_less = opb[30:0] < opa[30:0];
  assign magnitude_equal = opb[30:0] == opa[30:0];
  assign b_below_a = (opb[31] != opa[31]) ? opb[31] :
                     opb[31] ? !magnitude_less && !magnitude_equal : magnitude_less;
  assign b_equal_a = (magnitude_equal && (opb[31] == opa[31])) || both_zero;
  assign b_less_a = b_below_a && !both_zero;

  // minimum and maximum
  logic [31:0] min_max;
  logic take_b;

  assign take_b = funct6[1] ? !b_below_a : b_below_a;
  assign min_max = (a_nan && b_nan) ? CANONICAL_NAN :
                   a_nan ? opb :
                   b_nan ? opa :
                   take_b ? opb : opa;

  // BF16 to FP32
  logic [31:0] widened;
  logic half_nan;

  assign half_nan = (opb[14:7] == 8'hff) && (opb[6:0] != 7'd0);
  assign widened = half_nan ? CANONICAL_NAN : {opb[15:0], 16'd0};

  always_comb begin
    result = 32'd0;
    compare = 1'b0;
    flags = 5'b00000;
    case (funct6)
      6'b000100,
      6'b000110: begin
        result = min_max;
        flags = {any_snan, 4'b0000};
      end
      6'b001000: result = {opa[31], opb[30:0]};
      6'b001001: result = {!opa[31], opb[30:0]};
      6'b001010: result = {opa[31] ^ opb[31], opb[30:0]};
      6'b010010: begin
        result = widened;
        flags = {half_nan && !opb[6], 4'b0000};
      end
      6'b010111: result = select_a ? opa : opb;
      6'b011000: begin
        compare = !any_nan && b_equal_a;
        flags = {any_snan, 4'b0000};
      end
      6'b011100: begin
        compare = any_nan || !b_equal_a;
        flags = {any_snan, 4'b0000};
      end
      6'b011011: begin
        compare = !any_nan && b_less_a;
        flags = {any_nan, 4'b0000};
      end
      6'b011001: begin
        compare = !any_nan && (b_less_a || b_equal_a);
        flags = {any_nan, 4'b0000};
      end
      6'b011101: begin
        compare = !any_nan && !b_less_a && !b_equal_a;
        flags = {any_nan, 4'b0000};
      end
      6'b011111: begin
        compare = !any_nan && !b_less_a;
        flags = {any_nan, 4'b0000};
      end
      default: begin
        result = 32'd0;
      end
    endcase
  end

endmodule
