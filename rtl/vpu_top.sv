// Kilim-VPU top level.
// The top holds the clock and reset roots of the three domains, the sequencer, context
// engine, load/store unit and result unit, the configuration ring node, the TAP with its
// BIST control, and the four lanes, which receive the same micro-operations in lockstep.
module vpu_top
  import vpu_pkg::*;
(
  // north edge
  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic [127:0]           op_data,
  input  logic                   ctx_valid,
  output logic                   ctx_ready,
  input  logic [ADDR_BITS-1:0]   ctx_save_base,
  input  logic [ADDR_BITS-1:0]   ctx_restore_base,
  input  logic                   ctx_fresh,
  output logic                   ctx_spill_busy,
  output logic                   ctx_spill_done,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_data,
  output logic [5:0]             res_status,
  input  logic                   clk,
  input  logic                   rst_n,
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
  output logic [BEAT_BITS/8-1:0] l2_st_mask,

  // south edge
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  input  logic [47:0]            ring_in_data,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,
  output logic [47:0]            ring_out_data,
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n,
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic core_clk;
  logic ring_clock;
  logic tap_clock;
  logic core_sync_n;
  logic core_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic ring_reset_n;
  logic tap_reset_n;

  // sequencer and lanes
  logic                 uop_valid;
  uop_t                 uop;
  logic [LANES-1:0]     lane_uop_ready;
  logic [LANES-1:0]     lane_uop_retire;
  logic [LANES-1:0]     lane_busy;

  // sequencer and context engine
  logic [GROUPS-1:0]    grp_need;
  logic [GROUPS-1:0]    grp_restored;
  logic [GROUPS-1:0]    grp_write;
  logic                 seq_idle;
  logic                 ctx_hold;
  logic [86:0]          hdr_state;
  logic                 hdr_load_valid;
  logic [86:0]          hdr_load;

  // sequencer and load/store unit
  logic                 mem_valid;
  logic                 mem_ready;
  logic [2:0]           mem_kind;
  logic [1:0]           mem_eew;
  logic [1:0]           mem_to_eew;
  logic [ADDR_BITS-1:0] mem_addr;
  logic [ADDR_BITS-1:0] mem_stride;
  logic [VL_BITS-1:0]   mem_elems;
  logic [10:0]          mem_skip;
  logic                 lsu_busy;

  // sequencer and result unit
  logic                 rq_valid;
  logic                 rq_ready;
  logic [1:0]           rq_kind;
  logic                 rq_fp;
  logic                 rq_illegal;
  logic [63:0]          rq_data;

  // context engine and load/store unit
  logic                 cx_st_valid;
  logic                 cx_st_ready;
  logic [ADDR_BITS-1:0] cx_st_addr;
  logic [BEAT_BITS-1:0] cx_st_data;
  logic                 cx_st_pending;
  logic                 cx_ld_valid;
  logic                 cx_ld_ready;
  logic [ADDR_BITS-1:0] cx_ld_addr;
  logic                 cx_rsp_valid;
  logic [BEAT_BITS-1:0] cx_rsp_data;
  logic                 cx_imp_valid;
  logic                 cx_imp_ready;
  logic [4:0]           cx_imp_reg;
  logic [4:0]           cx_imp_word;
  logic [BEAT_BITS-1:0] cx_imp_data;

  // lane import and export ports, lane L in the L-th slice of each bus
  logic                 imp_valid;
  logic [LANES-1:0]     imp_ready;
  logic                 imp_raw;
  logic [4:0]           imp_reg;
  logic [4:0]           imp_word;
  logic [BEAT_BITS-1:0] imp_data;
  logic [LANES-1:0]     imp_pending;
  logic                 exp_ready;
  logic [LANES-1:0]     exp_valid;
  logic [LANES-1:0]     exp_spill;
  logic [LANES-1:0][5:0] exp_entry;
  logic [BEAT_BITS-1:0] exp_data;
  logic [BEAT_BITS/8-1:0] exp_bytes;
  logic                 spl_valid;
  logic [LANES-1:0]     spl_ready;
  logic [2:0]           spl_group;
  logic                 spl_half;
  logic [LANES-1:0]     scl_valid;
  logic [32*LANES-1:0]  scl_data;
  logic [5*LANES-1:0]   fflags_set;
  logic [3*LANES-1:0]   fma_issued;

  // configuration and counters
  logic                 core_idle;
  logic                 cfg_hold;
  logic [2:0]           cfg_patience;
  logic                 cnt_busy;
  logic [4:0]           cnt_fma;
  logic                 cnt_spill;
  logic                 cnt_restore;
  logic                 restore_busy;

  // BIST
  logic [5:0]           bist_select;
  logic                 bist_run;
  logic [2:0]           bist_status;
  logic [LANES-1:0]     lane_bist_start;
  logic [2:0]           lane_bist_bank;
  logic [LANES-1:0]     lane_bist_busy;
  logic [LANES-1:0]     lane_bist_done;
  logic [LANES-1:0]     lane_bist_fail;
  logic                 bist_en;
  logic [1:0]           bist_sel;
  logic                 bist_ce;
  logic                 bist_we;
  logic [5:0]           bist_addr;
  logic [BEAT_BITS-1:0] bist_wdata;
  logic [BEAT_BITS-1:0] bist_rdata;

  // clock roots
  vpu_clock_mux u_core_clock_mux (
    .clk_func  (clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  vpu_clock_mux u_ring_clock_mux (
    .clk_func  (ring_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  vpu_clock_mux u_tap_clock_mux (
    .clk_func  (tck),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tap_clock)
  );

  // reset synchronisers
  vpu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_n)
  );

  vpu_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  vpu_reset_sync u_tap_reset_sync (
    .clk       (tap_clock),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_reset_n)
  );

  // The far lane is too far from the synchroniser for the release to arrive within a
  // cycle. Each lane therefore gets a reset flop of its own, placed next to it, and the
  // top's own units get one as well, so that all of them leave reset in the same cycle.
  vpu_reset_pipe u_top_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_sync_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vpu_reset_pipe u_lane0_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_sync_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n[0])
  );

  vpu_reset_pipe u_lane1_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_sync_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n[1])
  );

  vpu_reset_pipe u_lane2_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_sync_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n[2])
  );

  vpu_reset_pipe u_lane3_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_sync_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n[3])
  );

  // Units. Each of them holds the north port registers of its own channels: the
  // sequencer takes op_* into its input queue, the context engine ctx_*, the result unit
  // drives res_* and the load/store unit the L2 channels, all from flops. A second
  // register stage here would change what op_ready and ctx_ready mean at the pins and
  // cost the cycle that the 4-cycle answer to a vector-length setting needs.
  vpu_sequencer u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_data         (op_data),
    .uop_valid       (uop_valid),
    .uop             (uop),
    .lane_uop_ready  (lane_uop_ready),
    .lane_uop_retire (lane_uop_retire[0]),
    .lane_busy       (lane_busy),
    .grp_need        (grp_need),
    .grp_restored    (grp_restored),
    .grp_write       (grp_write),
    .seq_idle        (seq_idle),
    .ctx_hold        (ctx_hold),
    .hdr_state       (hdr_state),
    .hdr_load_valid  (hdr_load_valid),
    .hdr_load        (hdr_load),
    .mem_valid       (mem_valid),
    .mem_ready       (mem_ready),
    .mem_kind        (mem_kind),
    .mem_eew         (mem_eew),
    .mem_to_eew      (mem_to_eew),
    .mem_addr        (mem_addr),
    .mem_stride      (mem_stride),
    .mem_elems       (mem_elems),
    .mem_skip        (mem_skip),
    .lsu_busy        (lsu_busy),
    .rq_valid        (rq_valid),
    .rq_ready        (rq_ready),
    .rq_kind         (rq_kind),
    .rq_fp           (rq_fp),
    .rq_illegal      (rq_illegal),
    .rq_data         (rq_data),
    .core_idle       (core_idle),
    .cfg_hold        (cfg_hold),
    .cnt_busy        (cnt_busy)
  );

  vpu_context u_context (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .ctx_valid        (ctx_valid),
    .ctx_ready        (ctx_ready),
    .ctx_save_base    (ctx_save_base),
    .ctx_restore_base (ctx_restore_base),
    .ctx_fresh        (ctx_fresh),
    .ctx_spill_busy   (ctx_spill_busy),
    .ctx_spill_done   (ctx_spill_done),
    .grp_need         (grp_need),
    .grp_restored     (grp_restored),
    .grp_write        (grp_write),
    .seq_idle         (seq_idle),
    .ctx_hold         (ctx_hold),
    .hdr_state        (hdr_state),
    .hdr_load_valid   (hdr_load_valid),
    .hdr_load         (hdr_load),
    .cx_st_valid      (cx_st_valid),
    .cx_st_ready      (cx_st_ready),
    .cx_st_addr       (cx_st_addr),
    .cx_st_data       (cx_st_data),
    .cx_st_pending    (cx_st_pending),
    .cx_ld_valid      (cx_ld_valid),
    .cx_ld_ready      (cx_ld_ready),
    .cx_ld_addr       (cx_ld_addr),
    .cx_rsp_valid     (cx_rsp_valid),
    .cx_rsp_data      (cx_rsp_data),
    .cx_imp_valid     (cx_imp_valid),
    .cx_imp_ready     (cx_imp_ready),
    .cx_imp_reg       (cx_imp_reg),
    .cx_imp_word      (cx_imp_word),
    .cx_imp_data      (cx_imp_data),
    .exp_valid        (exp_valid),
    .exp_spill        (exp_spill),
    .exp_entry        (exp_entry),
    .exp_data         (exp_data),
    .spl_valid        (spl_valid),
    .spl_group        (spl_group),
    .spl_half         (spl_half),
    .spl_ready        (spl_ready),
    .imp_valid        (imp_valid),
    .imp_raw          (imp_raw),
    .imp_pending      (imp_pending),
    .bist_en          (bist_en),
    .bist_sel         (bist_sel),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_rdata       (bist_rdata),
    .restore_busy     (restore_busy),
    .cnt_spill        (cnt_spill),
    .cnt_restore      (cnt_restore)
  );

  vpu_lsu u_lsu (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .mem_valid       (mem_valid),
    .mem_ready       (mem_ready),
    .mem_kind        (mem_kind),
    .mem_eew         (mem_eew),
    .mem_to_eew      (mem_to_eew),
    .mem_addr        (mem_addr),
    .mem_stride      (mem_stride),
    .mem_elems       (mem_elems),
    .mem_skip        (mem_skip),
    .lsu_busy        (lsu_busy),
    .cx_st_valid     (cx_st_valid),
    .cx_st_ready     (cx_st_ready),
    .cx_st_addr      (cx_st_addr),
    .cx_st_data      (cx_st_data),
    .cx_st_pending   (cx_st_pending),
    .cx_ld_valid     (cx_ld_valid),
    .cx_ld_ready     (cx_ld_ready),
    .cx_ld_addr      (cx_ld_addr),
    .cx_rsp_valid    (cx_rsp_valid),
    .cx_rsp_data     (cx_rsp_data),
    .cx_imp_valid    (cx_imp_valid),
    .cx_imp_ready    (cx_imp_ready),
    .cx_imp_reg      (cx_imp_reg),
    .cx_imp_word     (cx_imp_word),
    .cx_imp_data     (cx_imp_data),
    .imp_valid       (imp_valid),
    .imp_ready       (imp_ready),
    .imp_raw         (imp_raw),
    .imp_reg         (imp_reg),
    .imp_word        (imp_word),
    .imp_data        (imp_data),
    .exp_ready       (exp_ready),
    .exp_valid       (exp_valid),
    .exp_spill       (exp_spill),
    .exp_data        (exp_data),
    .exp_bytes       (exp_bytes),
    .l2_ld_req_valid (l2_ld_req_valid),
    .l2_ld_req_ready (l2_ld_req_ready),
    .l2_ld_req_addr  (l2_ld_req_addr),
    .l2_ld_rsp_valid (l2_ld_rsp_valid),
    .l2_ld_rsp_ready (l2_ld_rsp_ready),
    .l2_ld_rsp_data  (l2_ld_rsp_data),
    .l2_st_req_valid (l2_st_req_valid),
    .l2_st_req_ready (l2_st_req_ready),
    .l2_st_req_addr  (l2_st_req_addr),
    .l2_st_data      (l2_st_data),
    .l2_st_mask      (l2_st_mask)
  );

  vpu_result u_result (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_kind    (rq_kind),
    .rq_fp      (rq_fp),
    .rq_illegal (rq_illegal),
    .rq_data    (rq_data),
    .scl_valid  (scl_valid),
    .scl_data   (scl_data),
    .fflags_set (fflags_set),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_status (res_status)
  );

  // configuration ring node
  assign cnt_fma = {2'b00, fma_issued[2:0]} + {2'b00, fma_issued[5:3]} + {2'b00, fma_issued[8:6]} +
                   {2'b00, fma_issued[11:9]};

  vpu_ring_node u_ring_node (
    .ring_clk        (ring_clock),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .core_idle       (core_idle),
    .cfg_hold        (cfg_hold),
    .cfg_patience    (cfg_patience),
    .cnt_busy        (cnt_busy),
    .cnt_fma         (cnt_fma),
    .cnt_spill       (cnt_spill),
    .cnt_restore     (cnt_restore),
    .spill_busy      (ctx_spill_busy),
    .restore_busy    (restore_busy)
  );

  // TAP and BIST control
  vpu_tap u_tap (
    .tck         (tap_clock),
    .trst_n      (tap_reset_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_select (bist_select),
    .bist_run    (bist_run),
    .bist_status (bist_status)
  );

  vpu_bist_ctrl u_bist_ctrl (
    .tck             (tap_clock),
    .trst_n          (tap_reset_n),
    .bist_select     (bist_select),
    .bist_run        (bist_run),
    .bist_status     (bist_status),
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .lane_bist_start (lane_bist_start),
    .lane_bist_bank  (lane_bist_bank),
    .lane_bist_busy  (lane_bist_busy),
    .lane_bist_done  (lane_bist_done),
    .lane_bist_fail  (lane_bist_fail),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata      (bist_rdata)
  );

  // Lanes. They are in lockstep, so lane 0 alone reports retirement to the sequencer.
  // Chain c enters lane c/10 at its scan_in and leaves at its scan_out; the scan step puts
  // the top's own segment in front of each lane chain.
  vpu_lane u_lane0 (
    .clk        (core_clk),
    .rst_n      (lane_rst_n[0]),
    .lane_id    (2'd0),
    .uop_valid  (uop_valid),
    .uop        (uop),
    .uop_ready  (lane_uop_ready[0]),
    .uop_retire (lane_uop_retire[0]),
    .lane_busy  (lane_busy[0]),
    .imp_valid  (imp_valid),
    .imp_ready  (imp_ready[0]),
    .imp_raw    (imp_raw),
    .imp_reg    (imp_reg),
    .imp_word   (imp_word),
    .imp_data   (imp_data[63:0]),
    .imp_pending (imp_pending[0]),
    .exp_ready  (exp_ready),
    .exp_valid  (exp_valid[0]),
    .exp_spill  (exp_spill[0]),
    .exp_entry  (exp_entry[0]),
    .exp_data   (exp_data[63:0]),
    .exp_bytes  (exp_bytes[7:0]),
    .spl_valid  (spl_valid),
    .spl_ready  (spl_ready[0]),
    .spl_group  (spl_group),
    .spl_half   (spl_half),
    .patience   (cfg_patience),
    .scl_valid  (scl_valid[0]),
    .scl_data   (scl_data[31:0]),
    .fflags_set (fflags_set[4:0]),
    .fma_issued (fma_issued[2:0]),
    .bist_start (lane_bist_start[0]),
    .bist_bank  (lane_bist_bank),
    .bist_busy  (lane_bist_busy[0]),
    .bist_done  (lane_bist_done[0]),
    .bist_fail  (lane_bist_fail[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:0]),
    .scan_out   (scan_out[9:0])
  );

  vpu_lane u_lane1 (
    .clk        (core_clk),
    .rst_n      (lane_rst_n[1]),
    .lane_id    (2'd1),
    .uop_valid  (uop_valid),
    .uop        (uop),
    .uop_ready  (lane_uop_ready[1]),
    .uop_retire (lane_uop_retire[1]),
    .lane_busy  (lane_busy[1]),
    .imp_valid  (imp_valid),
    .imp_ready  (imp_ready[1]),
    .imp_raw    (imp_raw),
    .imp_reg    (imp_reg),
    .imp_word   (imp_word),
    .imp_data   (imp_data[127:64]),
    .imp_pending (imp_pending[1]),
    .exp_ready  (exp_ready),
    .exp_valid  (exp_valid[1]),
    .exp_spill  (exp_spill[1]),
    .exp_entry  (exp_entry[1]),
    .exp_data   (exp_data[127:64]),
    .exp_bytes  (exp_bytes[15:8]),
    .spl_valid  (spl_valid),
    .spl_ready  (spl_ready[1]),
    .spl_group  (spl_group),
    .spl_half   (spl_half),
    .patience   (cfg_patience),
    .scl_valid  (scl_valid[1]),
    .scl_data   (scl_data[63:32]),
    .fflags_set (fflags_set[9:5]),
    .fma_issued (fma_issued[5:3]),
    .bist_start (lane_bist_start[1]),
    .bist_bank  (lane_bist_bank),
    .bist_busy  (lane_bist_busy[1]),
    .bist_done  (lane_bist_done[1]),
    .bist_fail  (lane_bist_fail[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:10]),
    .scan_out   (scan_out[19:10])
  );

  vpu_lane u_lane2 (
    .clk        (core_clk),
    .rst_n      (lane_rst_n[2]),
    .lane_id    (2'd2),
    .uop_valid  (uop_valid),
    .uop        (uop),
    .uop_ready  (lane_uop_ready[2]),
    .uop_retire (lane_uop_retire[2]),
    .lane_busy  (lane_busy[2]),
    .imp_valid  (imp_valid),
    .imp_ready  (imp_ready[2]),
    .imp_raw    (imp_raw),
    .imp_reg    (imp_reg),
    .imp_word   (imp_word),
    .imp_data   (imp_data[191:128]),
    .imp_pending (imp_pending[2]),
    .exp_ready  (exp_ready),
    .exp_valid  (exp_valid[2]),
    .exp_spill  (exp_spill[2]),
    .exp_entry  (exp_entry[2]),
    .exp_data   (exp_data[191:128]),
    .exp_bytes  (exp_bytes[23:16]),
    .spl_valid  (spl_valid),
    .spl_ready  (spl_ready[2]),
    .spl_group  (spl_group),
    .spl_half   (spl_half),
    .patience   (cfg_patience),
    .scl_valid  (scl_valid[2]),
    .scl_data   (scl_data[95:64]),
    .fflags_set (fflags_set[14:10]),
    .fma_issued (fma_issued[8:6]),
    .bist_start (lane_bist_start[2]),
    .bist_bank  (lane_bist_bank),
    .bist_busy  (lane_bist_busy[2]),
    .bist_done  (lane_bist_done[2]),
    .bist_fail  (lane_bist_fail[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:20]),
    .scan_out   (scan_out[29:20])
  );

  vpu_lane u_lane3 (
    .clk        (core_clk),
    .rst_n      (lane_rst_n[3]),
    .lane_id    (2'd3),
    .uop_valid  (uop_valid),
    .uop        (uop),
    .uop_ready  (lane_uop_ready[3]),
    .uop_retire (lane_uop_retire[3]),
    .lane_busy  (lane_busy[3]),
    .imp_valid  (imp_valid),
    .imp_ready  (imp_ready[3]),
    .imp_raw    (imp_raw),
    .imp_reg    (imp_reg),
    .imp_word   (imp_word),
    .imp_data   (imp_data[255:192]),
    .imp_pending (imp_pending[3]),
    .exp_ready  (exp_ready),
    .exp_valid  (exp_valid[3]),
    .exp_spill  (exp_spill[3]),
    .exp_entry  (exp_entry[3]),
    .exp_data   (exp_data[255:192]),
    .exp_bytes  (exp_bytes[31:24]),
    .spl_valid  (spl_valid),
    .spl_ready  (spl_ready[3]),
    .spl_group  (spl_group),
    .spl_half   (spl_half),
    .patience   (cfg_patience),
    .scl_valid  (scl_valid[3]),
    .scl_data   (scl_data[127:96]),
    .fflags_set (fflags_set[19:15]),
    .fma_issued (fma_issued[11:9]),
    .bist_start (lane_bist_start[3]),
    .bist_bank  (lane_bist_bank),
    .bist_busy  (lane_bist_busy[3]),
    .bist_done  (lane_bist_done[3]),
    .bist_fail  (lane_bist_fail[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:30]),
    .scan_out   (scan_out[39:30])
  );

  // Lockstep of the four lanes: they retire, take spill halves, export spill words and
  // return scalars together, and pick the same spill entry in every cycle. The checks are
  // held off by the reset pin itself, since every flop behind it starts unknown.
  assert property (@(posedge core_clk) disable iff (!rst_n)
                   lane_uop_retire == {LANES{lane_uop_retire[0]}});
  assert property (@(posedge core_clk) disable iff (!rst_n)
                   (spl_ready == '0) || (spl_ready == '1));
  assert property (@(posedge core_clk) disable iff (!rst_n)
                   (scl_valid == '0) || (scl_valid == '1));
  assert property (@(posedge core_clk) disable iff (!rst_n)
                   !(exp_valid[0] & exp_spill[0])
                   || (((exp_valid & exp_spill) == '1) && (exp_entry[1] == exp_entry[0])
                       && (exp_entry[2] == exp_entry[0]) && (exp_entry[3] == exp_entry[0])));

endmodule
