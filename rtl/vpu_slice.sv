// Element slice of a lane: one 32-bit chunk of elements per cycle through the integer
// ALU, the integer multiplier, the FP32 fused multiply-add and the FP conversions
//
// The instruction fields are decoded into unit and operand selects, and those and the
// operands are registered first. The ALU and the simple FP operations finish in the
// first stage, conversions in the second, multiplies in the fourth and the fused
// multiply-add in the fifth; each result joins one shared result pipeline where its
// unit ends, so the slice answers exactly SLICE_LATENCY cycles after its input.
module vpu_slice
  import vpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [5:0] funct6,
  input  logic [2:0] funct3,
  input  logic [4:0] vs1_field,
  input  logic [1:0] sew,
  input  logic [2:0] frm,
  input  logic [31:0] opa,
  input  logic [31:0] opb,
  input  logic [31:0] opc,
  input  logic [3:0] mask_bits,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] active,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic out_valid,
  output logic [31:0] result,
  output logic [3:0] cmp_bits,
  output logic [4:0] fflags
);

  // valid pipeline
  logic [SLICE_LATENCY:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[SLICE_LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid[SLICE_LATENCY];

  // decode
  // The unit and operand selects are decoded from the instruction fields ahead of the
  // input registers, so that the first stage starts from flops.
  logic form_int;
  logic form_mul;
  logic form_fp;
  logic alu_op;
  logic alu_widening;
  logic mul_op;
  logic fma_op;
  logic cvt_op;
  logic fpmisc_op;

  assign form_int = (funct3 == OPIVV) || (funct3 == OPIVX) || (funct3 == OPIVI);
  assign form_mul = (funct3 == OPMVV) || (funct3 == OPMVX);
  assign form_fp = (funct3 == OPFVV) || (funct3 == OPFVF);

  always_comb begin
    alu_op = 1'b0;
    if (form_int) begin
      case (funct6)
        6'b000000, 6'b000010, 6'b000011,
        6'b000100, 6'b000101, 6'b000110, 6'b000111,
        6'b001001, 6'b001010, 6'b001011,
        6'b010111,
        6'b011000, 6'b011001, 6'b011010, 6'b011011,
        6'b011100, 6'b011101, 6'b011110, 6'b011111,
        6'b100101, 6'b101000, 6'b101001: alu_op = 1'b1;
        default: alu_op = 1'b0;
      endcase
    end
  end

  assign alu_widening = form_mul && (funct6[5:3] == 3'b110);

  always_comb begin
    mul_op = 1'b0;
    if (form_mul) begin
      case (funct6)
        6'b100100, 6'b100101, 6'b100110, 6'b100111,
        6'b101001, 6'b101011, 6'b101101, 6'b101111,
        6'b111000, 6'b111010, 6'b111011,
        6'b111100, 6'b111101, 6'b111110, 6'b111111: mul_op = 1'b1;
        default: mul_op = 1'b0;
      endcase
    end
  end

  always_comb begin
    fma_op = 1'b0;
    cvt_op = 1'b0;
    fpmisc_op = 1'b0;
    if (form_fp) begin
      case (funct6)
        6'b000000, 6'b000010, 6'b100100, 6'b100111,
        6'b101000, 6'b101001, 6'b101010, 6'b101011,
        6'b101100, 6'b101101, 6'b101110, 6'b101111,
        6'b111011: fma_op = 1'b1;
        6'b000100, 6'b000110,
        6'b001000, 6'b001001, 6'b001010,
        6'b010111,
        6'b011000, 6'b011001, 6'b011011, 6'b011100, 6'b011101, 6'b011111: fpmisc_op = 1'b1;
        6'b010010: begin
          case (vs1_field)
            5'b00000, 5'b00001, 5'b00010, 5'b00011,
            5'b00110, 5'b00111, 5'b11101: cvt_op = 1'b1;
            5'b01101: fpmisc_op = 1'b1;
            default: cvt_op = 1'b0;
          endcase
        end
        default: fma_op = 1'b0;
      endcase
    end
  end

  // ALU controls
  logic alu_subtract;
  logic alu_reverse;

  assign alu_subtract = alu_widening ? funct6[1] : (funct6 != 6'b000000);
  assign alu_reverse = !alu_widening && (funct6 == 6'b000011);

  // multiplier controls
  logic mul_widening;
  logic mul_accumulate;
  logic mul_swap;
  logic mul_negate;
  logic mul_high;
  logic mul_signed_a;
  logic mul_signed_b;

  assign mul_widening = funct6[5:3] == 3'b111;
  assign mul_accumulate = (funct6[5:3] == 3'b101) || (funct6[5:2] == 4'b1111);
  assign mul_swap = (funct6 == 6'b101001) || (funct6 == 6'b101011);
  assign mul_negate = (funct6 == 6'b101011) || (funct6 == 6'b101111);
  assign mul_high = (funct6[5:2] == 4'b1001) && (funct6[1:0] != 2'b01);

  always_comb begin
    case (funct6)
      6'b100100,
      6'b111000,
      6'b111100: begin
        mul_signed_a = 1'b0;
        mul_signed_b = 1'b0;
      end
      6'b100110,
      6'b111010,
      6'b111110: begin
        mul_signed_a = 1'b0;
        mul_signed_b = 1'b1;
      end
      6'b111111: begin
        mul_signed_a = 1'b1;
        mul_signed_b = 1'b0;
      end
      default: begin
        mul_signed_a = 1'b1;
        mul_signed_b = 1'b1;
      end
    endcase
  end

  // fused multiply-add controls
  logic fma_sum_only;
  logic fma_product_only;
  logic fma_swap;
  logic fma_bf16;
  logic fma_negate_product;
  logic fma_negate_addend;

  assign fma_sum_only = (funct6 == 6'b000000) || (funct6 == 6'b000010) || (funct6 == 6'b100111);
  assign fma_product_only = funct6 == 6'b100100;
  assign fma_swap = funct6[5:2] == 4'b1010;
  assign fma_bf16 = funct6 == 6'b111011;

  always_comb begin
    case (funct6)
      6'b000010: begin
        fma_negate_product = 1'b0;
        fma_negate_addend = 1'b1;
      end
      6'b100111: begin
        fma_negate_product = 1'b1;
        fma_negate_addend = 1'b0;
      end
      default: begin
        fma_negate_product = (funct6[5:3] == 3'b101) && funct6[0];
        fma_negate_addend = (funct6[5:3] == 3'b101) && (funct6[1] != funct6[0]);
      end
    endcase
  end

  // operand order
  // The old destination takes the place of opb where it is a factor (vfmadd, vmadd and
  // their kin), opb then becomes the addend, and additions multiply opb by one. This is
  // done ahead of the input registers so that both multipliers start from flops.
  logic fp_sum;
  logic fp_bf16;
  logic swap_bc;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  assign fp_sum = form_fp && fma_sum_only;
  assign fp_bf16 = form_fp && fma_bf16;
  assign swap_bc = (form_fp && fma_swap) || (form_mul && mul_swap);
  assign operand_a = fp_sum ? 32'h3f80_0000 : fp_bf16 ? {opa[15:0], 16'd0} : opa;
  assign operand_b = swap_bc ? opc : fp_bf16 ? {opb[15:0], 16'd0} : opb;
  assign operand_c = fp_sum ? opa : swap_bc ? opb : opc;

  // input registers
  // Every FP operation has one element per chunk, so only active[0] gates the flags.
  // Merges select opa where mask_bits is set, so vmv.v.* and vfmv.v.f must arrive with
  // every mask bit set.
  logic [5:0] in_funct6;
  logic [4:0] in_vs1;
  logic [1:0] in_sew;
  logic [2:0] in_frm;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [3:0] in_mask;
  logic in_active;
  logic in_alu;
  logic in_alu_widening;
  logic in_alu_subtract;
  logic in_alu_reverse;
  logic in_mul;
  logic in_mul_widening;
  logic in_mul_accumulate;
  logic in_mul_negate;
  logic in_mul_high;
  logic in_mul_signed_a;
  logic in_mul_signed_b;
  logic in_fma;
  logic in_fma_product_only;
  logic in_fma_negate_product;
  logic in_fma_negate_addend;
  logic in_cvt;
  logic in_fpmisc;

  always_ff @(posedge clk) begin
    in_funct6 <= funct6;
    in_vs1 <= vs1_field;
    in_sew <= sew;
    in_frm <= frm;
    in_a <= operand_a;
    in_b <= operand_b;
    in_c <= operand_c;
    in_mask <= mask_bits;
    in_active <= active[0];
    in_alu <= alu_op || alu_widening;
    in_alu_widening <= alu_widening;
    in_alu_subtract <= alu_subtract;
    in_alu_reverse <= alu_reverse;
    in_mul <= mul_op;
    in_mul_widening <= mul_widening;
    in_mul_accumulate <= mul_accumulate;
    in_mul_negate <= mul_negate;
    in_mul_high <= mul_high;
    in_mul_signed_a <= mul_signed_a;
    in_mul_signed_b <= mul_signed_b;
    in_fma <= fma_op;
    in_fma_product_only <= fma_product_only;
    in_fma_negate_product <= fma_negate_product;
    in_fma_negate_addend <= fma_negate_addend;
    in_cvt <= cvt_op;
    in_fpmisc <= fpmisc_op;
  end

  // ALU
  logic [31:0] alu_result;
  logic [3:0] alu_compare;

  vpu_slice_alu u_alu (
    .funct6(in_funct6),
    .widening(in_alu_widening),
    .subtract(in_alu_subtract),
    .reverse(in_alu_reverse),
    .sew(in_sew),
    .opa(in_a),
    .opb(in_b),
    .mask_bits(in_mask),
    .result(alu_result),
    .compare(alu_compare)
  );

  // simple FP
  logic [31:0] fpmisc_result;
  logic fpmisc_compare;
  logic [4:0] fpmisc_flags;

  vpu_slice_fpmisc u_fpmisc (
    .funct6(in_funct6),
    .opa(in_a),
    .opb(in_b),
    .select_a(in_mask[0]),
    .result(fpmisc_result),
    .compare(fpmisc_compare),
    .flags(fpmisc_flags)
  );

  // conversions
  logic [31:0] cvt_result;
  logic [4:0] cvt_flags;

  vpu_slice_cvt u_cvt (
    .clk(clk),
    .vs1_field(in_vs1),
    .frm(in_frm),
    .operand(in_b),
    .result(cvt_result),
    .flags(cvt_flags)
  );

  // integer multiplier
  logic [31:0] mul_result;

  vpu_slice_mul u_mul (
    .clk(clk),
    .widening(in_mul_widening),
    .accumulate(in_mul_accumulate),
    .negate(in_mul_negate),
    .high(in_mul_high),
    .signed_a(in_mul_signed_a),
    .signed_b(in_mul_signed_b),
    .sew(in_sew),
    .opa(in_a),
    .opb(in_b),
    .opc(in_c),
    .result(mul_result)
  );

  logic [31:0] fma_result;
  logic [4:0] fma_flags;

  vpu_fma32 u_fma (
    .clk(clk),
    .mul_a(in_a),
    .mul_b(in_b),
    .addend(in_c),
    .negate_product(in_fma_negate_product),
    .negate_addend(in_fma_negate_addend),
    .product_only(in_fma_product_only),
    .frm(in_frm),
    .result(fma_result),
    .flags(fma_flags)
  );

  // result pipeline
  logic [31:0] s2_result;
  logic [3:0] s2_compare;
  logic [4:0] s2_flags;
  logic s2_cvt;
  logic s2_mul;
  logic s2_fma;
  logic s2_active;

  always_ff @(posedge clk) begin
    if (in_alu) begin
      s2_result <= alu_result;
      s2_compare <= alu_compare;
      s2_flags <= 5'b00000;
    end else if (in_fpmisc) begin
      s2_result <= fpmisc_result;
      s2_compare <= {3'b000, fpmisc_compare};
      s2_flags <= fpmisc_flags;
    end else begin
      s2_result <= 32'd0;
      s2_compare <= 4'b0000;
      s2_flags <= 5'b00000;
    end
    s2_cvt <= in_cvt;
    s2_mul <= in_mul;
    s2_fma <= in_fma;
    s2_active <= in_active;
  end

  logic [31:0] s3_result;
  logic [3:0] s3_compare;
  logic [4:0] s3_flags;
  logic s3_mul;
  logic s3_fma;
  logic s3_active;

  always_ff @(posedge clk) begin
    if (s2_cvt) begin
      s3_result <= cvt_result;
      s3_flags <= cvt_flags;
    end else begin
      s3_result <= s2_result;
      s3_flags <= s2_flags;
    end
    s3_compare <= s2_compare;
    s3_mul <= s2_mul;
    s3_fma <= s2_fma;
    s3_active <= s2_active;
  end

  logic [31:0] s4_result;
  logic [3:0] s4_compare;
  logic [4:0] s4_flags;
  logic s4_mul;
  logic s4_fma;
  logic s4_active;

  always_ff @(posedge clk) begin
    s4_result <= s3_result;
    s4_compare <= s3_compare;
    s4_flags <= s3_flags;
    s4_mul <= s3_mul;
    s4_fma <= s3_fma;
    s4_active <= s3_active;
  end

  logic [31:0] s5_result;
  logic [3:0] s5_compare;
  logic [4:0] s5_flags;
  logic s5_fma;
  logic s5_active;

  always_ff @(posedge clk) begin
    s5_result <= s4_mul ? mul_result : s4_result;
    s5_compare <= s4_compare;
    s5_flags <= s4_flags;
    s5_fma <= s4_fma;
    s5_active <= s4_active;
  end

  // output registers
  always_ff @(posedge clk) begin
    result <= s5_fma ? fma_result : s5_result;
    cmp_bits <= s5_compare;
    fflags <= (valid[SLICE_LATENCY-1] && s5_active) ? (s5_fma ? fma_flags : s5_flags) : 5'b00000;
  end

endmodule
