// Issue stage of the sequencer: cuts each planned operation into its reshuffles and
// then one micro-operation per destination register (or half register, or source
// register for mask destinations), sends the load/store descriptor of each memory or
// reshuffle micro-operation, and broadcasts the micro-operations to the four lanes.
// Before the first step that writes a shared register it sends that register's
// reshuffle, or for the register that the step itself reads a merge-out, and a merge-in
// right after the step.
// A candidate issues once its groups are restored, all lanes had room in the previous
// cycle and the scoreboard shows no conflict with an in-flight micro-operation that the
// lanes do not order themselves (anything but arithmetic after arithmetic).
module vpu_seq_issue
  import vpu_pkg::*;
  import vpu_seq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 plan_valid,
  output logic                 plan_ready,
  input  plan_t                plan,

  output logic                 uop_valid,
  output uop_t                 uop,
  input  logic [LANES-1:0]     lane_uop_ready,
  input  logic                 lane_uop_retire,

  output logic                 mem_valid,
  input  logic                 mem_ready,
  output logic [2:0]           mem_kind,
  output logic [1:0]           mem_eew,
  output logic [1:0]           mem_to_eew,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [ADDR_BITS-1:0] mem_stride,
  output logic [VL_BITS-1:0]   mem_elems,
  output logic [10:0]          mem_skip,

  output logic [GROUPS-1:0]    grp_need,
  input  logic [GROUPS-1:0]    grp_restored,
  output logic [GROUPS-1:0]    grp_write,

  output logic                 busy
);

  localparam int TRACKS = 8;

  function automatic logic [3:0] log2_elems(input logic [1:0] eew);
    case (eew)
      2'd0: return 4'd10;
      2'd1: return 4'd9;
      2'd2: return 4'd8;
      default: return 4'd13;
    endcase
  endfunction

  // plan queue: the head plan in a fixed register, one more behind it
  plan_t       cur;
  plan_t       spare;
  logic        cur_full;
  logic        spare_full;
  logic        plan_take;
  logic        plan_pop;
  logic        move;
  logic        to_cur;

  assign plan_ready = ~spare_full;
  assign plan_take = plan_valid & plan_ready;
  assign move = plan_pop & spare_full;
  assign to_cur = plan_take & ~spare_full & (~cur_full | plan_pop);

  always_ff @(posedge clk) begin
    if (move) begin
      cur <= spare;
    end else if (to_cur) begin
      cur <= plan;
    end
    if (plan_take & ~to_cur) begin
      spare <= plan;
    end
  end

  // walk through the head plan
  logic                 armed;
  logic [31:0]          left;
  logic [31:0]          late_left;
  logic [1:0]           merge_state;
  logic                 steps_done;
  logic [VL_BITS-1:0]   merge_base;
  logic [3:0]           step;
  logic [ADDR_BITS-1:0] addr;
  logic [VL_BITS-1:0]   base;
  logic [VL_BITS-1:0]   remain;
  logic [VL_BITS-1:0]   skip;

  // candidate
  logic                 cand_valid;
  uop_t                 cand;
  logic                 cand_mem;
  logic [2:0]           cand_mem_kind;
  logic [1:0]           cand_mem_eew;
  logic [1:0]           cand_mem_to_eew;
  logic [ADDR_BITS-1:0] cand_mem_addr;
  logic [ADDR_BITS-1:0] cand_mem_stride;
  logic [VL_BITS-1:0]   cand_mem_elems;
  logic [10:0]          cand_mem_skip;
  track_t               cand_track;
  logic [GROUPS-1:0]    cand_groups;
  logic [GROUPS-1:0]    cand_writes;
  logic                 sent;
  logic                 fire;
  logic                 load;

  // next candidate
  uop_t                 gen;
  logic                 gen_valid;
  logic                 gen_resh;
  logic                 gen_late;
  logic                 gen_out;
  logic                 gen_in;
  logic                 gen_step;
  logic                 gen_last;
  logic [4:0]           step_reg;
  logic [4:0]           resh_reg;
  logic [4:0]           gen_reg;
  logic                 gen_mem;
  logic [2:0]           gen_mem_kind;
  logic [1:0]           gen_mem_eew;
  logic [1:0]           gen_mem_to_eew;
  logic [VL_BITS-1:0]   gen_mem_elems;
  logic [10:0]          gen_mem_skip;
  track_t               gen_track;
  logic [GROUPS-1:0]    gen_groups;
  logic [GROUPS-1:0]    gen_writes;
  logic [3:0]           step_vd;
  logic [3:0]           step_vs1;
  logic [3:0]           step_vs2;
  logic [VL_BITS-1:0]   per_reg;
  logic [VL_BITS-1:0]   base_step;
  logic [1:0]           whole_eew;

  always_comb begin
    gen_reg = 5'd0;
    for (int r = 31; r >= 0; r--) begin
      if (left[r]) begin
        gen_reg = 5'(r);
      end
    end
  end

  localparam logic [1:0] MERGE_WAIT = 2'd0;
  localparam logic [1:0] MERGE_OUT_SENT = 2'd1;
  localparam logic [1:0] MERGE_STEP_SENT = 2'd2;
  localparam logic [1:0] MERGE_DONE = 2'd3;

  always_comb begin
    case (cur.vd_shift)
      2'd0: step_vd = step;
      2'd1: step_vd = {1'b0, step[3:1]};
      default: step_vd = 4'd0;
    endcase
    step_reg = 5'(cur.vd + 5'(step_vd));

    // what goes next: reshuffles first, then for each step its shared register's
    // reshuffle or merge-out, the step, and a merge-in straight after the merged step
    gen_resh = left != '0;
    gen_in = ~gen_resh & (merge_state == MERGE_STEP_SENT);
    gen_late = ~gen_resh & ~gen_in & ~steps_done & late_left[step_reg];
    gen_out = ~gen_resh & ~gen_in & ~gen_late & ~steps_done & cur.merge
            & (merge_state == MERGE_WAIT) & (step_reg == cur.merge_reg);
    gen_step = ~gen_resh & ~gen_in & ~gen_late & ~gen_out & ~steps_done;
    resh_reg = gen_resh ? gen_reg : step_reg;
  end

  always_comb begin
    gen_valid = armed;
    gen = '0;
    gen_mem = 1'b0;
    gen_mem_kind = cur.mem_kind;
    gen_mem_eew = cur.mem_eew;
    gen_mem_to_eew = cur.mem_eew;
    gen_mem_elems = '0;
    gen_mem_skip = '0;
    gen_track = '0;
    gen_last = step == (cur.steps - 4'd1);

    step_vs1 = cur.vs1_shift ? {1'b0, step[3:1]} : step;
    step_vs2 = cur.vs2_shift ? {1'b0, step[3:1]} : step;
    base_step = cur.base_zero ? '0 : (VL_BITS'(1) << cur.base_log2);
    per_reg = VL_BITS'(1) << log2_elems(cur.mem_eew);
    whole_eew = cur.tags_before[2*(cur.vs2 + 5'(step)) +: 2];

    if (gen_resh | gen_late | gen_out) begin
      gen.kind = gen_out ? UOP_MERGE_OUT : UOP_RESHUFFLE;
      gen.vd = resh_reg;
      gen.vs1 = resh_reg;
      gen.vs2 = resh_reg;
      gen.src_eew = gen_resh ? cur.tags_before[2*gen_reg +: 2] : cur.shared_eew;
      gen.vd_eew = gen_resh ? cur.tags_after[2*gen_reg +: 2] : cur.vd_eew;
      gen.sew = gen.vd_eew;
      gen.vl = VL_BITS'(VLEN);
      gen_mem = 1'b1;
      gen_mem_kind = 3'd4;
      gen_mem_eew = gen.src_eew;
      gen_mem_to_eew = gen.vd_eew;
      gen_mem_elems = VL_BITS'(1) << log2_elems(gen.src_eew);
      // The lanes order a merge-out, its step and the merge-in among themselves.
      gen_track.ordered = ~gen_out;
      gen_track.write_en = ~gen_out;
      gen_track.write_reg = resh_reg;
      gen_track.read_en = 4'b0001;
      gen_track.read_reg = {15'd0, resh_reg};
    end else if (gen_in) begin
      gen.kind = UOP_MERGE_IN;
      gen.vd = cur.merge_reg;
      gen.vs1 = cur.merge_reg;
      gen.vs2 = cur.merge_reg;
      gen.sew = cur.sew;
      gen.vd_eew = cur.vd_eew;
      gen.src_eew = cur.shared_eew;
      gen.masked = cur.masked;
      gen.vl = cur.vl;
      gen.vstart = cur.vstart;
      gen.elem_base = merge_base;
      gen_track.write_en = 1'b1;
      gen_track.write_reg = cur.merge_reg;
      gen_track.read_en = {cur.use_v0, 3'b000};
    end else begin
      gen.kind = cur.uop_kind;
      gen.funct6 = cur.funct6;
      gen.funct3 = cur.funct3;
      gen.vs1_field = cur.vs1_field;
      gen.vd = step_reg;
      gen.vs1 = 5'(cur.vs1 + 5'(step_vs1));
      gen.vs2 = 5'(cur.vs2 + 5'(step_vs2));
      gen.vs1_half = cur.vs1_half_en & step[0];
      gen.vs2_half = cur.vs2_half_en & step[0];
      gen.vd_half = cur.vd_half_en & step[0];
      gen.sew = cur.sew;
      gen.vd_eew = cur.vd_eew;
      gen.src_eew = cur.vs2_eew;
      gen.masked = cur.masked;
      gen.vl = cur.vl;
      gen.vstart = cur.vstart;
      gen.elem_base = base;
      gen.scalar = cur.scalar;
      gen.frm = cur.frm;
      gen.last = gen_last;
      if (cur.mem_op) begin
        gen_mem = 1'b1;
        if (cur.whole_store) begin
          gen.src_eew = whole_eew;
          gen_mem_eew = whole_eew;
          gen_mem_to_eew = whole_eew;
          gen_mem_elems = VL_BITS'(1) << log2_elems(whole_eew);
        end else begin
          gen_mem_elems = (remain > per_reg) ? per_reg : remain;
        end
        gen_mem_skip = (skip > VL_BITS'(1024)) ? 11'd1024 : skip[10:0];
      end
      gen_track.ordered = cur.uop_kind != UOP_ARITH;
      gen_track.write_en = cur.vd_used;
      gen_track.write_reg = gen.vd;
      gen_track.read_en = {cur.use_v0, cur.vd_read, cur.vs2_used, cur.vs1_used};
      gen_track.read_reg = {5'd0, gen.vd, gen.vs2, gen.vs1};
    end

    gen_groups = '0;
    gen_writes = '0;
    if (gen_track.write_en) begin
      gen_groups[gen_track.write_reg[4:2]] = 1'b1;
      gen_writes[gen_track.write_reg[4:2]] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      if (gen_track.read_en[i]) begin
        gen_groups[gen_track.read_reg[5*i+2 +: 3]] = 1'b1;
      end
    end

    // Merge words wait in the import queues, where a restore word would have to wait
    // behind them, so a merge-out waits until every group of its operation is restored.
    if (gen_out) begin
      gen_groups = gen_groups | cur.groups;
    end
  end

  // scoreboard of in-flight micro-operations, retired in order
  track_t                     tracks [TRACKS];
  logic [$clog2(TRACKS)-1:0]  track_rd;
  logic [$clog2(TRACKS)-1:0]  track_wr;
  logic [$clog2(TRACKS):0]    track_count;
  logic [TRACKS-1:0]          track_live;
  logic                       hazard;

  always_comb begin
    for (int i = 0; i < TRACKS; i++) begin
      track_live[i] = 4'(($clog2(TRACKS))'(i) - track_rd) < 4'(track_count);
    end
  end

  function automatic logic reads(input logic [3:0] read_en, input logic [19:0] read_reg,
                                 input logic [4:0] r);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < 4; i++) begin
      hit = hit | (read_en[i] & (read_reg[5*i +: 5] == r));
    end
    return hit;
  endfunction

  always_comb begin
    hazard = 1'b0;
    for (int i = 0; i < TRACKS; i++) begin
      if (track_live[i] & (cand_track.ordered | tracks[i].ordered)) begin
        if (tracks[i].write_en & (reads(cand_track.read_en, cand_track.read_reg, tracks[i].write_reg)
            | (cand_track.write_en & (cand_track.write_reg == tracks[i].write_reg)))) begin
          hazard = 1'b1;
        end
        if (cand_track.write_en & reads(tracks[i].read_en, tracks[i].read_reg, cand_track.write_reg)) begin
          hazard = 1'b1;
        end
      end
    end
  end

  // Issue handshake. The conflict check of a candidate and the AND of the lanes' ready are
  // both registered, so uop_valid leaves flops and no lane's ready reaches the lanes within
  // a cycle. The check stays true while the candidate waits, because in-flight entries only
  // leave and restored groups only join meanwhile.
  logic ready_to_go;
  logic lanes_room;

  assign mem_valid = ready_to_go & cand_mem & ~sent;
  assign fire = ready_to_go & lanes_room & (~cand_mem | sent | mem_ready);
  assign uop_valid = fire;
  assign uop = cand;
  assign load = gen_valid & (~cand_valid | fire);
  assign plan_pop = load & ((gen_step & gen_last & (merge_state != MERGE_OUT_SENT)) | (gen_in & steps_done));

  assign mem_kind = cand_mem_kind;
  assign mem_eew = cand_mem_eew;
  assign mem_to_eew = cand_mem_to_eew;
  assign mem_addr = cand_mem_addr;
  assign mem_stride = cand_mem_stride;
  assign mem_elems = cand_mem_elems;
  assign mem_skip = cand_mem_skip;

  assign grp_need = cand_valid ? cand_groups : '0;
  assign grp_write = fire ? cand_writes : '0;

  always_ff @(posedge clk) begin
    if (load) begin
      cand <= gen;
      cand_mem <= gen_mem;
      cand_mem_kind <= gen_mem_kind;
      cand_mem_eew <= gen_mem_eew;
      cand_mem_to_eew <= gen_mem_to_eew;
      cand_mem_addr <= gen_step ? addr : '0;
      cand_mem_stride <= cur.mem_stride;
      cand_mem_elems <= gen_mem_elems;
      cand_mem_skip <= gen_mem_skip;
      cand_track <= gen_track;
      cand_groups <= gen_groups;
      cand_writes <= gen_writes;
    end
    if (fire) begin
      tracks[track_wr] <= cand_track;
    end
    if (~armed) begin
      addr <= cur.mem_addr;
      base <= '0;
      remain <= cur.vl;
      skip <= cur.mem_start;
    end else if (load & gen_step) begin
      addr <= addr + cur.mem_step;
      base <= base + base_step;
      remain <= (remain > per_reg) ? (remain - per_reg) : '0;
      skip <= (skip > VL_BITS'(1024)) ? (skip - VL_BITS'(1024)) : '0;
    end
    if (load & gen_step & (merge_state == MERGE_OUT_SENT)) begin
      merge_base <= base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_full <= 1'b0;
      spare_full <= 1'b0;
      armed <= 1'b0;
      left <= '0;
      late_left <= '0;
      merge_state <= MERGE_WAIT;
      steps_done <= 1'b0;
      step <= 4'd0;
      cand_valid <= 1'b0;
      ready_to_go <= 1'b0;
      lanes_room <= 1'b0;
      sent <= 1'b0;
      track_rd <= '0;
      track_wr <= '0;
      track_count <= '0;
    end else begin
      cur_full <= move | to_cur | (cur_full & ~plan_pop);
      spare_full <= (plan_take & ~to_cur) | (spare_full & ~move);

      // a new head plan takes one cycle to load its reshuffle lists
      if (~armed & cur_full) begin
        armed <= 1'b1;
        left <= cur.reshuffle;
        late_left <= cur.late;
        merge_state <= MERGE_WAIT;
        steps_done <= 1'b0;
        step <= 4'd0;
      end else if (load) begin
        if (gen_resh) begin
          left[gen_reg] <= 1'b0;
        end
        if (gen_late) begin
          late_left[step_reg] <= 1'b0;
        end
        if (gen_out) begin
          merge_state <= MERGE_OUT_SENT;
        end
        if (gen_in) begin
          merge_state <= MERGE_DONE;
          if (steps_done) begin
            armed <= 1'b0;
          end
        end
        if (gen_step) begin
          if (merge_state == MERGE_OUT_SENT) begin
            merge_state <= MERGE_STEP_SENT;
          end
          if (~gen_last) begin
            step <= step + 4'd1;
          end else if (merge_state == MERGE_OUT_SENT) begin
            steps_done <= 1'b1;
          end else begin
            armed <= 1'b0;
          end
        end
      end

      if (load) begin
        cand_valid <= 1'b1;
      end else if (fire) begin
        cand_valid <= 1'b0;
      end
      ready_to_go <= cand_valid & ~fire & ~hazard & ((cand_groups & ~grp_restored) == '0)
                   & (track_count != ($clog2(TRACKS)+1)'(TRACKS));
      lanes_room <= &lane_uop_ready;

      if (fire) begin
        sent <= 1'b0;
      end else if (mem_valid & mem_ready) begin
        sent <= 1'b1;
      end

      track_wr <= track_wr + ($clog2(TRACKS))'(fire);
      track_rd <= track_rd + ($clog2(TRACKS))'(lane_uop_retire & (track_count != '0));
      track_count <= track_count + ($clog2(TRACKS)+1)'(fire)
                   - ($clog2(TRACKS)+1)'(lane_uop_retire & (track_count != '0));
    end
  end

  assign busy = cur_full | spare_full | cand_valid | (track_count != '0);

endmodule
