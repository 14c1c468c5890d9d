// Front of the sequencer: holds vtype, vl and the 32 register tags, decodes operations
// in order and plans their reshuffles. Stage one decodes fields and applies a
// vector-length setting; stage two checks the register groups against the tags,
// updates the tags, sends every result request in operation order and hands the
// operation to the issue stage. A register that is both a source and the destination at
// another width cannot be reshuffled first; it is listed for a reshuffle before the step
// that first writes it, or for a merge around that step. Only operations ahead of a
// switch reach this unit.
module vpu_seq_front
  import vpu_pkg::*;
  import vpu_seq_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           head_valid,
  input  op_beat_t       head,
  output logic           head_pop,

  output logic           rq_valid,
  input  logic           rq_ready,
  output logic [1:0]     rq_kind,
  output logic           rq_fp,
  output logic           rq_illegal,
  output logic [63:0]    rq_data,

  output logic           plan_valid,
  input  logic           plan_ready,
  output plan_t          plan,

  output logic [86:0]    hdr_state,
  input  logic           hdr_load_valid,
  input  logic [86:0]    hdr_load,

  output logic           busy
);

  // architectural state
  logic [7:0]         vtype;
  logic               vill;
  logic [VL_BITS-1:0] vl;
  logic [63:0]        tags;

  // stage one
  dec_t               dec_in;
  logic               vset;
  logic [7:0]         new_vtype;
  logic               new_vill;
  logic [VL_BITS-1:0] new_vl;

  vpu_seq_decode u_decode (
    .op        (head),
    .vtype     (vtype[4:0]),
    .vill      (vill),
    .vl        (vl),
    .dec       (dec_in),
    .vset      (vset),
    .new_vtype (new_vtype),
    .new_vill  (new_vill),
    .new_vl    (new_vl)
  );

  // stage two
  logic d2_valid;
  dec_t d2;
  logic d2_advance;

  logic late_valid;

  assign d2_advance = d2_valid & rq_ready & (~d2.issue | plan_ready) & ~late_valid;
  assign head_pop = head_valid & (~d2_valid | d2_advance);

  always_ff @(posedge clk) begin
    if (head_pop) begin
      d2 <= dec_in;
    end
  end

  // group masks
  function automatic logic [31:0] span(input logic [4:0] base, input logic [3:0] count);
    logic [31:0] ones;
    ones = (32'd1 << count) - 32'd1;
    return ones << base;
  endfunction

  logic [31:0] vd_group;
  logic [31:0] vs1_group;
  logic [31:0] vs2_group;
  logic [31:0] vd_active;
  logic [31:0] vd_keep;
  logic [31:0] vs1_active;
  logic [31:0] vs2_active;
  logic [31:0] acc_active;
  logic [31:0] mask_active;

  always_comb begin
    vd_group = span(d2.vd.base, 4'd1 << d2.vd.count_log2);
    vs1_group = span(d2.vs1.base, 4'd1 << d2.vs1.count_log2);
    vs2_group = span(d2.vs2.base, 4'd1 << d2.vs2.count_log2);
    vd_active = d2.vd.used ? span(d2.vd.base, d2.vd.active) : 32'd0;
    vd_keep = vd_active & ~span(d2.vd.base, d2.full_vd);
    vs1_active = d2.vs1.used ? span(d2.vs1.base, d2.vs1.active) : 32'd0;
    vs2_active = d2.vs2.used ? span(d2.vs2.base, d2.vs2.active) : 32'd0;
    acc_active = d2.vd_read ? vd_active : 32'd0;
    mask_active = {31'd0, d2.use_v0};

    // a whole-register store reads every register in the layout it is held in
    if (d2.whole & (d2.op_class == CLS_STORE)) begin
      vs2_active = 32'd0;
    end
  end

  // Shared registers: in the destination group and in a source group of another width.
  // Only kept ones need work. The one that a step reads and writes (the highest
  // destination register of a widening, else the first) gets a merge around that step,
  // and the others a reshuffle before the step that first writes them.
  logic [31:0] shared_vs1;
  logic [31:0] shared_vs2;
  logic [31:0] shared;
  logic [31:0] shared_kept;
  logic [4:0]  in_place;
  logic [31:0] in_place_bit;
  logic [31:0] touched;
  logic [GROUPS-1:0] touched_groups;

  always_comb begin
    shared_vs1 = '0;
    shared_vs2 = '0;
    if (d2.vd.used & d2.vs1.used & (d2.vs1.eew != d2.vd.eew)) begin
      shared_vs1 = vd_group & vs1_group;
    end
    if (d2.vd.used & d2.vs2.used & (d2.vs2.eew != d2.vd.eew)) begin
      shared_vs2 = vd_group & vs2_group;
    end
  end

  assign shared = shared_vs1 | shared_vs2;
  assign shared_kept = shared & vd_keep;
  assign in_place = d2.widen ? 5'(d2.vd.base + (5'd1 << d2.vd.count_log2) - 5'd1) : d2.vd.base;
  assign in_place_bit = 32'd1 << in_place;
  assign touched = vd_active | vs1_active | vs2_active | mask_active;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      touched_groups[g] = |touched[4*g +: 4];
    end
  end

  // registers held at another width than the operand wants
  logic [31:0] other [4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int r = 0; r < 32; r++) begin
        other[e][r] = tags[2*r +: 2] != 2'(e);
      end
    end
  end

  logic [31:0] vd_other;
  logic [31:0] vs1_other;
  logic [31:0] vs2_other;
  logic [31:0] from_vs1;
  logic [31:0] from_vs2;
  logic [31:0] from_acc;
  logic [31:0] from_keep;
  logic [31:0] from_mask;
  logic [31:0] reshuffle;
  logic        conflict;
  logic        overlap;
  logic        illegal_groups;

  assign vd_other = other[d2.vd.eew];
  assign vs1_other = other[d2.vs1.eew];
  assign vs2_other = other[d2.vs2.eew];
  assign from_vs1 = vs1_active & vs1_other;
  assign from_vs2 = vs2_active & vs2_other;
  assign from_acc = acc_active & vd_other;
  assign from_keep = vd_keep & vd_other & ~shared;
  assign from_mask = mask_active & other[EEW_MASK];
  assign reshuffle = from_vs1 | from_vs2 | from_acc | from_keep | from_mask;

  // A register read at two widths cannot be served by one layout.
  always_comb begin
    conflict = 1'b0;
    if (d2.vs1.eew != d2.vs2.eew) begin
      conflict = conflict | ((vs1_active & vs2_active) != '0);
    end
    if (d2.vs1.eew != d2.vd.eew) begin
      conflict = conflict | ((vs1_active & acc_active) != '0);
    end
    if (d2.vs2.eew != d2.vd.eew) begin
      conflict = conflict | ((vs2_active & acc_active) != '0);
    end
    if (d2.vs1.eew != EEW_MASK) begin
      conflict = conflict | ((vs1_active & mask_active) != '0);
    end
    if (d2.vs2.eew != EEW_MASK) begin
      conflict = conflict | ((vs2_active & mask_active) != '0);
    end
    if (d2.vd.eew != EEW_MASK) begin
      conflict = conflict | (((acc_active | vd_keep) & mask_active) != '0);
    end
  end

  // Destination and source groups of different widths may overlap only where the
  // vector specification allows it: a widening source in the upper part of the
  // destination, a narrower destination at the lowest register of the source.
  always_comb begin
    overlap = 1'b0;
    if (d2.vd.used) begin
      if (d2.vs1.used & (d2.vs1.eew != d2.vd.eew) & ((vd_group & vs1_group) != '0)) begin
        if (d2.widen) begin
          overlap = overlap | d2.fractional
                  | (d2.vs1.base != 5'(d2.vd.base + (5'd1 << d2.vs1.count_log2)));
        end else begin
          overlap = overlap | (d2.vs1.base != d2.vd.base);
        end
      end
      if (d2.vs2.used & (d2.vs2.eew != d2.vd.eew) & ((vd_group & vs2_group) != '0)) begin
        if (d2.widen) begin
          overlap = overlap | d2.fractional
                  | (d2.vs2.base != 5'(d2.vd.base + (5'd1 << d2.vs2.count_log2)));
        end else begin
          overlap = overlap | (d2.vs2.base != d2.vd.base);
        end
      end
    end
  end

  // The overlap shapes depend on the encoding and vtype alone, so a reserved one is
  // refused at any vl. A read at two widths counts registers below vl only.
  assign illegal_groups = (d2.issue & conflict) | ((d2.op_class != CLS_NONE) & overlap);

  // tags after the reshuffles and after the operation
  logic [63:0] tags_mid;
  logic [63:0] tags_next;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      tags_mid[2*r +: 2] = tags[2*r +: 2];
      if (from_mask[r]) begin
        tags_mid[2*r +: 2] = EEW_MASK;
      end
      if (from_acc[r] | from_keep[r]) begin
        tags_mid[2*r +: 2] = d2.vd.eew;
      end
      if (from_vs1[r]) begin
        tags_mid[2*r +: 2] = d2.vs1.eew;
      end
      if (from_vs2[r]) begin
        tags_mid[2*r +: 2] = d2.vs2.eew;
      end
      tags_next[2*r +: 2] = vd_active[r] ? d2.vd.eew : tags_mid[2*r +: 2];
    end
  end

  // Result requests, in operation order. The group checks finish late in the cycle,
  // so their illegal results leave one cycle later, and the next operation waits for
  // that. An operation that asks for a result never fails the group checks: it has
  // no destination group and at most one source width.
  assign rq_valid = late_valid | (d2_valid & (~d2.issue | plan_ready) & d2.rq_need);
  assign rq_kind = late_valid ? 2'd0 : d2.rq_kind;
  assign rq_fp = ~late_valid & d2.rq_fp;
  assign rq_illegal = late_valid | d2.illegal;
  assign rq_data = late_valid ? 64'd0 : d2.rq_data;

  // hand-over to the issue stage
  assign plan_valid = d2_valid & rq_ready & ~late_valid & d2.issue & ~illegal_groups;
  always_comb begin
    plan.mem_op = (d2.op_class == CLS_LOAD) | (d2.op_class == CLS_STORE);
    plan.whole_store = d2.whole & (d2.op_class == CLS_STORE);
    plan.uop_kind = d2.uop_kind;
    plan.funct6 = d2.funct6;
    plan.funct3 = d2.funct3;
    plan.vs1_field = d2.vs1_field;
    plan.masked = d2.masked;
    plan.use_v0 = d2.use_v0;
    plan.sew = d2.sew;
    plan.vd_used = d2.vd.used;
    plan.vd_read = d2.vd_read;
    plan.vs1_used = d2.vs1.used;
    plan.vs2_used = d2.vs2.used;
    plan.vd = d2.vd.base;
    plan.vs1 = d2.vs1.base;
    plan.vs2 = d2.vs2.base;
    plan.vd_eew = d2.vd.eew;
    plan.vs2_eew = d2.vs2.eew;
    plan.steps = d2.steps;
    plan.vd_shift = d2.vd_shift;
    plan.vs1_shift = d2.vs1_shift;
    plan.vs2_shift = d2.vs2_shift;
    plan.vd_half_en = d2.vd_half_en;
    plan.vs1_half_en = d2.vs1_half_en;
    plan.vs2_half_en = d2.vs2_half_en;
    plan.base_zero = d2.whole & (d2.op_class == CLS_STORE);
    plan.base_log2 = d2.base_log2;
    plan.vl = d2.vl;
    plan.vstart = d2.vstart;
    plan.scalar = d2.scalar;
    plan.frm = d2.frm;
    plan.mem_kind = d2.mem_kind;
    plan.mem_eew = d2.mem_eew;
    plan.mem_addr = d2.mem_addr;
    plan.mem_step = d2.mem_step;
    plan.mem_stride = d2.mem_stride;
    plan.mem_start = d2.mem_start;
    plan.reshuffle = reshuffle;
    plan.tags_before = tags;
    plan.tags_after = tags_mid;
    plan.late = shared_kept & ~in_place_bit;
    plan.merge = (shared_kept & in_place_bit) != '0;
    plan.merge_reg = in_place;
    plan.shared_eew = (shared_vs1 != '0) ? d2.vs1.eew : d2.vs2.eew;
    plan.groups = touched_groups;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      late_valid <= 1'b0;
      vtype <= 8'd0;
      vill <= 1'b1;
      vl <= '0;
      tags <= '0;
    end else begin
      if (head_pop) begin
        d2_valid <= 1'b1;
      end else if (d2_advance) begin
        d2_valid <= 1'b0;
      end
      if (d2_advance & illegal_groups) begin
        late_valid <= 1'b1;
      end else if (rq_ready) begin
        late_valid <= 1'b0;
      end
      if (head_pop & vset) begin
        vtype <= new_vtype;
        vill <= new_vill;
        vl <= new_vl;
      end
      if (d2_advance & d2.issue & ~illegal_groups) begin
        tags <= tags_next;
      end
      if (hdr_load_valid) begin
        tags <= hdr_load[63:0];
        vtype <= hdr_load[71:64];
        vill <= hdr_load[72];
        vl <= hdr_load[86:73];
      end
    end
  end

  assign hdr_state = {vl, vill, vtype, tags};
  assign busy = d2_valid | late_valid;

endmodule
