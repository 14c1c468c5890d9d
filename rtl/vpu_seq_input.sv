// Operation channel port of the sequencer: joins one or two beats into an operation
// and holds up to two operations for the decoder, the oldest always in the head
// register so that the decoder reads it without a multiplexer. An operation whose
// first beat is taken while a context switch is pending is marked, and it waits
// behind the switch until that switch loads the incoming header. From that cycle on
// it counts as busy, even if the next switch request is already up.
module vpu_seq_input
  import vpu_pkg::*;
  import vpu_seq_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  input  logic           op_valid,
  output logic           op_ready,
  input  logic [127:0]   op_data,

  input  logic           ctx_hold,
  input  logic           hdr_load_valid,
  input  logic           cfg_hold,
  output logic           core_idle,

  output logic           head_valid,
  output op_beat_t       head,
  input  logic           head_pop,
  output logic           busy
);

  logic        take;
  logic        half;
  logic        half_after;
  logic [31:0] first_instr;
  logic [63:0] first_rs1;
  logic [31:0] first_rs2;
  logic [2:0]  frm;
  logic        done;
  logic        done_after;
  op_beat_t    beat_op;

  // head and skid slots
  op_beat_t    skid;
  logic        head_full;
  logic        skid_full;
  logic        head_after;
  logic        skid_after;
  logic        head_held;
  logic        skid_held;
  logic        half_held;
  logic        to_head;
  logic        to_skid;
  logic        move;
  logic        head_full_next;
  logic        skid_full_next;
  logic        half_next;

  assign take = op_valid & op_ready;

  // Marks still standing after this cycle. Every mark waits for the same switch, because a
  // first beat is taken under ctx_hold only in the cycle that ctx_valid rises on an idle
  // engine, so the next header load ends all of them.
  assign head_held = head_after & ~hdr_load_valid;
  assign skid_held = skid_after & ~hdr_load_valid;
  assign half_held = half_after & ~hdr_load_valid;

  // an operation completes with a single beat or with its second beat
  assign done = take & (half | ~op_data[1]);
  assign done_after = half ? half_held : ctx_hold;
  assign half_next = take ? (~half & op_data[1]) : half;

  always_comb begin
    if (half) begin
      beat_op.instr = first_instr;
      beat_op.rs1 = first_rs1;
      beat_op.rs2 = {op_data[31:0], first_rs2};
      beat_op.frm = op_data[34:32];
      beat_op.vstart = {1'b0, op_data[47:35]};
    end else begin
      beat_op.instr = {op_data[31:2], 2'b11};
      beat_op.rs1 = op_data[95:32];
      beat_op.rs2 = {{32{op_data[127]}}, op_data[127:96]};
      beat_op.frm = frm;
      beat_op.vstart = '0;
    end
  end

  // Slot writes depend on op_ready and the queue state only, never on op_valid: a
  // free slot may take a beat that is not offered, and only its valid bit stays low.
  assign move = head_pop & skid_full;
  assign to_head = op_ready & ~skid_full & (~head_full | head_pop);
  assign to_skid = op_ready & ((head_full & ~head_pop) | skid_full);

  always_ff @(posedge clk) begin
    if (op_ready & ~half) begin
      first_instr <= {op_data[31:2], 2'b11};
      first_rs1 <= op_data[95:32];
      first_rs2 <= op_data[127:96];
    end
    if (move) begin
      head <= skid;
    end else if (to_head) begin
      head <= beat_op;
    end
    if (to_skid) begin
      skid <= beat_op;
    end
  end

  assign head_full_next = move | (to_head & done) | (head_full & ~head_pop);
  assign skid_full_next = (to_skid & done) | (skid_full & ~move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      half_after <= 1'b0;
      frm <= 3'd0;
      head_full <= 1'b0;
      skid_full <= 1'b0;
      head_after <= 1'b0;
      skid_after <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      half <= half_next;
      if (take & ~half) begin
        half_after <= ctx_hold;
      end else begin
        half_after <= half_held;
      end
      if (take & half) begin
        frm <= op_data[34:32];
      end
      head_full <= head_full_next;
      skid_full <= skid_full_next;
      head_after <= head_held;
      skid_after <= skid_held;
      if (move) begin
        head_after <= skid_held;
      end else if (to_head & done) begin
        head_after <= done_after;
      end
      if (to_skid & done) begin
        skid_after <= done_after;
      end
      op_ready <= ~skid_full_next & (half_next | (~ctx_hold & ~cfg_hold));
    end
  end

  // A marked head waits until the switch has loaded the incoming header.
  assign head_valid = head_full & ~head_after;

  // Configuration is applied only in a cycle that can take no beat.
  assign core_idle = ~half & ~op_ready;

  // Operations ahead of a pending switch, and held ones from the cycle their header is
  // loaded. seq_idle and ctx_ready are flops, so a held operation left out of busy in that
  // cycle would let the next switch be taken while it is in the front stages.
  assign busy = (head_full & ~head_held) | (skid_full & ~skid_held) | (half & ~half_held)
              | (take & ~ctx_hold);

endmodule
