// Sequencer: takes operations from the operation channel, keeps vtype, vl and the
// register tags, answers vector-length settings, plans reshuffles and broadcasts
// micro-operations to the lanes. Operations flow through the beat queue, two decode
// stages and the issue stage; each stage holds operations in order, so result
// requests and micro-operations leave in operation order.
module vpu_sequencer
  import vpu_pkg::*;
  import vpu_seq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // operation channel
  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic [127:0]         op_data,

  // lanes
  output logic                 uop_valid,
  output uop_t                 uop,
  input  logic [LANES-1:0]     lane_uop_ready,
  input  logic                 lane_uop_retire,
  input  logic [LANES-1:0]     lane_busy,

  // context engine
  output logic [GROUPS-1:0]    grp_need,
  input  logic [GROUPS-1:0]    grp_restored,
  output logic [GROUPS-1:0]    grp_write,
  output logic                 seq_idle,
  input  logic                 ctx_hold,
  output logic [86:0]          hdr_state,
  input  logic                 hdr_load_valid,
  input  logic [86:0]          hdr_load,

  // load/store unit
  output logic                 mem_valid,
  input  logic                 mem_ready,
  output logic [2:0]           mem_kind,
  output logic [1:0]           mem_eew,
  output logic [1:0]           mem_to_eew,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [ADDR_BITS-1:0] mem_stride,
  output logic [VL_BITS-1:0]   mem_elems,
  output logic [10:0]          mem_skip,
  input  logic                 lsu_busy,

  // result return
  output logic                 rq_valid,
  input  logic                 rq_ready,
  output logic [1:0]           rq_kind,
  output logic                 rq_fp,
  output logic                 rq_illegal,
  output logic [63:0]          rq_data,

  // configuration ring, core side
  output logic                 core_idle,
  input  logic                 cfg_hold,
  output logic                 cnt_busy
);

  logic     head_valid;
  op_beat_t head;
  logic     head_pop;
  logic     input_busy;
  logic     plan_valid;
  logic     plan_ready;
  plan_t    plan;
  logic     front_busy;
  logic     issue_busy;

  vpu_seq_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .ctx_hold   (ctx_hold),
    .hdr_load_valid (hdr_load_valid),
    .cfg_hold   (cfg_hold),
    .core_idle  (core_idle),
    .head_valid (head_valid),
    .head       (head),
    .head_pop   (head_pop),
    .busy       (input_busy)
  );

  vpu_seq_front u_front (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head           (head),
    .head_pop       (head_pop),
    .rq_valid       (rq_valid),
    .rq_ready       (rq_ready),
    .rq_kind        (rq_kind),
    .rq_fp          (rq_fp),
    .rq_illegal     (rq_illegal),
    .rq_data        (rq_data),
    .plan_valid     (plan_valid),
    .plan_ready     (plan_ready),
    .plan           (plan),
    .hdr_state      (hdr_state),
    .hdr_load_valid (hdr_load_valid),
    .hdr_load       (hdr_load),
    .busy           (front_busy)
  );

  vpu_seq_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .plan_valid      (plan_valid),
    .plan_ready      (plan_ready),
    .plan            (plan),
    .uop_valid       (uop_valid),
    .uop             (uop),
    .lane_uop_ready  (lane_uop_ready),
    .lane_uop_retire (lane_uop_retire),
    .mem_valid       (mem_valid),
    .mem_ready       (mem_ready),
    .mem_kind        (mem_kind),
    .mem_eew         (mem_eew),
    .mem_to_eew      (mem_to_eew),
    .mem_addr        (mem_addr),
    .mem_stride      (mem_stride),
    .mem_elems       (mem_elems),
    .mem_skip        (mem_skip),
    .grp_need        (grp_need),
    .grp_restored    (grp_restored),
    .grp_write       (grp_write),
    .busy            (issue_busy)
  );

  // Idle counts a beat taken this cycle, so a switch seen one cycle later never
  // passes an operation that came before it. Nothing is in flight after a reset, and
  // op_ready is low in the first cycle, so idle starts high and CYCLES counts nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_idle <= 1'b1;
    end else begin
      seq_idle <= ~(input_busy | front_busy | issue_busy | (|lane_busy) | lsu_busy);
    end
  end

  assign cnt_busy = ~seq_idle;

endmodule
