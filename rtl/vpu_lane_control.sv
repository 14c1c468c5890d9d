// Lane control: micro-operation queue, dispatch to the three engines, in-order retire and chaining.
// Every dispatched micro-operation takes a retire slot, whose tag names it until it retires. A slot
// that writes a register counts the words that its producer has passed; a reader keeps the tag of
// the last older writer of each source and reads word w once that count exceeds w or the writer
// has retired. Engines run concurrently, so a write that could overtake an older access of the same
// register in another engine is held at dispatch. A merge is the exception: the arithmetic step
// after a merge-out and the merge-in after that step go ahead, ordered word by word instead (the
// step waits for the merge-out's count of exported words, the merge-in for the step's count or
// its last write).
module vpu_lane_control
  import vpu_pkg::*;
  import vpu_lane_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 lane_id,

  input  logic                       uop_valid,
  input  uop_t                       uop,
  output logic                       uop_ready,
  output logic                       uop_retire,
  output logic                       busy,

  // engine queues
  input  logic                       arith_ready,
  output logic                       arith_push,
  output issue_t                     arith_issue,
  output read_job_t                  vs1_job,
  output logic                       vs1_push,
  output read_job_t                  vs2_job,
  output logic                       vs2_push,
  output read_job_t                  vd_job,
  output logic                       vd_push,
  output mask_job_t                  arith_mask_job,
  output logic                       arith_mask_push,
  input  logic                       import_ready,
  output logic                       import_push,
  output transfer_t                  import_job,
  output mask_job_t                  import_mask_job,
  input  logic                       export_ready,
  output logic                       export_push,
  output transfer_t                  export_job,
  output mask_job_t                  export_mask_job,

  // progress from the engines
  input  logic                       arith_count_valid,
  input  logic [TAG_BITS-1:0]        arith_count_tag,
  input  logic [5:0]                 arith_count,
  input  logic                       arith_done,
  input  logic [TAG_BITS-1:0]        arith_done_tag,
  input  logic                       import_count_valid,
  input  logic [TAG_BITS-1:0]        import_count_tag,
  input  logic [5:0]                 import_count,
  input  logic                       import_done,
  input  logic [TAG_BITS-1:0]        import_done_tag,
  input  logic                       export_done,
  input  logic [TAG_BITS-1:0]        export_done_tag,
  input  logic                       export_count_valid,
  input  logic [TAG_BITS-1:0]        export_count_tag,
  input  logic [5:0]                 export_count,

  // chaining state for the readers
  output logic [SLOTS-1:0][5:0]      counts,
  output logic [TAG_BITS-1:0]        head,
  output logic [TAG_BITS-1:0]        occupancy,
  output logic [SLOTS-1:0]           exported,
  output logic [SLOTS-1:0]           finished
);

  localparam int UOP_DEPTH = 5;

  // The lane index is tied at the top; a register keeps that port out of the decode timing.
  logic [1:0] lane_index;

  always_ff @(posedge clk) begin
    lane_index <= lane_id;
  end

  // input register, which takes every micro-operation offered
  logic in_valid;
  uop_t in_uop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= uop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (uop_valid) begin
      in_uop <= uop;
    end
  end

  // micro-operation queue
  uop_t queue [UOP_DEPTH];
  logic signed [15:0] queue_vl_offset [UOP_DEPTH];
  logic signed [15:0] queue_lane_high [UOP_DEPTH];
  logic signed [15:0] queue_lane_low [UOP_DEPTH];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [2:0] queue_level;
  logic queue_pop;
  logic [2:0] queue_level_next;
  logic [3:0] queue_held;

  assign queue_level_next = queue_level + {2'b00, in_valid} - {2'b00, queue_pop};
  assign queue_held = {1'b0, queue_level_next} + {3'b000, uop_valid};

  // The top offers a micro-operation on a registered AND of the four lanes' ready, so two
  // more may arrive after ready falls. Ready therefore asks for two free entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_level <= '0;
      uop_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        queue_write <= (queue_write == 3'(UOP_DEPTH - 1)) ? '0 : queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 3'(UOP_DEPTH - 1)) ? '0 : queue_read + 3'd1;
      end
      queue_level <= queue_level_next;
      uop_ready <= queue_held <= 4'(UOP_DEPTH - 2);
    end
  end

  // queue head; the compare loop keeps the read within the five entries
  uop_t head_uop;
  logic signed [15:0] head_vl_offset;
  logic signed [15:0] head_lane_high;
  logic signed [15:0] head_lane_low;

  always_comb begin
    head_uop = queue[0];
    head_vl_offset = queue_vl_offset[0];
    head_lane_high = queue_lane_high[0];
    head_lane_low = queue_lane_low[0];
    for (int i = 1; i < UOP_DEPTH; i++) begin
      if (queue_read == 3'(i)) begin
        head_uop = queue[i];
        head_vl_offset = queue_vl_offset[i];
        head_lane_high = queue_lane_high[i];
        head_lane_low = queue_lane_low[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue[queue_write] <= in_uop;
      queue_vl_offset[queue_write] <= $signed({2'b00, in_uop.vl}) - $signed({2'b00, in_uop.elem_base});
      queue_lane_high[queue_write] <= $signed({2'b00, in_uop.vl}) - $signed({2'b00, in_uop.elem_base}) - $signed({14'd0, lane_index}) + 16'sd3;
      queue_lane_low[queue_write] <= $signed({2'b00, in_uop.vstart}) - $signed({2'b00, in_uop.elem_base}) - $signed({14'd0, lane_index}) + 16'sd3;
    end
  end

  // decode stage
  logic decode_valid;
  uop_t decode_uop;
  logic decode_arith;
  logic decode_import;
  logic decode_export;
  logic decode_writes;
  logic [4:0] decode_write_register;
  local_e decode_local;
  logic decode_use_vs1;
  logic decode_use_vs2;
  logic decode_use_vd;
  logic [4:0] decode_vs1_register;
  logic decode_vs1_narrow;
  logic decode_vs2_narrow;
  logic decode_scalar_operand;
  dest_e decode_dest;
  logic [4:0] decode_dest_first;
  logic [1:0] decode_wide_eew;
  logic decode_mask_active;
  logic decode_use_mask;
  logic decode_fma;
  logic [ELEM_BITS-1:0] decode_low;
  logic [ELEM_BITS-1:0] decode_high;
  logic [ELEM_BITS-1:0] decode_elements;
  logic [3:0] decode_shift;

  logic next_arith;
  logic next_import;
  logic next_export;
  logic next_writes;
  logic [4:0] next_write_register;
  local_e next_local;
  logic next_use_vs1;
  logic next_use_vs2;
  logic next_use_vd;
  logic [4:0] next_vs1_register;
  logic next_vs1_narrow;
  logic next_vs2_narrow;
  logic next_scalar_operand;
  dest_e next_dest;
  logic [4:0] next_dest_first;
  logic [1:0] next_wide_eew;
  logic next_mask_active;
  logic next_use_mask;
  logic next_fma;
  logic [ELEM_BITS-1:0] next_low;
  logic [ELEM_BITS-1:0] next_high;
  logic [ELEM_BITS-1:0] next_elements;
  logic [3:0] next_shift;

  vpu_lane_decode u_decode (
    .uop            (head_uop),
    .lane_id        (lane_index),
    .vl_offset      (head_vl_offset),
    .lane_high      (head_lane_high),
    .lane_low       (head_lane_low),
    .engine_arith   (next_arith),
    .engine_import  (next_import),
    .engine_export  (next_export),
    .writes_vd      (next_writes),
    .write_register (next_write_register),
    .local_kind     (next_local),
    .use_vs1        (next_use_vs1),
    .use_vs2        (next_use_vs2),
    .use_vd         (next_use_vd),
    .vs1_register   (next_vs1_register),
    .vs1_narrow     (next_vs1_narrow),
    .vs2_narrow     (next_vs2_narrow),
    .scalar_operand (next_scalar_operand),
    .dest           (next_dest),
    .dest_first     (next_dest_first),
    .wide_eew       (next_wide_eew),
    .mask_active    (next_mask_active),
    .use_mask       (next_use_mask),
    .fma            (next_fma),
    .low            (next_low),
    .high           (next_high),
    .lane0_elements (next_elements),
    .step_shift     (next_shift)
  );

  logic dispatch;
  logic decode_load;
  logic plan_load;

  assign decode_load = (queue_level != '0) && (!decode_valid || plan_load);
  assign queue_pop = decode_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= 1'b1;
    end else if (plan_load) begin
      decode_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_load) begin
      decode_uop <= head_uop;
      decode_arith <= next_arith;
      decode_import <= next_import;
      decode_export <= next_export;
      decode_writes <= next_writes;
      decode_write_register <= next_write_register;
      decode_local <= next_local;
      decode_use_vs1 <= next_use_vs1;
      decode_use_vs2 <= next_use_vs2;
      decode_use_vd <= next_use_vd;
      decode_vs1_register <= next_vs1_register;
      decode_vs1_narrow <= next_vs1_narrow;
      decode_vs2_narrow <= next_vs2_narrow;
      decode_scalar_operand <= next_scalar_operand;
      decode_dest <= next_dest;
      decode_dest_first <= next_dest_first;
      decode_wide_eew <= next_wide_eew;
      decode_mask_active <= next_mask_active;
      decode_use_mask <= next_use_mask;
      decode_fma <= next_fma;
      decode_low <= next_low;
      decode_high <= next_high;
      decode_elements <= next_elements;
      decode_shift <= next_shift;
    end
  end

  // retire slots
  logic [TAG_BITS-1:0] tail;
  logic [SLOTS-1:0] slot_done_arith;
  logic [SLOTS-1:0] slot_done_import;
  logic [SLOTS-1:0] slot_done_export;
  logic [SLOTS-1:0] slot_arith;
  logic [SLOTS-1:0] slot_import;
  logic [SLOTS-1:0] slot_export;
  logic [SLOTS-1:0] slot_writes;
  logic [SLOTS-1:0] slot_merge_out;
  logic [4:0] slot_write_register [SLOTS];
  logic [SLOTS-1:0] slot_reads_vs1;
  logic [SLOTS-1:0] slot_reads_vs2;
  logic [SLOTS-1:0] slot_reads_vd;
  logic [SLOTS-1:0] slot_reads_v0;
  logic [4:0] slot_vs1 [SLOTS];
  logic [4:0] slot_vs2 [SLOTS];
  logic [4:0] slot_vd [SLOTS];
  logic [SLOTS-1:0][5:0] slot_count;
  logic [SLOTS-1:0] slot_live;
  logic [2:0] tail_slot;

  assign occupancy = tail - head;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [TAG_BITS-1:0] age;
      age = TAG_BITS'(s) - head;
      slot_live[s] = {1'b0, age[TAG_BITS-2:0]} < occupancy;
    end
  end

  // last writer of each register
  logic [31:0] writer_valid;
  logic [TAG_BITS-1:0] writer_tag [32];

  // plan stage: step and word counts, and the producer of every source
  logic plan_valid;
  logic plan_arith;
  logic plan_import;
  logic plan_export;
  logic plan_writes;
  logic [4:0] plan_write_register;
  logic plan_use_vs1;
  logic plan_use_vs2;
  logic plan_use_vd;
  logic plan_use_mask;
  logic plan_merge_out;
  logic [4:0] plan_vs1_register;
  logic [4:0] plan_vs2_register;
  logic [4:0] plan_vd_register;
  logic plan_vs1_push;
  logic plan_vs2_push;
  logic plan_vd_push;
  logic plan_mask_push;
  issue_t plan_issue;
  read_job_t plan_vs1_job;
  read_job_t plan_vs2_job;
  read_job_t plan_vd_job;
  mask_job_t plan_arith_mask;
  mask_job_t plan_import_mask;
  mask_job_t plan_export_mask;
  transfer_t plan_import_job;
  transfer_t plan_export_job;

  assign plan_load = decode_valid && (!plan_valid || dispatch);

  logic [STEP_BITS-1:0] steps;
  logic [15:0] step_round;
  logic [15:0] step_count;
  logic [6:0] wide_words;
  logic [6:0] narrow_words;
  logic [15:0] mask_bits;
  logic [5:0] mask_words;
  logic [4:0] v0_mask_first;

  assign v0_mask_first = decode_uop.elem_base[12:8];

  logic decode_merge_out;
  logic decode_merge_in;
  logic follows_merge;
  logic last_merge_out;

  assign decode_merge_out = decode_uop.kind == UOP_MERGE_OUT;
  assign decode_merge_in = decode_uop.kind == UOP_MERGE_IN;

  // the micro-operation dispatched just before this one is a merge-out
  assign follows_merge = plan_valid ? plan_merge_out : last_merge_out;

  always_comb begin
    step_round = ({4'd0, decode_elements} + (16'd1 << decode_shift) - 16'd1) >> decode_shift;
    // scalar results are returned even when no element is active
    if (decode_local == LOCAL_MOVE_OUT || decode_local == LOCAL_MOVE_IN || step_round == '0 && (decode_local == LOCAL_POPCOUNT || decode_local == LOCAL_FIRST)) begin
      step_count = 16'd1;
    end else if (step_round > 16'(32 / STREAMS)) begin
      step_count = 16'(32 / STREAMS);
    end else begin
      step_count = step_round;
    end
    steps = step_count[STEP_BITS-1:0];
    wide_words = 7'(step_count * STREAMS);
    narrow_words = 7'((step_count * 16'(STREAMS) + 16'd1) >> 1);
    // v0 words of the elements that the steps cover; a step never straddles a v0 word
    mask_bits = {4'd0, decode_elements};
    if (mask_bits > (16'd256 >> decode_wide_eew)) begin
      mask_bits = 16'd256 >> decode_wide_eew;
    end
    mask_words = 6'((mask_bits + 16'd63) >> 6);
  end

  // The micro-operation ahead may dispatch in this cycle and become the last writer.
  function automatic logic lookup_valid(input logic [4:0] register_index);
    if (dispatch && plan_writes && (plan_write_register == register_index)) begin
      return 1'b1;
    end
    return writer_valid[register_index];
  endfunction

  function automatic logic [TAG_BITS-1:0] lookup_tag(input logic [4:0] register_index);
    if (dispatch && plan_writes && (plan_write_register == register_index)) begin
      return tail;
    end
    return writer_tag[register_index];
  endfunction

  function automatic read_job_t make_job(input logic [4:0] vreg, input logic [4:0] first, input logic [5:0] words);
    read_job_t job;
    job.vreg = vreg;
    job.first = first;
    job.words = words;
    job.chained = lookup_valid(vreg);
    job.producer = lookup_tag(vreg);
    return job;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else if (plan_load) begin
      plan_valid <= 1'b1;
    end else if (dispatch) begin
      plan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_arith <= decode_arith;
      plan_import <= decode_import;
      plan_export <= decode_export;
      plan_writes <= decode_writes;
      plan_write_register <= decode_write_register;
      plan_use_vs1 <= decode_use_vs1;
      plan_use_vs2 <= decode_use_vs2;
      plan_use_vd <= decode_use_vd;
      plan_use_mask <= decode_use_mask;
      plan_merge_out <= decode_merge_out;
      plan_vs1_register <= decode_vs1_register;
      plan_vs2_register <= decode_uop.vs2;
      plan_vd_register <= decode_uop.vd;
      // an empty step list still passes the issue stage so that retire stays in order
      plan_vs1_push <= decode_arith && decode_use_vs1 && (step_count != '0);
      plan_vs2_push <= decode_arith && decode_use_vs2 && (step_count != '0);
      plan_vd_push <= decode_arith && decode_use_vd && (step_count != '0);
      plan_mask_push <= decode_arith && decode_use_mask && (step_count != '0);

      plan_vs1_job <= make_job(decode_vs1_register, decode_vs1_narrow ? {decode_uop.vs1_half, 4'b0000} : 5'd0,
        decode_vs1_narrow ? narrow_words[5:0] : wide_words[5:0]);
      plan_vs2_job <= make_job(decode_uop.vs2, decode_vs2_narrow ? {decode_uop.vs2_half, 4'b0000} : 5'd0,
        decode_vs2_narrow ? narrow_words[5:0] : wide_words[5:0]);
      plan_vd_job <= make_job(decode_uop.vd, 5'd0, wide_words[5:0]);

      plan_arith_mask.first <= v0_mask_first;
      plan_arith_mask.words <= mask_words;
      plan_arith_mask.chained <= lookup_valid(5'd0);
      plan_arith_mask.producer <= lookup_tag(5'd0);
      plan_import_mask.first <= v0_mask_first;
      plan_import_mask.words <= (decode_uop.vd_eew == EEW_MASK) ? 6'd32 : (6'd4 >> decode_uop.vd_eew);
      plan_import_mask.chained <= lookup_valid(5'd0);
      plan_import_mask.producer <= lookup_tag(5'd0);
      plan_export_mask.first <= v0_mask_first;
      plan_export_mask.words <= 6'd4 >> decode_uop.src_eew;
      plan_export_mask.chained <= lookup_valid(5'd0);
      plan_export_mask.producer <= lookup_tag(5'd0);

      plan_issue.tag <= '0;
      plan_issue.local_kind <= (step_count == '0) ? LOCAL_EMPTY : decode_local;
      plan_issue.steps <= steps;
      plan_issue.use_vs1 <= decode_use_vs1 && (step_count != '0);
      plan_issue.use_vs2 <= decode_use_vs2 && (step_count != '0);
      plan_issue.use_vd <= decode_use_vd && (step_count != '0);
      plan_issue.vs1_narrow <= decode_vs1_narrow;
      plan_issue.vs2_narrow <= decode_vs2_narrow;
      plan_issue.scalar_operand <= decode_scalar_operand;
      plan_issue.dest <= decode_dest;
      plan_issue.dest_first <= decode_dest_first;
      plan_issue.mask_word <= v0_mask_first;
      plan_issue.vd <= decode_uop.vd;
      plan_issue.funct6 <= decode_uop.funct6;
      plan_issue.funct3 <= decode_uop.funct3;
      plan_issue.vs1_field <= decode_uop.vs1_field;
      plan_issue.sew <= decode_uop.sew;
      plan_issue.wide_eew <= decode_wide_eew;
      plan_issue.frm <= decode_uop.frm;
      plan_issue.mask_active <= decode_mask_active;
      plan_issue.use_mask <= decode_use_mask && (step_count != '0);
      plan_issue.fma <= decode_fma;
      plan_issue.after_export <= decode_arith && follows_merge;
      plan_issue.low <= decode_low;
      plan_issue.high <= decode_high;
      plan_issue.scalar <= decode_uop.scalar;

      plan_import_job.tag <= '0;
      plan_import_job.vreg <= decode_write_register;
      plan_import_job.eew <= decode_uop.vd_eew;
      plan_import_job.reshuffle <= decode_export;
      plan_import_job.merge <= decode_merge_in;
      plan_import_job.mask_active <= decode_mask_active;
      plan_import_job.chained <= decode_merge_in && lookup_valid(decode_write_register);
      plan_import_job.producer <= lookup_tag(decode_write_register);
      plan_import_job.low <= decode_low;
      plan_import_job.high <= decode_high;

      plan_export_job.tag <= '0;
      plan_export_job.vreg <= decode_uop.vs2;
      plan_export_job.eew <= decode_uop.src_eew;
      plan_export_job.reshuffle <= decode_import || decode_merge_out;
      plan_export_job.merge <= decode_merge_out;
      plan_export_job.mask_active <= decode_mask_active;
      plan_export_job.chained <= lookup_valid(decode_uop.vs2);
      plan_export_job.producer <= lookup_tag(decode_uop.vs2);
      plan_export_job.low <= decode_low;
      plan_export_job.high <= decode_high;
    end
  end

  // Hazards against older slots in other engines are found when the plan stage loads: against
  // the live slots, and against the micro-operation that dispatches in that cycle. Only slots
  // that are still live count at dispatch.
  logic [SLOTS-1:0] plan_conflict;
  logic [SLOTS-1:0] conflict_next;
  logic hazard;

  function automatic logic ordered_pair(input logic younger_arith, input logic younger_import,
    input logic younger_export, input logic older_arith, input logic older_import);
    if (younger_arith) begin
      return older_arith;
    end else if (younger_export) begin
      return !older_arith;
    end
    return older_import && younger_import;
  endfunction

  logic plan_touches;
  logic plan_exempt;
  logic plan_clash;
  logic merged_valid;
  logic [2:0] merged_slot;

  // A merge-out lets the step after it through, and a merge-in the step before it, the
  // last writer of its register.
  always_comb begin
    merged_valid = writer_valid[decode_write_register];
    merged_slot = writer_tag[decode_write_register][2:0];
    if (dispatch && plan_writes && (plan_write_register == decode_write_register)) begin
      merged_valid = 1'b1;
      merged_slot = tail_slot;
    end
  end

  assign plan_touches = (plan_writes && (plan_write_register == decode_write_register))
    || (plan_use_vs1 && (plan_vs1_register == decode_write_register))
    || (plan_use_vs2 && (plan_vs2_register == decode_write_register))
    || (plan_use_vd && (plan_vd_register == decode_write_register))
    || (plan_use_mask && (decode_write_register == 5'd0));
  assign plan_exempt = ((decode_arith || decode_merge_in) && plan_merge_out)
    || (decode_merge_in && plan_writes && (plan_write_register == decode_write_register));
  assign plan_clash = decode_writes && plan_touches && !plan_exempt
    && !ordered_pair(decode_arith, decode_import, decode_export, plan_arith, plan_import);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic touches;
      logic exempt;
      logic clash;
      touches = (slot_writes[s] && (slot_write_register[s] == decode_write_register))
        || (slot_reads_vs1[s] && (slot_vs1[s] == decode_write_register))
        || (slot_reads_vs2[s] && (slot_vs2[s] == decode_write_register))
        || (slot_reads_vd[s] && (slot_vd[s] == decode_write_register))
        || (slot_reads_v0[s] && (decode_write_register == 5'd0));
      exempt = ((decode_arith || decode_merge_in) && slot_merge_out[s])
        || (decode_merge_in && merged_valid && (merged_slot == 3'(s)));
      clash = decode_writes && touches && !exempt
        && !ordered_pair(decode_arith, decode_import, decode_export, slot_arith[s], slot_import[s]);
      // the slot that the dispatching micro-operation takes in this cycle
      conflict_next[s] = (dispatch && (3'(s) == tail_slot)) ? plan_clash : clash;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_conflict <= conflict_next;
    end
  end

  assign hazard = |(plan_conflict & slot_live);

  // dispatch
  logic engine_free;

  assign engine_free = (!plan_arith || arith_ready)
    && (!plan_import || import_ready)
    && (!plan_export || export_ready);
  assign dispatch = plan_valid && engine_free && !hazard && (occupancy != TAG_BITS'(SLOTS));

  always_comb begin
    arith_issue = plan_issue;
    arith_issue.tag = tail;
    import_job = plan_import_job;
    import_job.tag = tail;
    export_job = plan_export_job;
    export_job.tag = tail;
    vs1_job = plan_vs1_job;
    vs2_job = plan_vs2_job;
    vd_job = plan_vd_job;
    arith_mask_job = plan_arith_mask;
    import_mask_job = plan_import_mask;
    export_mask_job = plan_export_mask;
  end

  assign arith_push = dispatch && plan_arith;
  assign vs1_push = dispatch && plan_vs1_push;
  assign vs2_push = dispatch && plan_vs2_push;
  assign vd_push = dispatch && plan_vd_push;
  assign arith_mask_push = dispatch && plan_mask_push;
  assign import_push = dispatch && plan_import;
  assign export_push = dispatch && plan_export;

  // slot allocation, progress and retire
  logic retire;
  logic [2:0] head_slot;

  assign head_slot = head[2:0];
  assign tail_slot = tail[2:0];
  assign retire = (occupancy != '0)
    && (!slot_arith[head_slot] || slot_done_arith[head_slot])
    && (!slot_import[head_slot] || slot_done_import[head_slot])
    && (!slot_export[head_slot] || slot_done_export[head_slot]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      uop_retire <= 1'b0;
      busy <= 1'b0;
      slot_done_arith <= '0;
      slot_done_import <= '0;
      slot_done_export <= '0;
      slot_arith <= '0;
      slot_import <= '0;
      slot_export <= '0;
      slot_writes <= '0;
      slot_merge_out <= '0;
      last_merge_out <= 1'b0;
      slot_reads_vs1 <= '0;
      slot_reads_vs2 <= '0;
      slot_reads_vd <= '0;
      slot_reads_v0 <= '0;
      slot_count <= '0;
      writer_valid <= '0;
    end else begin
      uop_retire <= retire;
      busy <= in_valid || (queue_level != '0) || decode_valid || plan_valid || (occupancy != '0);
      if (retire) begin
        head <= head + 1'b1;
        if (slot_writes[head_slot] && (writer_tag[slot_write_register[head_slot]] == head)) begin
          writer_valid[slot_write_register[head_slot]] <= 1'b0;
        end
      end
      if (arith_count_valid) begin
        slot_count[arith_count_tag[2:0]] <= arith_count;
      end
      if (import_count_valid) begin
        slot_count[import_count_tag[2:0]] <= import_count;
      end
      if (export_count_valid) begin
        slot_count[export_count_tag[2:0]] <= export_count;
      end
      if (arith_done) begin
        slot_done_arith[arith_done_tag[2:0]] <= 1'b1;
      end
      if (import_done) begin
        slot_done_import[import_done_tag[2:0]] <= 1'b1;
      end
      if (export_done) begin
        slot_done_export[export_done_tag[2:0]] <= 1'b1;
      end
      if (dispatch) begin
        tail <= tail + 1'b1;
        slot_done_arith[tail_slot] <= 1'b0;
        slot_done_import[tail_slot] <= 1'b0;
        slot_done_export[tail_slot] <= 1'b0;
        slot_arith[tail_slot] <= plan_arith;
        slot_import[tail_slot] <= plan_import;
        slot_export[tail_slot] <= plan_export;
        slot_writes[tail_slot] <= plan_writes;
        slot_merge_out[tail_slot] <= plan_merge_out;
        last_merge_out <= plan_merge_out;
        slot_reads_vs1[tail_slot] <= plan_use_vs1;
        slot_reads_vs2[tail_slot] <= plan_use_vs2;
        slot_reads_vd[tail_slot] <= plan_use_vd;
        slot_reads_v0[tail_slot] <= plan_use_mask;
        slot_count[tail_slot] <= '0;
        if (plan_writes) begin
          writer_valid[plan_write_register] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      slot_write_register[tail_slot] <= plan_write_register;
      slot_vs1[tail_slot] <= plan_vs1_register;
      slot_vs2[tail_slot] <= plan_vs2_register;
      slot_vd[tail_slot] <= plan_vd_register;
      if (plan_writes) begin
        writer_tag[plan_write_register] <= tail;
      end
    end
  end

  assign counts = slot_count;
  assign exported = slot_done_export;
  assign finished = slot_done_arith;

endmodule
