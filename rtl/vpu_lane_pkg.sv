// Lane-internal sizes and the descriptors passed between the lane's control and its engines
package vpu_lane_pkg;

  localparam int STREAMS = vpu_pkg::SLICES / 2;
  localparam int TAG_BITS = 4;
  localparam int SLOTS = 8;
  localparam int STEP_BITS = 6;
  localparam int ELEM_BITS = 12;
  localparam int QUEUE_DEPTH = 8;
  localparam int JOB_DEPTH = 4;

  // destination forms of an arithmetic micro-operation
  typedef enum logic [1:0] {
    DEST_NONE = 2'd0,
    DEST_WIDE = 2'd1,
    DEST_NARROW = 2'd2,
    DEST_MASK = 2'd3
  } dest_e;

  // micro-operations done inside the lane, beside the slices
  typedef enum logic [2:0] {
    LOCAL_SLICE = 3'd0,
    LOCAL_LOGIC = 3'd1,
    LOCAL_MOVE_OUT = 3'd2,
    LOCAL_MOVE_IN = 3'd3,
    LOCAL_POPCOUNT = 3'd4,
    LOCAL_FIRST = 3'd5,
    LOCAL_EMPTY = 3'd6
  } local_e;

  // word reads of one source register
  typedef struct packed {
    logic [4:0] vreg;
    logic [4:0] first;
    logic [5:0] words;
    logic chained;
    logic [TAG_BITS-1:0] producer;
  } read_job_t;

  // an arithmetic micro-operation at the issue stage
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    local_e local_kind;
    logic [STEP_BITS-1:0] steps;
    logic use_vs1;
    logic use_vs2;
    logic use_vd;
    logic vs1_narrow;
    logic vs2_narrow;
    logic scalar_operand;
    dest_e dest;
    logic [4:0] dest_first;
    logic [4:0] mask_word;
    logic [4:0] vd;
    logic [5:0] funct6;
    logic [2:0] funct3;
    logic [4:0] vs1_field;
    logic [1:0] sew;
    logic [1:0] wide_eew;
    logic [2:0] frm;
    logic mask_active;
    logic use_mask;
    logic fma;
    logic after_export;
    logic [ELEM_BITS-1:0] low;
    logic [ELEM_BITS-1:0] high;
    logic [31:0] scalar;
  } issue_t;

  // an in-order import or export of one register
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [4:0] vreg;
    logic [1:0] eew;
    logic reshuffle;
    logic merge;
    logic mask_active;
    logic chained;
    logic [TAG_BITS-1:0] producer;
    logic [ELEM_BITS-1:0] low;
    logic [ELEM_BITS-1:0] high;
  } transfer_t;

  // v0 words for one micro-operation
  typedef struct packed {
    logic [4:0] first;
    logic [5:0] words;
    logic chained;
    logic [TAG_BITS-1:0] producer;
  } mask_job_t;

  // one issued step of slice work, as it travels beside the slices
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic last;
    dest_e dest;
    logic [4:0] vd;
    logic [4:0] word;
    logic part;
    logic flush;
    logic [1:0] wide_eew;
    logic [5:0] mask_offset;
    logic [4:0] mask_word;
    logic [vpu_pkg::SLICES*4-1:0] active;
  } step_t;

  // one issued step of work done inside the lane
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    local_e kind;
    logic last;
    logic [4:0] vd;
    logic [4:0] word;
    logic [STEP_BITS-1:0] step;
    logic [5:0] funct6;
    logic [1:0] sew;
    logic mask_active;
    logic [7:0] high;
    logic [7:0] low;
    logic [31:0] scalar;
  } local_t;

endpackage
