// Sequencer-internal types: the decoded operation and its micro-operation plan
package vpu_seq_pkg;

  import vpu_pkg::*;

  // operation classes
  typedef enum logic [2:0] {
    CLS_NONE = 3'd0,
    CLS_ARITH = 3'd1,
    CLS_MASK = 3'd2,
    CLS_SCALAR = 3'd3,
    CLS_LOAD = 3'd4,
    CLS_STORE = 3'd5
  } op_class_e;

  // one assembled operation from the operation channel
  typedef struct packed {
    logic [31:0] instr;
    logic [63:0] rs1;
    logic [63:0] rs2;
    logic [2:0] frm;
    logic [VL_BITS-1:0] vstart;
  } op_beat_t;

  // A register operand of an operation. base is the first register, count_log2 the
  // group size, active the number of registers that hold an element below vl.
  typedef struct packed {
    logic used;
    logic [4:0] base;
    logic [1:0] count_log2;
    logic [3:0] active;
    logic [1:0] eew;
  } operand_t;

  // Decoded operation, from the field decode to the register checks
  typedef struct packed {
    op_class_e op_class;
    logic illegal;
    logic issue;
    logic rq_need;
    logic [1:0] rq_kind;
    logic rq_fp;
    logic [63:0] rq_data;
    uop_kind_e uop_kind;
    logic [5:0] funct6;
    logic [2:0] funct3;
    logic [4:0] vs1_field;
    logic masked;
    logic use_v0;
    logic [1:0] sew;
    operand_t vd;
    logic vd_read;
    operand_t vs1;
    operand_t vs2;
    logic [3:0] full_vd;
    logic widen;
    logic fractional;
    logic whole;
    logic [3:0] steps;
    logic [1:0] vd_shift;
    logic vs1_shift;
    logic vs2_shift;
    logic vd_half_en;
    logic vs1_half_en;
    logic vs2_half_en;
    logic [3:0] base_log2;
    logic [VL_BITS-1:0] vl;
    logic [VL_BITS-1:0] vstart;
    logic [31:0] scalar;
    logic [2:0] frm;
    logic [2:0] mem_kind;
    logic [1:0] mem_eew;
    logic [ADDR_BITS-1:0] mem_addr;
    logic [ADDR_BITS-1:0] mem_step;
    logic [ADDR_BITS-1:0] mem_stride;
    logic [VL_BITS-1:0] mem_start;
  } dec_t;

  // Operation handed to the issue stage: how to cut it, its reshuffle list, and the
  // registers that it shares between a source and the destination
  typedef struct packed {
    logic mem_op;
    logic whole_store;
    uop_kind_e uop_kind;
    logic [5:0] funct6;
    logic [2:0] funct3;
    logic [4:0] vs1_field;
    logic masked;
    logic use_v0;
    logic [1:0] sew;
    logic vd_used;
    logic vd_read;
    logic vs1_used;
    logic vs2_used;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic [1:0] vd_eew;
    logic [1:0] vs2_eew;
    logic [3:0] steps;
    logic [1:0] vd_shift;
    logic vs1_shift;
    logic vs2_shift;
    logic vd_half_en;
    logic vs1_half_en;
    logic vs2_half_en;
    logic base_zero;
    logic [3:0] base_log2;
    logic [VL_BITS-1:0] vl;
    logic [VL_BITS-1:0] vstart;
    logic [31:0] scalar;
    logic [2:0] frm;
    logic [2:0] mem_kind;
    logic [1:0] mem_eew;
    logic [ADDR_BITS-1:0] mem_addr;
    logic [ADDR_BITS-1:0] mem_step;
    logic [ADDR_BITS-1:0] mem_stride;
    logic [VL_BITS-1:0] mem_start;
    logic [31:0] reshuffle;
    logic [63:0] tags_before;
    logic [63:0] tags_after;
    logic [31:0] late;
    logic merge;
    logic [4:0] merge_reg;
    logic [1:0] shared_eew;
    logic [GROUPS-1:0] groups;
  } plan_t;

  // in-flight micro-operation as seen by the scoreboard
  typedef struct packed {
    logic ordered;
    logic write_en;
    logic [4:0] write_reg;
    logic [3:0] read_en;
    logic [19:0] read_reg;
  } track_t;

endpackage
