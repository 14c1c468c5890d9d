// Kilim-VPU shared sizes, micro-operation format and lane interface types
package vpu_pkg;

  // sizes
  localparam int SLICES = 2;
  localparam int LANES = 4;
  localparam int VLEN = 8192;
  localparam int WORD_BITS = 64;
  localparam int REG_WORDS = 32;
  localparam int BANKS = 8;
  localparam int BANK_DEPTH = 128;
  localparam int GROUPS = 8;
  localparam int BEAT_BITS = 256;
  localparam int ADDR_BITS = 40;
  localparam int VL_BITS = 14;
  localparam int LANE_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = 40;
  localparam int MACROS = 36;
  localparam int SLICE_LATENCY = 6;

  // register tags: element width of the layout a register is held in
  typedef enum logic [1:0] {
    EEW_8 = 2'd0,
    EEW_16 = 2'd1,
    EEW_32 = 2'd2,
    EEW_MASK = 2'd3
  } eew_e;

  // micro-operation kinds
  typedef enum logic [2:0] {
    UOP_ARITH = 3'd0,
    UOP_IMPORT = 3'd1,
    UOP_EXPORT = 3'd2,
    UOP_RESHUFFLE = 3'd3,
    UOP_MASK = 3'd4,
    UOP_SCALAR = 3'd5,
    UOP_MERGE_OUT = 3'd6,
    UOP_MERGE_IN = 3'd7
  } uop_kind_e;

  // RVV major opcode forms (funct3 of OP-V)
  localparam logic [2:0] OPIVV = 3'b000;
  localparam logic [2:0] OPFVV = 3'b001;
  localparam logic [2:0] OPMVV = 3'b010;
  localparam logic [2:0] OPIVI = 3'b011;
  localparam logic [2:0] OPIVX = 3'b100;
  localparam logic [2:0] OPFVF = 3'b101;
  localparam logic [2:0] OPMVX = 3'b110;

  // One micro-operation, broadcast to the four lanes in lockstep. It covers exactly
  // one destination register (or one destination half register for narrowing forms).
  typedef struct packed {
    uop_kind_e kind;
    logic [5:0] funct6;
    logic [2:0] funct3;
    logic [4:0] vs1_field;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic vs1_half;
    logic vs2_half;
    logic vd_half;
    logic [1:0] sew;
    logic [1:0] vd_eew;
    logic [1:0] src_eew;
    logic masked;
    logic [VL_BITS-1:0] vl;
    logic [VL_BITS-1:0] vstart;
    logic [VL_BITS-1:0] elem_base;
    logic [31:0] scalar;
    logic [2:0] frm;
    logic last;
  } uop_t;

  localparam int UOP_BITS = $bits(uop_t);

  // bank placement of word w of register r in every lane
  function automatic logic [2:0] bank_of(input logic [4:0] r, input logic [4:0] w);
    logic [5:0] sum;
    sum = {1'b0, w} + {r, 1'b0} + {3'b000, r[4:2]};
    return sum[2:0];
  endfunction

  function automatic logic [6:0] bank_addr_of(input logic [4:0] r, input logic [4:0] w);
    return {r, w[4:3]};
  endfunction

endpackage
