// L2 port of the load/store unit: the request port registers of both channels, the
// choice between the context engine (first) and vector traffic, and the record of who
// owns each outstanding load. Responses carry no tag, so each one goes to the owner at
// the head of the record, and l2_ld_rsp_ready is raised only when that owner has room.
// A request reaches the pins only after every older request of the other channel has
// been accepted by L2, which keeps loads and stores to one address in order.
module vpu_lsu_arbiter
  import vpu_pkg::*;
#(
  parameter int OWN_DEPTH = 32,
  parameter int VEC_DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cx_ld_valid,
  output logic                   cx_ld_ready,
  input  logic [ADDR_BITS-1:0]   cx_ld_addr,
  input  logic                   cx_st_valid,
  output logic                   cx_st_ready,
  input  logic [ADDR_BITS-1:0]   cx_st_addr,
  input  logic [BEAT_BITS-1:0]   cx_st_data,
  output logic                   cx_rsp_valid,
  output logic [BEAT_BITS-1:0]   cx_rsp_data,

  input  logic                   vec_ld_valid,
  output logic                   vec_ld_ready,
  input  logic [ADDR_BITS-1:0]   vec_ld_addr,
  input  logic [5:0]             vec_ld_tag,
  input  logic                   vec_st_valid,
  output logic                   vec_st_ready,
  input  logic [ADDR_BITS-1:0]   vec_st_addr,
  input  logic [BEAT_BITS-1:0]   vec_st_data,
  input  logic [BEAT_BITS/8-1:0] vec_st_mask,
  output logic                   vec_rsp_valid,
  input  logic                   vec_rsp_ready,
  output logic [BEAT_BITS-1:0]   vec_rsp_data,
  output logic [5:0]             vec_rsp_tag,
  output logic                   vec_st_pending,
  output logic                   cx_st_pending,
  output logic                   vec_ld_pending,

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

  localparam int OWN_BITS = $clog2(OWN_DEPTH);
  localparam int VEC_BITS = $clog2(VEC_DEPTH);
  localparam int ST_BITS = ADDR_BITS + BEAT_BITS + BEAT_BITS / 8;

  // Context requests go first. The choice for the next cycle is made from this cycle's
  // context valid, so neither side's ready depends on the other side's valid.
  logic                 ld_grant_vec;
  logic                 st_grant_vec;
  logic                 ld_room;
  logic                 st_room;
  logic                 ld_push;
  logic                 st_push;
  logic [ADDR_BITS-1:0] ld_push_addr;
  logic [ST_BITS-1:0]   st_push_entry;
  logic [ST_BITS-1:0]   st_entry;
  logic                 ld_fire;
  logic                 st_fire;
  logic [1:0]           ld_count;
  logic [1:0]           st_count;
  logic                 ld_vec_pending;
  logic                 own_room;

  // ownership record
  logic                 own_cx [OWN_DEPTH];
  logic [5:0]           own_tag [OWN_DEPTH];
  logic [OWN_BITS-1:0]  own_wr;
  logic [OWN_BITS-1:0]  own_rd;
  logic [OWN_BITS-1:0]  own_rd_next;
  logic [OWN_BITS:0]    own_count;
  logic [OWN_BITS:0]    own_count_next;
  logic [OWN_BITS:0]    own_waiting;
  logic                 head_cx;
  logic [5:0]           head_tag;

  // response capture and vector response buffer
  logic                 rsp_held;
  logic [BEAT_BITS-1:0] rsp_data;
  logic                 rsp_xfer;
  logic                 rsp_vec;
  logic                 rsp_ready_next;
  logic [BEAT_BITS-1:0] vf_data [VEC_DEPTH];
  logic [5:0]           vf_tag [VEC_DEPTH];
  logic [VEC_BITS-1:0]  vf_wr;
  logic [VEC_BITS-1:0]  vf_rd;
  logic [VEC_BITS:0]    vf_count;
  logic [VEC_BITS:0]    vf_count_next;
  logic                 vf_push;
  logic                 vf_pop;
  logic                 vf_bypass;
  logic                 next_room;
  logic                 after_room;
  logic                 next_vec;

  assign ld_push = (cx_ld_valid & cx_ld_ready) | (vec_ld_valid & vec_ld_ready);
  assign ld_push_addr = ld_grant_vec ? vec_ld_addr : cx_ld_addr;
  assign st_push = (cx_st_valid & cx_st_ready) | (vec_st_valid & vec_st_ready);
  assign st_push_entry = st_grant_vec ? {vec_st_addr, vec_st_data, vec_st_mask} : {cx_st_addr, cx_st_data, {BEAT_BITS/8{1'b1}}};

  vpu_lsu_l2_port #(
    .WIDTH(ADDR_BITS),
    .OTHER_FIRST(1'b1)
  ) u_load_port (
    .clk(clk),
    .rst_n(rst_n),
    .push(ld_push),
    .push_entry(ld_push_addr),
    .push_vec(ld_grant_vec),
    .room(ld_room),
    .go(l2_ld_req_valid),
    .pin_ready(l2_ld_req_ready),
    .entry(l2_ld_req_addr),
    .fire(ld_fire),
    .count(ld_count),
    .vec_pending(ld_vec_pending),
    .cx_pending(),
    .other_fire(st_fire),
    .other_count(st_count),
    .other_push(st_push)
  );

  vpu_lsu_l2_port #(
    .WIDTH(ST_BITS),
    .OTHER_FIRST(1'b0)
  ) u_store_port (
    .clk(clk),
    .rst_n(rst_n),
    .push(st_push),
    .push_entry(st_push_entry),
    .push_vec(st_grant_vec),
    .room(st_room),
    .go(l2_st_req_valid),
    .pin_ready(l2_st_req_ready),
    .entry(st_entry),
    .fire(st_fire),
    .count(st_count),
    .vec_pending(vec_st_pending),
    .cx_pending(cx_st_pending),
    .other_fire(ld_fire),
    .other_count(ld_count),
    .other_push(ld_push)
  );

  assign l2_st_req_addr = st_entry[ST_BITS-1 -: ADDR_BITS];
  assign l2_st_data = st_entry[BEAT_BITS/8 +: BEAT_BITS];
  assign l2_st_mask = st_entry[BEAT_BITS/8-1:0];

  assign cx_ld_ready = ld_room & own_room & ~ld_grant_vec;
  assign vec_ld_ready = ld_room & own_room & ld_grant_vec;
  assign cx_st_ready = st_room & ~st_grant_vec;
  assign vec_st_ready = st_room & st_grant_vec;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_grant_vec <= 1'b0;
      st_grant_vec <= 1'b0;
    end else begin
      ld_grant_vec <= ~cx_ld_valid;
      st_grant_vec <= ~cx_st_valid;
    end
  end

  // ownership record
  assign own_rd_next = own_rd + OWN_BITS'(rsp_held);
  assign own_count_next = own_count + (OWN_BITS+1)'(ld_push) - (OWN_BITS+1)'(rsp_held);

  // response routing
  assign rsp_xfer = l2_ld_rsp_valid & l2_ld_rsp_ready;
  assign rsp_vec = rsp_held & ~head_cx;
  assign cx_rsp_valid = rsp_held & head_cx;
  assign cx_rsp_data = rsp_data;

  assign vec_rsp_valid = (vf_count != '0) | rsp_vec;
  assign vec_rsp_data = (vf_count != '0) ? vf_data[vf_rd] : rsp_data;
  assign vec_rsp_tag = (vf_count != '0) ? vf_tag[vf_rd] : head_tag;
  assign vf_pop = vec_rsp_ready & (vf_count != '0);
  assign vf_bypass = vec_rsp_ready & (vf_count == '0) & rsp_vec;
  assign vf_push = rsp_vec & ~vf_bypass;
  assign vf_count_next = vf_count + (VEC_BITS+1)'(vf_push) - (VEC_BITS+1)'(vf_pop);

  // Ready for the next cycle's response. Its owner is the entry after the one just
  // captured, if a response is taken this cycle, so both cases are prepared and the
  // response valid pin only selects between them. A load entered in this cycle cannot
  // be answered in the next one, so this cycle's entry is left out.
  assign next_vec = ~own_cx[own_rd_next];
  assign next_room = (vf_count_next + (VEC_BITS+1)'(1)) <= (VEC_BITS+1)'(VEC_DEPTH);
  assign after_room = (vf_count_next + (VEC_BITS+1)'(next_vec) + (VEC_BITS+1)'(1)) <= (VEC_BITS+1)'(VEC_DEPTH);
  assign own_waiting = own_count - (OWN_BITS+1)'(rsp_held);

  always_comb begin
    logic ok_now;
    logic ok_after;
    ok_now = (own_waiting >= (OWN_BITS+1)'(1)) & (~next_vec | next_room);
    ok_after = (own_waiting >= (OWN_BITS+1)'(2)) & (own_cx[own_rd_next + OWN_BITS'(1)] | after_room);
    rsp_ready_next = rsp_xfer ? ok_after : ok_now;
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_room <= 1'b0;
      head_cx <= 1'b0;
      for (int i = 0; i < OWN_DEPTH; i++) begin
        own_cx[i] <= 1'b0;
      end
      own_wr <= '0;
      own_rd <= '0;
      own_count <= '0;
      rsp_held <= 1'b0;
      l2_ld_rsp_ready <= 1'b0;
      vf_wr <= '0;
      vf_rd <= '0;
      vf_count <= '0;
    end else begin
      own_room <= own_count_next < (OWN_BITS+1)'(OWN_DEPTH);
      if (ld_push) begin
        own_cx[own_wr] <= ~ld_grant_vec;
        own_wr <= own_wr + OWN_BITS'(1);
      end
      own_rd <= own_rd_next;
      head_cx <= own_cx[own_rd_next];
      own_count <= own_count_next;
      rsp_held <= rsp_xfer;
      l2_ld_rsp_ready <= rsp_ready_next;
      if (vf_push) begin
        vf_wr <= (vf_wr == VEC_BITS'(VEC_DEPTH - 1)) ? '0 : vf_wr + VEC_BITS'(1);
      end
      if (vf_pop) begin
        vf_rd <= (vf_rd == VEC_BITS'(VEC_DEPTH - 1)) ? '0 : vf_rd + VEC_BITS'(1);
      end
      vf_count <= vf_count_next;
    end
  end

  // The head entry is read a cycle ahead. When the record runs empty, the entry written
  // in the same cycle is read stale, but no response can be captured for it before the
  // next read.
  always_ff @(posedge clk) begin
    head_tag <= own_tag[own_rd_next];
  end

  // data registers
  always_ff @(posedge clk) begin
    rsp_data <= l2_ld_rsp_data;
    if (ld_push) begin
      own_tag[own_wr] <= vec_ld_tag;
    end
    if (vf_push) begin
      vf_data[vf_wr] <= rsp_data;
      vf_tag[vf_wr] <= head_tag;
    end
  end

  assign vec_ld_pending = ld_vec_pending;

endmodule
