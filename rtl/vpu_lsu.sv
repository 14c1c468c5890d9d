// Load/store unit. Descriptors from the sequencer are taken one at a time: loads go to
// the load engine, stores and reshuffles to the store engine, and each descriptor's L2
// requests are all issued before the next descriptor issues any. Register beats in byte
// order are permuted to lane order by element width and sent to the lanes' shared import
// port, where raw restore words of the context engine go first. The arbiter holds the
// L2 port registers and shares both channels between the context engine and this unit.
module vpu_lsu
  import vpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   mem_valid,
  output logic                   mem_ready,
  input  logic [2:0]             mem_kind,
  input  logic [1:0]             mem_eew,
  input  logic [1:0]             mem_to_eew,
  input  logic [ADDR_BITS-1:0]   mem_addr,
  input  logic [ADDR_BITS-1:0]   mem_stride,
  input  logic [VL_BITS-1:0]     mem_elems,
  input  logic [10:0]            mem_skip,
  output logic                   lsu_busy,

  input  logic                   cx_st_valid,
  output logic                   cx_st_ready,
  input  logic [ADDR_BITS-1:0]   cx_st_addr,
  input  logic [BEAT_BITS-1:0]   cx_st_data,
  output logic                   cx_st_pending,
  input  logic                   cx_ld_valid,
  output logic                   cx_ld_ready,
  input  logic [ADDR_BITS-1:0]   cx_ld_addr,
  output logic                   cx_rsp_valid,
  output logic [BEAT_BITS-1:0]   cx_rsp_data,
  input  logic                   cx_imp_valid,
  output logic                   cx_imp_ready,
  input  logic [4:0]             cx_imp_reg,
  input  logic [4:0]             cx_imp_word,
  input  logic [BEAT_BITS-1:0]   cx_imp_data,

  output logic                   imp_valid,
  input  logic [LANES-1:0]       imp_ready,
  output logic                   imp_raw,
  output logic [4:0]             imp_reg,
  output logic [4:0]             imp_word,
  output logic [BEAT_BITS-1:0]   imp_data,

  output logic                   exp_ready,
  input  logic [LANES-1:0]       exp_valid,
  input  logic [LANES-1:0]       exp_spill,
  input  logic [BEAT_BITS-1:0]   exp_data,
  input  logic [BEAT_BITS/8-1:0] exp_bytes,

  output logic                   l2_ld_req_valid,
  input  logic                   l2_ld_req_ready,
  output logic [ADDR_BITS-1:0]   l2_ld_req_addr,
  input  logic                   l2_ld_rsp_valid,
  output logic                   l2_ld_rsp_ready,
  input  logic [BEAT_BITS-1:0]   l2_ld_rsp_data,
  output logic                   l2_st_req_valid,
  input  logic                   l2_st_req_ready,
  output logic [ADDR_BITS-1:0]   l2_st_req_addr,
  output logic [BEAT_BITS-1:0]   l2_st_data,
  output logic [BEAT_BITS/8-1:0] l2_st_mask
);

  localparam logic [2:0] MEM_LOAD = 3'd0;
  localparam logic [2:0] MEM_STORE = 3'd1;
  localparam logic [2:0] MEM_STRIDED_LOAD = 3'd2;
  localparam logic [2:0] MEM_STRIDED_STORE = 3'd3;
  localparam logic [2:0] MEM_RESHUFFLE = 3'd4;
  localparam int IMP_BITS = 1 + 5 + 5 + BEAT_BITS;

  // descriptor register
  logic                 desc_valid;
  logic [2:0]           desc_kind;
  logic [1:0]           desc_eew;
  logic [1:0]           desc_to_eew;
  logic [ADDR_BITS-1:0] desc_addr;
  logic [ADDR_BITS-1:0] desc_stride;
  logic [VL_BITS-1:0]   desc_elems;
  logic [10:0]          desc_skip;
  logic                 desc_prepared;
  logic [VL_BITS+2:0]   desc_bytes_full;
  logic [10:0]          desc_bytes;
  logic [10:0]          prepared_bytes;
  logic [5:0]           prepared_lines;
  logic                 desc_take;
  logic                 desc_valid_next;
  logic                 load_start;
  logic                 store_start;

  logic                 load_start_ready;
  logic                 load_requests_done;
  logic                 load_idle;
  logic                 store_start_ready;
  logic                 store_idle;
  logic                 exp_held;

  // Active byte count and line count of a unit-stride access, one cycle after capture.
  // A register spans at most 33 lines.
  always_comb begin
    case (desc_eew)
      EEW_8: desc_bytes_full = {3'b000, desc_elems};
      EEW_16: desc_bytes_full = {2'b00, desc_elems, 1'b0};
      EEW_32: desc_bytes_full = {1'b0, desc_elems, 2'b00};
      default: desc_bytes_full = ((VL_BITS+3)'(desc_elems) + (VL_BITS+3)'(7)) >> 3;
    endcase
    desc_bytes = (desc_bytes_full > (VL_BITS+3)'(1024)) ? 11'd1024 : 11'(desc_bytes_full);
  end

  assign prepared_lines = (prepared_bytes == 11'd0) ? 6'd0 : 6'((prepared_bytes + {6'd0, desc_addr[4:0]} - 11'd1) >> 5) + 6'd1;

  always_comb begin
    load_start = 1'b0;
    store_start = 1'b0;
    desc_take = 1'b0;
    if (desc_valid && desc_prepared) begin
      case (desc_kind)
        MEM_LOAD, MEM_STRIDED_LOAD: begin
          load_start = store_idle;
          desc_take = load_start & load_start_ready;
        end
        MEM_STORE, MEM_STRIDED_STORE: begin
          store_start = load_requests_done;
          desc_take = store_start & store_start_ready;
        end
        MEM_RESHUFFLE: begin
          store_start = load_idle;
          desc_take = store_start & store_start_ready;
        end
        default: begin
          desc_take = 1'b1;
        end
      endcase
    end
  end

  assign desc_valid_next = (desc_valid & ~desc_take) | (mem_valid & mem_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_prepared <= 1'b0;
      desc_kind <= MEM_LOAD;
      mem_ready <= 1'b0;
    end else begin
      desc_valid <= desc_valid_next;
      desc_prepared <= desc_valid & ~desc_take;
      mem_ready <= ~desc_valid_next;
      if (mem_ready) begin
        desc_kind <= mem_kind;
      end
    end
  end

  // the empty register follows the descriptor bus, so mem_valid drives no enables
  always_ff @(posedge clk) begin
    if (mem_ready) begin
      desc_eew <= mem_eew;
      desc_to_eew <= mem_to_eew;
      desc_addr <= mem_addr;
      desc_stride <= mem_stride;
      desc_elems <= mem_elems;
      desc_skip <= mem_skip;
    end
    prepared_bytes <= desc_bytes;
  end

  // The lanes run in lockstep, so an in-order export word comes from all four at once.
  logic exp_push;

  assign exp_push = (&exp_valid) & ~(|exp_spill);

  // engines
  logic                   vec_ld_valid;
  logic                   vec_ld_ready;
  logic [ADDR_BITS-1:0]   vec_ld_addr;
  logic [5:0]             vec_ld_tag;
  logic                   vec_rsp_valid;
  logic                   vec_rsp_ready;
  logic [BEAT_BITS-1:0]   vec_rsp_data;
  logic [5:0]             vec_rsp_tag;
  logic                   vec_st_valid;
  logic                   vec_st_ready;
  logic [ADDR_BITS-1:0]   vec_st_addr;
  logic [BEAT_BITS-1:0]   vec_st_data;
  logic [BEAT_BITS/8-1:0] vec_st_mask;
  logic                   vec_st_pending;
  logic                   vec_ld_pending;

  logic                   beat_valid;
  logic                   beat_ready;
  logic [BEAT_BITS-1:0]   beat_data;
  logic [1:0]             beat_eew;
  logic [4:0]             beat_word;
  logic                   shuf_valid;
  logic                   shuf_ready;
  logic [BEAT_BITS-1:0]   shuf_data;
  logic [1:0]             shuf_eew;
  logic [4:0]             shuf_word;

  vpu_lsu_load u_load (
    .clk(clk),
    .rst_n(rst_n),
    .start_valid(load_start),
    .start_ready(load_start_ready),
    .start_strided(desc_kind == MEM_STRIDED_LOAD),
    .start_eew(desc_eew),
    .start_addr(desc_addr),
    .start_stride(desc_stride),
    .start_elems(desc_elems),
    .start_lines(prepared_lines),
    .requests_done(load_requests_done),
    .idle(load_idle),
    .req_valid(vec_ld_valid),
    .req_ready(vec_ld_ready),
    .req_addr(vec_ld_addr),
    .req_tag(vec_ld_tag),
    .rsp_valid(vec_rsp_valid),
    .rsp_ready(vec_rsp_ready),
    .rsp_data(vec_rsp_data),
    .rsp_tag(vec_rsp_tag),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_eew(beat_eew),
    .beat_word(beat_word)
  );

  vpu_lsu_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .exp_push(exp_push),
    .exp_data(exp_data),
    .exp_bytes(exp_bytes),
    .exp_ready(exp_ready),
    .exp_held(exp_held),
    .start_valid(store_start),
    .start_ready(store_start_ready),
    .start_kind((desc_kind == MEM_RESHUFFLE) ? 2'd2 : ((desc_kind == MEM_STRIDED_STORE) ? 2'd1 : 2'd0)),
    .start_eew(desc_eew),
    .start_to_eew(desc_to_eew),
    .start_addr(desc_addr),
    .start_stride(desc_stride),
    .start_bytes(prepared_bytes),
    .start_skip(desc_skip),
    .idle(store_idle),
    .req_valid(vec_st_valid),
    .req_ready(vec_st_ready),
    .req_addr(vec_st_addr),
    .req_data(vec_st_data),
    .req_mask(vec_st_mask),
    .shuf_valid(shuf_valid),
    .shuf_ready(shuf_ready),
    .shuf_data(shuf_data),
    .shuf_eew(shuf_eew),
    .shuf_word(shuf_word)
  );

  vpu_lsu_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .cx_ld_valid(cx_ld_valid),
    .cx_ld_ready(cx_ld_ready),
    .cx_ld_addr(cx_ld_addr),
    .cx_st_valid(cx_st_valid),
    .cx_st_ready(cx_st_ready),
    .cx_st_addr(cx_st_addr),
    .cx_st_data(cx_st_data),
    .cx_st_pending(cx_st_pending),
    .cx_rsp_valid(cx_rsp_valid),
    .cx_rsp_data(cx_rsp_data),
    .vec_ld_valid(vec_ld_valid),
    .vec_ld_ready(vec_ld_ready),
    .vec_ld_addr(vec_ld_addr),
    .vec_ld_tag(vec_ld_tag),
    .vec_st_valid(vec_st_valid),
    .vec_st_ready(vec_st_ready),
    .vec_st_addr(vec_st_addr),
    .vec_st_data(vec_st_data),
    .vec_st_mask(vec_st_mask),
    .vec_rsp_valid(vec_rsp_valid),
    .vec_rsp_ready(vec_rsp_ready),
    .vec_rsp_data(vec_rsp_data),
    .vec_rsp_tag(vec_rsp_tag),
    .vec_st_pending(vec_st_pending),
    .vec_ld_pending(vec_ld_pending),
    .l2_ld_req_valid(l2_ld_req_valid),
    .l2_ld_req_ready(l2_ld_req_ready),
    .l2_ld_req_addr(l2_ld_req_addr),
    .l2_ld_rsp_valid(l2_ld_rsp_valid),
    .l2_ld_rsp_ready(l2_ld_rsp_ready),
    .l2_ld_rsp_data(l2_ld_rsp_data),
    .l2_st_req_valid(l2_st_req_valid),
    .l2_st_req_ready(l2_st_req_ready),
    .l2_st_req_addr(l2_st_req_addr),
    .l2_st_data(l2_st_data),
    .l2_st_mask(l2_st_mask)
  );

  // import port: restore words first, then load and reshuffle beats in lane order
  logic                 imp_accept;
  logic                 imp_grant_vec;
  logic                 imp_room;
  logic [1:0]           imp_used;
  logic [1:0]           imp_used_next;
  logic [1:0]           imp_vec;
  logic [1:0]           imp_vec_next;
  logic [IMP_BITS-1:0]  imp_entry [2];
  logic                 imp_fire;
  logic                 imp_push;
  logic                 vec_take;
  logic [IMP_BITS-1:0]  imp_push_entry;
  logic [BEAT_BITS-1:0] vec_beat;
  logic [1:0]           vec_eew;
  logic [4:0]           vec_word;
  logic [BEAT_BITS-1:0] vec_lanes;

  assign vec_beat = beat_valid ? beat_data : shuf_data;
  assign vec_eew = beat_valid ? beat_eew : shuf_eew;
  assign vec_word = beat_valid ? beat_word : shuf_word;

  vpu_lsu_permute #(
    .UNIT_BITS(8),
    .TO_LANE(1'b1)
  ) u_lane_order (
    .eew(vec_eew),
    .beat_in(vec_beat),
    .beat_out(vec_lanes)
  );

  // Restore words go first. As on the L2 channels, the choice is made a cycle ahead from
  // the context's valid, which keeps it out of the paths of the load and store engines.
  assign cx_imp_ready = imp_accept & ~imp_grant_vec;
  assign beat_ready = imp_accept & imp_grant_vec;
  assign shuf_ready = imp_accept & imp_grant_vec & ~beat_valid;
  assign vec_take = imp_accept & imp_grant_vec & (beat_valid | shuf_valid);
  assign imp_push = (cx_imp_valid & cx_imp_ready) | vec_take;
  assign imp_push_entry = imp_grant_vec ? {1'b0, 5'd0, vec_word, vec_lanes} : {1'b1, cx_imp_reg, cx_imp_word, cx_imp_data};
  assign imp_fire = imp_valid;

  always_comb begin
    imp_used_next = imp_used;
    imp_vec_next = imp_vec;
    if (imp_fire) begin
      imp_used_next = {1'b0, imp_used[1]};
      imp_vec_next = {1'b0, imp_vec[1]};
    end
    if (imp_push) begin
      if (!imp_used_next[0]) begin
        imp_used_next[0] = 1'b1;
        imp_vec_next[0] = imp_grant_vec;
      end else begin
        imp_used_next[1] = 1'b1;
        imp_vec_next[1] = imp_grant_vec;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imp_accept <= 1'b0;
      imp_grant_vec <= 1'b0;
      imp_room <= 1'b0;
      imp_used <= 2'b00;
      imp_vec <= 2'b00;
    end else begin
      imp_grant_vec <= ~cx_imp_valid;
      imp_room <= &imp_ready;
      imp_accept <= ~(imp_used_next[0] & imp_used_next[1]);
      imp_used <= imp_used_next;
      imp_vec <= imp_vec_next;
    end
  end

  // Entry 0 drives the lanes and entry 1 is the skid slot. A free entry follows the push
  // bus in every cycle, so neither valid reaches the enables.
  always_ff @(posedge clk) begin
    if (imp_fire) begin
      imp_entry[0] <= imp_used[1] ? imp_entry[1] : imp_push_entry;
    end else if (!imp_used[0]) begin
      imp_entry[0] <= imp_push_entry;
    end
    if (imp_fire || !imp_used[1]) begin
      imp_entry[1] <= imp_push_entry;
    end
  end

  // The AND of the lanes' ready is registered, so imp_valid leaves flops and no lane's
  // ready reaches the lanes within a cycle. The lanes take every word offered.
  assign imp_valid = imp_used[0] & imp_room;
  assign imp_raw = imp_entry[0][IMP_BITS-1];
  assign imp_reg = imp_entry[0][IMP_BITS-2 -: 5];
  assign imp_word = imp_entry[0][IMP_BITS-7 -: 5];
  assign imp_data = imp_entry[0][BEAT_BITS-1:0];

  assign lsu_busy = desc_valid | ~load_idle | ~store_idle | exp_held | (|imp_vec) | vec_st_pending | vec_ld_pending;

endmodule
