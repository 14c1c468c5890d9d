// Micro-operation decode: engines, operands, destination form and the lane's element window
module vpu_lane_decode
  import vpu_pkg::*;
  import vpu_lane_pkg::*;
(
  input  uop_t                   uop,
  input  logic [1:0]             lane_id,
  input  logic signed [15:0]     vl_offset,
  input  logic signed [15:0]     lane_high,
  input  logic signed [15:0]     lane_low,
  output logic                   engine_arith,
  output logic                   engine_import,
  output logic                   engine_export,
  output logic                   writes_vd,
  output logic [4:0]             write_register,
  output local_e                 local_kind,
  output logic                   use_vs1,
  output logic                   use_vs2,
  output logic                   use_vd,
  output logic [4:0]             vs1_register,
  output logic                   vs1_narrow,
  output logic                   vs2_narrow,
  output logic                   scalar_operand,
  output dest_e                  dest,
  output logic [4:0]             dest_first,
  output logic [1:0]             wide_eew,
  output logic                   mask_active,
  output logic                   use_mask,
  output logic                   fma,
  output logic [ELEM_BITS-1:0]   low,
  output logic [ELEM_BITS-1:0]   high,
  output logic [ELEM_BITS-1:0]   lane0_elements,
  output logic [3:0]             step_shift
);

  logic [2:0] funct3;
  logic [5:0] funct6;
  logic int_form;
  logic mul_form;
  logic fp_form;
  logic vector_vs1;
  logic merge;
  logic fp_unary;
  logic int_widen;
  logic wide_vs2;
  logic bf16_macc;
  logic bf16_widen;
  logic bf16_narrow;
  logic widen;
  logic narrow;
  logic compare;
  logic int_macc;
  logic fp_macc;
  logic scalar_move_in;
  logic scalar_popcount;
  logic scalar_first;
  logic mask_layout;

  assign funct3 = uop.funct3;
  assign funct6 = uop.funct6;

  // instruction classes
  assign int_form = (funct3 == OPIVV) || (funct3 == OPIVX) || (funct3 == OPIVI);
  assign mul_form = (funct3 == OPMVV) || (funct3 == OPMVX);
  assign fp_form = (funct3 == OPFVV) || (funct3 == OPFVF);
  assign vector_vs1 = (funct3 == OPIVV) || (funct3 == OPMVV) || (funct3 == OPFVV);
  assign merge = (funct6 == 6'b010111);
  assign fp_unary = (funct3 == OPFVV) && (funct6 == 6'b010010);
  assign int_widen = mul_form && (funct6[5:4] == 2'b11);
  assign wide_vs2 = mul_form && (funct6[5:2] == 4'b1101);
  assign bf16_macc = fp_form && (funct6 == 6'b111011);
  assign bf16_widen = fp_unary && (uop.vs1_field == 5'b01101);
  assign bf16_narrow = fp_unary && (uop.vs1_field == 5'b11101);
  assign widen = int_widen || bf16_macc || bf16_widen;
  assign narrow = bf16_narrow;
  assign compare = (int_form || fp_form) && (funct6[5:3] == 3'b011);
  assign int_macc = mul_form && ((funct6 == 6'b101101) || (funct6 == 6'b101111) || (funct6 == 6'b101001) || (funct6 == 6'b101011) || (funct6[5:2] == 4'b1111));
  assign fp_macc = fp_form && ((funct6[5:3] == 3'b101) || bf16_macc);

  // scalar micro-operations
  assign scalar_move_in = (funct6 == 6'b010000) && ((funct3 == OPMVX) || (funct3 == OPFVF));
  assign scalar_popcount = (funct3 == OPMVV) && (uop.vs1_field == 5'b10000);
  assign scalar_first = (funct3 == OPMVV) && (uop.vs1_field == 5'b10001);

  // engines and hazards
  always_comb begin
    engine_arith = 1'b0;
    engine_import = 1'b0;
    engine_export = 1'b0;
    writes_vd = 1'b0;
    write_register = uop.vd;
    local_kind = LOCAL_SLICE;
    use_vs1 = 1'b0;
    use_vs2 = 1'b0;
    use_vd = 1'b0;
    vs1_register = uop.vs1;
    vs1_narrow = 1'b0;
    vs2_narrow = 1'b0;
    scalar_operand = 1'b0;
    dest = DEST_NONE;
    dest_first = 5'd0;
    wide_eew = uop.sew;
    mask_active = 1'b0;
    use_mask = 1'b0;
    fma = 1'b0;
    mask_layout = 1'b0;
    case (uop.kind)
      UOP_ARITH: begin
        engine_arith = 1'b1;
        writes_vd = 1'b1;
        use_vs1 = vector_vs1 && !fp_unary;
        use_vs2 = !(merge && !uop.masked);
        use_vd = int_macc || fp_macc;
        vs1_narrow = widen;
        vs2_narrow = widen && !wide_vs2;
        scalar_operand = !vector_vs1;
        if (compare) begin
          dest = DEST_MASK;
        end else if (narrow) begin
          dest = DEST_NARROW;
          dest_first = {uop.vd_half, 4'b0000};
        end else begin
          dest = DEST_WIDE;
        end
        if (widen || narrow) begin
          wide_eew = uop.sew + 2'd1;
        end
        mask_active = uop.masked && !merge;
        use_mask = uop.masked;
        fma = fp_macc;
      end
      UOP_MASK: begin
        engine_arith = 1'b1;
        writes_vd = 1'b1;
        local_kind = LOCAL_LOGIC;
        use_vs1 = 1'b1;
        use_vs2 = 1'b1;
        dest = DEST_WIDE;
        mask_layout = 1'b1;
      end
      UOP_SCALAR: begin
        engine_arith = 1'b1;
        if (scalar_move_in) begin
          local_kind = LOCAL_MOVE_IN;
          writes_vd = 1'b1;
          dest = DEST_WIDE;
        end else if (scalar_popcount || scalar_first) begin
          local_kind = scalar_popcount ? LOCAL_POPCOUNT : LOCAL_FIRST;
          use_vs2 = 1'b1;
          use_vs1 = uop.masked;
          vs1_register = 5'd0;
          mask_active = uop.masked;
          mask_layout = 1'b1;
        end else begin
          local_kind = LOCAL_MOVE_OUT;
          use_vs2 = 1'b1;
        end
      end
      UOP_IMPORT: begin
        engine_import = 1'b1;
        writes_vd = 1'b1;
        mask_active = uop.masked;
        use_mask = uop.masked;
      end
      UOP_EXPORT: begin
        engine_export = 1'b1;
        use_vs2 = 1'b1;
        mask_active = uop.masked;
        use_mask = uop.masked;
      end
      UOP_RESHUFFLE: begin
        engine_import = 1'b1;
        engine_export = 1'b1;
        writes_vd = 1'b1;
        write_register = uop.vs2;
        use_vs2 = 1'b1;
      end
      UOP_MERGE_OUT: begin
        engine_export = 1'b1;
        use_vs2 = 1'b1;
      end
      UOP_MERGE_IN: begin
        engine_import = 1'b1;
        writes_vd = 1'b1;
        mask_active = uop.masked;
        use_mask = uop.masked;
      end
      default: begin
      end
    endcase
  end

  // element window of this lane and the element count of lane 0
  logic [ELEM_BITS-1:0] high_window;
  logic [ELEM_BITS-1:0] low_window;


  function automatic logic [ELEM_BITS-1:0] clamp_quarter(input logic signed [15:0] value);
    logic signed [15:0] quarter;
    quarter = value >>> 2;
    if (quarter <= 16'sd0) begin
      return '0;
    end else if (quarter >= 16'sd2048) begin
      return ELEM_BITS'(2048);
    end else begin
      return quarter[ELEM_BITS-1:0];
    end
  endfunction

  assign high_window = clamp_quarter(lane_high);
  assign low_window = clamp_quarter(lane_low);
  assign lane0_elements = clamp_quarter(vl_offset + 16'sd3);

  // scalar moves into element 0 touch lane 0 only
  always_comb begin
    high = high_window;
    low = low_window;
    if (local_kind == LOCAL_MOVE_IN) begin
      high = ((uop.elem_base == '0) && (lane_id == 2'd0) && (uop.vl != '0)) ? ELEM_BITS'(1) : '0;
      low = (uop.vstart != '0) ? ELEM_BITS'(1) : '0;
    end
  end

  // log2 of the elements (or mask bits) handled in one step
  always_comb begin
    if (mask_layout) begin
      step_shift = 4'd6 + 4'($clog2(STREAMS));
    end else begin
      step_shift = 4'($clog2(SLICES)) + 4'd2 - {2'b00, wide_eew};
    end
  end

endmodule
