// Field decode of one operation against the current vtype and vl. It classifies the
// instruction, finds the element width and group size of every register operand, how
// many registers of each hold an element below vl, and how the operation is cut into
// micro-operations. A vector-length setting is computed here in full.
module vpu_seq_decode
  import vpu_pkg::*;
  import vpu_seq_pkg::*;
(
  input  op_beat_t           op,
  input  logic [4:0]         vtype,
  input  logic               vill,
  input  logic [VL_BITS-1:0] vl,

  output dec_t               dec,
  output logic               vset,
  output logic [7:0]         new_vtype,
  output logic               new_vill,
  output logic [VL_BITS-1:0] new_vl
);

  localparam logic [6:0] OPCODE_V = 7'b1010111;
  localparam logic [6:0] OPCODE_LOAD = 7'b0000111;
  localparam logic [6:0] OPCODE_STORE = 7'b0100111;

  // Registers below vl and registers entirely below vl, for each element width. They
  // depend on vl alone, so they are ready before the instruction is decoded.
  logic [5:0] below [4];
  logic [5:0] full [4];

  always_comb begin
    below[0] = {2'b00, vl[13:10]} + {5'd0, |vl[9:0]};
    below[1] = {1'b0, vl[13:9]} + {5'd0, |vl[8:0]};
    below[2] = vl[13:8] + {5'd0, |vl[7:0]};
    below[3] = {5'd0, |vl};
    full[0] = {2'b00, vl[13:10]};
    full[1] = {1'b0, vl[13:9]};
    full[2] = vl[13:8];
    full[3] = {5'd0, vl[13]};
  end

  // A mask load or store moves ceil(vl / 8) whole bytes, so its bit count is vl rounded
  // up to a byte. vl is at most 8192, which the rounding keeps.
  logic [VL_BITS-1:0] vl_bytes_bits;
  logic [VL_BITS-4:0] vl_bytes;

  assign vl_bytes = vl[VL_BITS-1:3] + (VL_BITS-3)'(|vl[2:0]);
  assign vl_bytes_bits = {vl_bytes, 3'b000};

  function automatic logic [3:0] capped(input logic [5:0] n, input logic [1:0] count_log2);
    logic [3:0] cap;
    cap = 4'd1 << count_log2;
    return (n > {2'b00, cap}) ? cap : n[3:0];
  endfunction

  function automatic logic [3:0] log2_elems(input logic [1:0] eew);
    case (eew)
      2'd0: return 4'd10;
      2'd1: return 4'd9;
      2'd2: return 4'd8;
      default: return 4'd13;
    endcase
  endfunction

  // instruction fields
  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [5:0] funct6;
  logic [4:0] rd_field;
  logic [4:0] rs1_field;
  logic [4:0] rs2_field;
  logic       vm;
  logic [2:0] nf;
  logic       mew;
  logic [1:0] mop;
  logic [2:0] width;

  assign opcode = op.instr[6:0];
  assign funct3 = op.instr[14:12];
  assign funct6 = op.instr[31:26];
  assign rd_field = op.instr[11:7];
  assign rs1_field = op.instr[19:15];
  assign rs2_field = op.instr[24:20];
  assign vm = op.instr[25];
  assign nf = op.instr[31:29];
  assign mew = op.instr[28];
  assign mop = op.instr[27:26];
  assign width = op.instr[14:12];

  // nf of a whole-register access is 0, 1, 3 or 7
  logic [1:0] whole_log2;

  assign whole_log2 = {nf[1], nf[2] | (nf[0] & ~nf[1])};

  // current vtype
  logic [1:0] sew;
  logic       lmul_frac;
  logic [1:0] lmul_count;
  logic signed [2:0] lmul_log2;

  assign sew = vtype[4:3];
  assign lmul_frac = vtype[2];
  assign lmul_count = vtype[2] ? 2'd0 : vtype[1:0];
  assign lmul_log2 = signed'(vtype[2:0]);

  // vector-length setting
  logic        is_vset;
  logic        vset_imm;
  logic [63:0] vset_type;
  logic        vset_bad;
  logic [63:0] avl;
  logic [3:0]  vlmax_log2;
  logic [VL_BITS-1:0] vlmax;
  logic [VL_BITS-1:0] vset_vl;

  assign is_vset = (opcode == OPCODE_V) & (funct3 == 3'b111);
  assign vset_imm = op.instr[31] & op.instr[30];

  always_comb begin
    if (~op.instr[31]) begin
      vset_type = {53'd0, op.instr[30:20]};
    end else if (op.instr[30]) begin
      vset_type = {54'd0, op.instr[29:20]};
    end else begin
      vset_type = op.rs2;
    end
    vset_bad = (vset_type[63:8] != '0) | vset_type[5] | (vset_type[4:3] == 2'b11)
             | (vset_type[2:0] == 3'b100) | (vset_type[2:0] == 3'b101);
    vlmax_log2 = 4'(5'sd10 - signed'({3'b000, vset_type[4:3]}) + 5'(signed'(vset_type[2:0])));
    vlmax = VL_BITS'(1) << vlmax_log2;
    if (vset_imm) begin
      avl = {59'd0, rs1_field};
    end else if (rs1_field != 5'd0) begin
      avl = op.rs1;
    end else if (rd_field != 5'd0) begin
      avl = '1;
    end else begin
      avl = {50'd0, vl};
    end
    if ((avl[63:VL_BITS] != '0) | (avl[VL_BITS-1:0] >= vlmax)) begin
      vset_vl = vlmax;
    end else begin
      vset_vl = avl[VL_BITS-1:0];
    end
    new_vill = vset_bad;
    new_vtype = vset_bad ? 8'd0 : vset_type[7:0];
    new_vl = vset_bad ? '0 : vset_vl;
  end

  // operation table
  logic legal;
  logic needs_vtype;
  logic bf16;
  logic widen;
  logic wide_vs2;
  logic narrow;
  logic mask_dest;
  logic vd_read;
  logic vs1_vector;
  logic vs2_used;
  logic vd_written;
  logic merge;
  logic mask_logic;
  logic mv_x_s;
  logic mv_s_x;
  logic cpop;
  logic first;
  logic scalar_fp;
  logic is_load;
  logic is_store;
  logic whole;
  logic mask_mem;
  logic strided;
  logic [1:0] mem_eew;

  logic vv;
  logic vx;
  logic vi;

  always_comb begin
    legal = 1'b0;
    needs_vtype = 1'b1;
    bf16 = 1'b0;
    widen = 1'b0;
    wide_vs2 = 1'b0;
    narrow = 1'b0;
    mask_dest = 1'b0;
    vd_read = 1'b0;
    vs1_vector = 1'b0;
    vs2_used = 1'b1;
    vd_written = 1'b1;
    merge = 1'b0;
    mask_logic = 1'b0;
    mv_x_s = 1'b0;
    mv_s_x = 1'b0;
    cpop = 1'b0;
    first = 1'b0;
    scalar_fp = 1'b0;
    is_load = 1'b0;
    is_store = 1'b0;
    whole = 1'b0;
    mask_mem = 1'b0;
    strided = 1'b0;
    mem_eew = 2'd0;
    vv = 1'b0;
    vx = 1'b0;
    vi = 1'b0;

    if (opcode == OPCODE_V) begin
      case (funct3)
        OPIVV, OPIVX, OPIVI: begin
          vv = funct3 == OPIVV;
          vx = funct3 == OPIVX;
          vi = funct3 == OPIVI;
          vs1_vector = vv;
          case (funct6)
            6'b000000, 6'b001001, 6'b001010, 6'b001011,
            6'b100101, 6'b101000, 6'b101001: legal = 1'b1;
            6'b000010, 6'b000100, 6'b000101, 6'b000110, 6'b000111: legal = ~vi;
            6'b000011: legal = ~vv;
            6'b010111: begin
              legal = vm ? (rs2_field == 5'd0) : 1'b1;
              vs2_used = ~vm;
              merge = ~vm;
            end
            6'b011000, 6'b011001, 6'b011100, 6'b011101: begin
              legal = 1'b1;
              mask_dest = 1'b1;
            end
            6'b011010, 6'b011011: begin
              legal = ~vi;
              mask_dest = 1'b1;
            end
            6'b011110, 6'b011111: begin
              legal = ~vv;
              mask_dest = 1'b1;
            end
            default: legal = 1'b0;
          endcase
        end

        OPMVV, OPMVX: begin
          vv = funct3 == OPMVV;
          vx = funct3 == OPMVX;
          vs1_vector = vv;
          case (funct6)
            6'b100100, 6'b100101, 6'b100110, 6'b100111: legal = 1'b1;
            6'b101001, 6'b101011, 6'b101101, 6'b101111: begin
              legal = 1'b1;
              vd_read = 1'b1;
            end
            6'b110000, 6'b110001, 6'b110010, 6'b110011,
            6'b111000, 6'b111010, 6'b111011: begin
              legal = sew != 2'd2;
              widen = 1'b1;
            end
            6'b110100, 6'b110101, 6'b110110, 6'b110111: begin
              legal = sew != 2'd2;
              widen = 1'b1;
              wide_vs2 = 1'b1;
            end
            6'b111100, 6'b111101, 6'b111111: begin
              legal = sew != 2'd2;
              widen = 1'b1;
              vd_read = 1'b1;
            end
            6'b111110: begin
              legal = vx & (sew != 2'd2);
              widen = 1'b1;
              vd_read = 1'b1;
            end
            6'b011000, 6'b011001, 6'b011010, 6'b011011,
            6'b011100, 6'b011101, 6'b011110, 6'b011111: begin
              legal = vv & vm;
              mask_logic = 1'b1;
            end
            6'b010000: begin
              if (vv) begin
                vs1_vector = 1'b0;
                case (rs1_field)
                  5'b00000: begin
                    legal = vm;
                    mv_x_s = 1'b1;
                    vd_written = 1'b0;
                  end
                  5'b10000: begin
                    legal = op.vstart == '0;
                    cpop = 1'b1;
                    vd_written = 1'b0;
                  end
                  5'b10001: begin
                    legal = op.vstart == '0;
                    first = 1'b1;
                    vd_written = 1'b0;
                  end
                  default: legal = 1'b0;
                endcase
              end else begin
                legal = vm & (rs2_field == 5'd0);
                mv_s_x = 1'b1;
                vs2_used = 1'b0;
              end
            end
            default: legal = 1'b0;
          endcase
        end

        OPFVV, OPFVF: begin
          vv = funct3 == OPFVV;
          vx = funct3 == OPFVF;
          vs1_vector = vv;
          case (funct6)
            6'b000000, 6'b000010, 6'b100100, 6'b000100, 6'b000110,
            6'b001000, 6'b001001, 6'b001010: legal = 1'b1;
            6'b100111: legal = vx;
            6'b011000, 6'b011001, 6'b011011, 6'b011100: begin
              legal = 1'b1;
              mask_dest = 1'b1;
            end
            6'b011101, 6'b011111: begin
              legal = vx;
              mask_dest = 1'b1;
            end
            6'b010111: begin
              legal = vx & (vm ? (rs2_field == 5'd0) : 1'b1);
              vs2_used = ~vm;
              merge = ~vm;
            end
            6'b101000, 6'b101001, 6'b101010, 6'b101011,
            6'b101100, 6'b101101, 6'b101110, 6'b101111: begin
              legal = 1'b1;
              vd_read = 1'b1;
            end
            6'b010010: begin
              vs1_vector = 1'b0;
              case (rs1_field)
                5'b00000, 5'b00001, 5'b00010, 5'b00011, 5'b00110, 5'b00111: legal = vv;
                5'b01101: begin
                  legal = vv;
                  bf16 = 1'b1;
                  widen = 1'b1;
                end
                5'b11101: begin
                  legal = vv;
                  bf16 = 1'b1;
                  narrow = 1'b1;
                end
                default: legal = 1'b0;
              endcase
            end
            6'b111011: begin
              legal = 1'b1;
              bf16 = 1'b1;
              widen = 1'b1;
              vd_read = 1'b1;
            end
            6'b010000: begin
              if (vv) begin
                vs1_vector = 1'b0;
                legal = vm & (rs1_field == 5'd0);
                mv_x_s = 1'b1;
                scalar_fp = 1'b1;
                vd_written = 1'b0;
              end else begin
                legal = vm & (rs2_field == 5'd0);
                mv_s_x = 1'b1;
                vs2_used = 1'b0;
              end
            end
            default: legal = 1'b0;
          endcase
          if (bf16) begin
            legal = legal & (sew == 2'd1);
          end else begin
            legal = legal & (sew == 2'd2);
          end
        end

        default: legal = 1'b0;
      endcase

      // widening destinations and narrowing sources may not pass 8 registers
      if ((widen | narrow) & ~lmul_frac & (vtype[1:0] == 2'd3)) begin
        legal = 1'b0;
      end
    end

    // loads and stores
    if ((opcode == OPCODE_LOAD) | (opcode == OPCODE_STORE)) begin
      is_load = opcode == OPCODE_LOAD;
      is_store = opcode == OPCODE_STORE;
      vd_written = is_load;
      vs2_used = is_store;
      case (width)
        3'b000: mem_eew = 2'd0;
        3'b101: mem_eew = 2'd1;
        3'b110: mem_eew = 2'd2;
        default: mem_eew = 2'd3;
      endcase
      legal = (mem_eew != 2'd3) & ~mew;
      case (mop)
        2'b00: begin
          case (rs2_field)
            5'b00000: legal = legal & (nf == 3'd0);
            5'b01000: begin
              whole = 1'b1;
              needs_vtype = 1'b0;
              legal = legal & vm & ((nf == 3'd0) | (nf == 3'd1) | (nf == 3'd3) | (nf == 3'd7))
                    & (is_load | (width == 3'b000));
            end
            5'b01011: begin
              mask_mem = 1'b1;
              legal = legal & vm & (nf == 3'd0) & (width == 3'b000);
            end
            default: legal = 1'b0;
          endcase
        end
        2'b10: begin
          strided = 1'b1;
          legal = legal & (nf == 3'd0);
        end
        default: legal = 1'b0;
      endcase
    end
  end

  // operand shapes
  logic [1:0] wide_count;
  logic signed [3:0] mem_emul;
  logic [1:0] mem_count;
  logic       shape_bad;
  logic       masked_op;
  logic       keep_all;
  logic       empty;
  logic [3:0] whole_evl_log2;
  logic [1:0] vd_eew;

  always_comb begin
    dec = '0;
    shape_bad = 1'b0;
    wide_count = lmul_frac ? 2'd0 : 2'(vtype[1:0] + 2'd1);
    mem_emul = 4'(signed'({2'b00, mem_eew})) - 4'(signed'({2'b00, sew})) + 4'(lmul_log2);
    mem_count = mem_emul[3] ? 2'd0 : mem_emul[1:0];
    masked_op = ~vm & ~merge;
    vd_eew = 2'd0;

    dec.funct6 = funct6;
    dec.funct3 = funct3;
    dec.vs1_field = rs1_field;
    dec.masked = ~vm;
    dec.use_v0 = ~vm;
    dec.sew = sew;
    dec.vstart = op.vstart;
    dec.frm = op.frm;
    dec.scalar = vi ? {{27{rs1_field[4]}}, rs1_field} : op.rs1[31:0];
    dec.vl = vl;
    dec.fractional = lmul_frac;
    dec.widen = widen;
    dec.vd_read = vd_read;
    dec.whole = whole;
    dec.mem_addr = op.rs1[ADDR_BITS-1:0];
    dec.mem_stride = op.rs2[ADDR_BITS-1:0];

    // register operands
    dec.vd.base = rd_field;
    dec.vs1.base = rs1_field;
    dec.vs2.base = rs2_field;
    dec.vd.used = vd_written;
    dec.vs1.used = vs1_vector;
    dec.vs2.used = vs2_used;
    dec.vd.count_log2 = lmul_count;
    dec.vs1.count_log2 = lmul_count;
    dec.vs2.count_log2 = lmul_count;
    dec.vd.eew = sew;
    dec.vs1.eew = sew;
    dec.vs2.eew = sew;

    if (widen) begin
      dec.vd.eew = 2'(sew + 2'd1);
      dec.vd.count_log2 = wide_count;
      if (wide_vs2) begin
        dec.vs2.eew = 2'(sew + 2'd1);
        dec.vs2.count_log2 = wide_count;
      end
    end
    if (narrow) begin
      dec.vs2.eew = 2'(sew + 2'd1);
      dec.vs2.count_log2 = wide_count;
    end
    if (mask_dest) begin
      dec.vd.eew = EEW_MASK;
      dec.vd.count_log2 = 2'd0;
    end
    if (mask_logic) begin
      dec.vd.eew = EEW_MASK;
      dec.vs1.eew = EEW_MASK;
      dec.vs2.eew = EEW_MASK;
      dec.vd.count_log2 = 2'd0;
      dec.vs1.count_log2 = 2'd0;
      dec.vs2.count_log2 = 2'd0;
    end
    if (cpop | first) begin
      dec.vs2.eew = EEW_MASK;
      dec.vs2.count_log2 = 2'd0;
    end
    if (mv_x_s | mv_s_x) begin
      dec.vd.count_log2 = 2'd0;
      dec.vs2.count_log2 = 2'd0;
    end
    if (is_load | is_store) begin
      dec.vd.eew = mask_mem ? EEW_MASK : mem_eew;
      dec.vs2.eew = mask_mem ? EEW_MASK : mem_eew;
      dec.vd.count_log2 = mem_count;
      dec.vs2.count_log2 = mem_count;
      dec.vs2.base = rd_field;
      if (whole) begin
        dec.vd.count_log2 = whole_log2;
        dec.vs2.count_log2 = whole_log2;
      end
      if (mask_mem) begin
        dec.vd.count_log2 = 2'd0;
        dec.vs2.count_log2 = 2'd0;
        dec.vl = vl_bytes_bits;
      end
      if (~whole & ~mask_mem & ((mem_emul > 4'sd3) | (mem_emul < -4'sd3))) begin
        shape_bad = 1'b1;
      end
    end
    vd_eew = dec.vd.eew;

    // aligned groups, and a masked destination never on v0
    if (dec.vd.used & ((dec.vd.base & ((5'd1 << dec.vd.count_log2) - 5'd1)) != 5'd0)) begin
      shape_bad = 1'b1;
    end
    if (dec.vs1.used & ((dec.vs1.base & ((5'd1 << dec.vs1.count_log2) - 5'd1)) != 5'd0)) begin
      shape_bad = 1'b1;
    end
    if (dec.vs2.used & ((dec.vs2.base & ((5'd1 << dec.vs2.count_log2) - 5'd1)) != 5'd0)) begin
      shape_bad = 1'b1;
    end
    if (~vm & dec.vd.used & (vd_eew != EEW_MASK) & (rd_field == 5'd0)) begin
      shape_bad = 1'b1;
    end

    dec.illegal = ~is_vset & (~legal | shape_bad | (needs_vtype & vill));
    if (is_vset) begin
      dec.illegal = op.instr[31] & ~op.instr[30] & (op.instr[29:25] != 5'd0);
    end
    vset = is_vset & ~dec.illegal;

    // active registers
    dec.vd.active = capped(below[dec.vd.eew], dec.vd.count_log2);
    dec.vs1.active = capped(below[dec.vs1.eew], dec.vs1.count_log2);
    dec.vs2.active = capped(below[dec.vs2.eew], dec.vs2.count_log2);
    if (mv_x_s | mv_s_x) begin
      dec.vd.active = 4'd1;
      dec.vs2.active = 4'd1;
    end
    if (whole) begin
      dec.vd.active = 4'd1 << dec.vd.count_log2;
      dec.vs2.active = 4'd1 << dec.vs2.count_log2;
    end
    keep_all = masked_op | (op.vstart != '0) | mv_s_x | mask_dest;
    dec.full_vd = keep_all ? 4'd0 : capped(full[dec.vd.eew], dec.vd.count_log2);
    if (whole) begin
      dec.full_vd = (op.vstart != '0) ? 4'd0 : dec.vd.active;
    end

    // Nothing below vl, or nothing at or above vstart, leaves every register as it is.
    // A mask access counts vstart in bytes of ceil(vl / 8), and a whole-register access
    // in elements of its encoded width, up to NFIELDS * VLEN / EEW, a power of two.
    whole_evl_log2 = log2_elems(mem_eew) + {2'b00, whole_log2};
    empty = (vl == '0) | (op.vstart >= vl);
    if (mv_s_x) begin
      empty = (vl == '0) | (op.vstart != '0);
    end
    if (mask_mem) begin
      empty = op.vstart >= VL_BITS'(vl_bytes);
    end
    if (whole) begin
      empty = (op.vstart >> whole_evl_log2) != '0;
    end
    if (mv_x_s) begin
      empty = 1'b0;
    end

    // class and micro-operation kind
    dec.op_class = CLS_ARITH;
    dec.uop_kind = UOP_ARITH;
    if (mask_logic) begin
      dec.op_class = CLS_MASK;
      dec.uop_kind = UOP_MASK;
    end
    if (mv_x_s | mv_s_x | cpop | first) begin
      dec.op_class = CLS_SCALAR;
      dec.uop_kind = UOP_SCALAR;
    end
    if (is_load) begin
      dec.op_class = CLS_LOAD;
      dec.uop_kind = UOP_IMPORT;
    end
    if (is_store) begin
      dec.op_class = CLS_STORE;
      dec.uop_kind = UOP_EXPORT;
    end
    if (is_vset | dec.illegal) begin
      dec.op_class = CLS_NONE;
    end
    dec.issue = (dec.op_class != CLS_NONE) & ~empty;

    // result requests
    dec.rq_need = dec.illegal | is_vset | mv_x_s | cpop | first;
    dec.rq_kind = 2'd0;
    dec.rq_fp = scalar_fp;
    dec.rq_data = '0;
    if (is_vset) begin
      dec.rq_data = {50'd0, new_vl};
    end
    if (mv_x_s) begin
      dec.rq_kind = 2'd1;
      dec.rq_data = {62'd0, sew};
    end
    if (cpop & ~empty) begin
      dec.rq_kind = 2'd2;
    end
    if (first) begin
      dec.rq_kind = empty ? 2'd0 : 2'd3;
      dec.rq_data = empty ? '1 : '0;
    end
    if (dec.illegal) begin
      dec.rq_kind = 2'd0;
      dec.rq_data = '0;
    end

    // Cutting into micro-operations: step s covers destination register s, except
    // narrowing (a step for each wide source register, two per destination register)
    // and mask destinations (a step for each source register). elem_base is the first
    // element a step covers.
    dec.steps = dec.vd.active;
    dec.vd_shift = 2'd0;
    dec.vs1_shift = 1'b0;
    dec.vs2_shift = 1'b0;
    dec.vd_half_en = 1'b0;
    dec.vs1_half_en = 1'b0;
    dec.vs2_half_en = 1'b0;
    dec.base_log2 = log2_elems(dec.vd.eew);
    if (widen) begin
      dec.vs1_shift = 1'b1;
      dec.vs1_half_en = 1'b1;
      dec.vs2_shift = ~wide_vs2;
      dec.vs2_half_en = ~wide_vs2;
    end
    if (narrow) begin
      dec.steps = dec.vs2.active;
      dec.vd_shift = 2'd1;
      dec.vd_half_en = 1'b1;
      dec.base_log2 = log2_elems(dec.vs2.eew);
    end
    if (mask_dest) begin
      dec.steps = dec.vs2.active;
      dec.vd_shift = 2'd2;
      dec.base_log2 = log2_elems(sew);
    end
    if (is_store) begin
      dec.steps = dec.vs2.active;
      dec.base_log2 = log2_elems(dec.vs2.eew);
    end
    if (mask_logic | mv_x_s | mv_s_x | cpop | first) begin
      dec.steps = 4'd1;
    end
    // The lanes see vstart of a mask access in bits. A whole-register load gives each
    // register its own first element, so the lanes find the elements below vstart; a
    // whole-register store exports every register whole in the layout it is held in, and
    // the load/store unit drops the bytes below mem_start.
    if (mask_mem) begin
      dec.vstart = {op.vstart[VL_BITS-4:0], 3'b000};
    end
    if (whole) begin
      dec.vl = VL_BITS'(VLEN);
      if (is_store) begin
        dec.base_log2 = 4'd0;
        dec.vstart = '0;
      end
    end
    dec.mem_start = (is_store & (whole | mask_mem)) ? op.vstart : '0;

    // memory descriptors
    dec.mem_eew = dec.vd.eew;
    dec.mem_kind = {1'b0, strided, is_store};
    case (dec.vd.eew)
      2'd0: dec.mem_step = strided ? (op.rs2[ADDR_BITS-1:0] << 10) : ADDR_BITS'(1024);
      2'd1: dec.mem_step = strided ? (op.rs2[ADDR_BITS-1:0] << 9) : ADDR_BITS'(1024);
      default: dec.mem_step = strided ? (op.rs2[ADDR_BITS-1:0] << 8) : ADDR_BITS'(1024);
    endcase
  end

endmodule
