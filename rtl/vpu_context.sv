// Context engine: keeps a dirty and a restored bit for each of the eight groups and
// runs the context switch. A switch is taken only when the sequencer is idle and no
// spill or restore runs. It writes the outgoing header, reads the incoming one (unless
// the context is fresh) and hands it to the sequencer, then spills the dirty groups in
// the background and restores each group of the incoming context on its first use.
module vpu_context
  import vpu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // context switch port
  input  logic                        ctx_valid,
  output logic                        ctx_ready,
  input  logic [ADDR_BITS-1:0]        ctx_save_base,
  input  logic [ADDR_BITS-1:0]        ctx_restore_base,
  input  logic                        ctx_fresh,
  output logic                        ctx_spill_busy,
  output logic                        ctx_spill_done,

  // sequencer
  input  logic [GROUPS-1:0]           grp_need,
  output logic [GROUPS-1:0]           grp_restored,
  input  logic [GROUPS-1:0]           grp_write,
  input  logic                        seq_idle,
  output logic                        ctx_hold,
  input  logic [86:0]                 hdr_state,
  output logic                        hdr_load_valid,
  output logic [86:0]                 hdr_load,

  // load/store unit
  output logic                        cx_st_valid,
  input  logic                        cx_st_ready,
  output logic [ADDR_BITS-1:0]        cx_st_addr,
  output logic [BEAT_BITS-1:0]        cx_st_data,
  input  logic                        cx_st_pending,
  output logic                        cx_ld_valid,
  input  logic                        cx_ld_ready,
  output logic [ADDR_BITS-1:0]        cx_ld_addr,
  input  logic                        cx_rsp_valid,
  input  logic [BEAT_BITS-1:0]        cx_rsp_data,
  output logic                        cx_imp_valid,
  input  logic                        cx_imp_ready,
  output logic [4:0]                  cx_imp_reg,
  output logic [4:0]                  cx_imp_word,
  output logic [BEAT_BITS-1:0]        cx_imp_data,

  // lanes
  input  logic [LANES-1:0]            exp_valid,
  input  logic [LANES-1:0]            exp_spill,
  input  logic [LANES-1:0][5:0]       exp_entry,
  input  logic [LANES-1:0][63:0]      exp_data,
  output logic                        spl_valid,
  output logic [2:0]                  spl_group,
  output logic                        spl_half,
  input  logic [LANES-1:0]            spl_ready,
  input  logic                        imp_valid,
  input  logic                        imp_raw,
  input  logic [LANES-1:0]            imp_pending,

  // staging buffer test, buffer s = bist_sel
  input  logic                        bist_en,
  input  logic [1:0]                  bist_sel,
  input  logic                        bist_ce,
  input  logic                        bist_we,
  input  logic [5:0]                  bist_addr,
  input  logic [BEAT_BITS-1:0]        bist_wdata,
  output logic [BEAT_BITS-1:0]        bist_rdata,

  // status and counters
  output logic                        restore_busy,
  output logic                        cnt_spill,
  output logic                        cnt_restore
);

  typedef enum logic [2:0] {
    SW_IDLE = 3'd0,
    SW_HEADER = 3'd1,
    SW_READ = 3'd2,
    SW_WAIT = 3'd3,
    SW_LOAD = 3'd4
  } switch_e;

  // A fresh context: vill set, vl zero, every tag at 8 bits.
  localparam logic [86:0] FRESH_HEADER = {14'd0, 1'b1, 8'd0, 64'd0};

  switch_e                 sw;
  logic                    take;
  logic                    fresh;
  logic [ADDR_BITS-1:0]    save_base;
  logic [ADDR_BITS-1:0]    restore_base;
  logic [86:0]             header;
  logic [GROUPS-1:0]       dirty;
  logic [GROUPS-1:0]       restored;

  logic                    spill_start;
  logic [GROUPS-1:0]       group_read;
  logic [GROUPS-1:0]       draining;
  logic                    header_stored;
  logic                    restore_start;
  logic [GROUPS-1:0]       fresh_restore;
  logic [GROUPS-1:0]       restore_open;
  logic [2:0]              restore_pick;
  logic                    restore_done;
  logic [2:0]              restore_group;
  logic                    restore_ld_valid;
  logic [ADDR_BITS-1:0]    restore_ld_addr;
  logic                    lane_taken;
  logic                    lane_pending;

  logic [1:0]              spill_bist_en;
  logic [1:0]              restore_bist_en;
  logic [1:0][BEAT_BITS-1:0] spill_bist_rdata;
  logic [1:0][BEAT_BITS-1:0] restore_bist_rdata;

  // switch handshake
  assign take = ctx_valid & ctx_ready;
  assign ctx_hold = ctx_valid | (sw != SW_IDLE);
  assign spill_start = take;
  assign grp_restored = restored;

  // header read, after the outgoing header is in L2
  assign cx_ld_valid = (sw == SW_READ) | restore_ld_valid;
  assign cx_ld_addr = (sw == SW_READ) ? restore_base : restore_ld_addr;

  always_ff @(posedge clk) begin
    if (take) begin
      save_base <= ctx_save_base;
      restore_base <= ctx_restore_base;
      header <= hdr_state;
    end
    if (take & ctx_fresh) begin
      hdr_load <= FRESH_HEADER;
    end else if ((sw == SW_WAIT) & cx_rsp_valid) begin
      hdr_load <= cx_rsp_data[86:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw <= SW_IDLE;
      ctx_ready <= 1'b0;
      fresh <= 1'b1;
      hdr_load_valid <= 1'b0;
      dirty <= '1;
      restored <= '1;
    end else begin
      ctx_ready <= (sw == SW_IDLE) & ctx_valid & ~ctx_ready & seq_idle & ~ctx_spill_busy & ~restore_busy;
      hdr_load_valid <= 1'b0;
      case (sw)
        SW_IDLE: begin
          if (take) begin
            fresh <= ctx_fresh;
            if (ctx_fresh) begin
              hdr_load_valid <= 1'b1;
              sw <= SW_LOAD;
            end else begin
              sw <= SW_HEADER;
            end
          end
        end
        SW_HEADER: begin
          if (header_stored) begin
            sw <= SW_READ;
          end
        end
        SW_READ: begin
          if (cx_ld_ready) begin
            sw <= SW_WAIT;
          end
        end
        SW_WAIT: begin
          if (cx_rsp_valid) begin
            hdr_load_valid <= 1'b1;
            sw <= SW_LOAD;
          end
        end
        default: sw <= SW_IDLE;
      endcase

      // group bits: a switch clears every restored bit, and a restore sets one
      dirty <= (dirty | grp_write | fresh_restore) & ~group_read;
      if (take) begin
        restored <= '0;
      end else begin
        restored <= restored | fresh_restore | (restore_done ? (GROUPS'(1) << restore_group) : '0);
      end
    end
  end

  // spill
  vpu_ctx_spill u_spill (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (spill_start),
    .save_base     (save_base),
    .header        (header),
    .spill_busy    (ctx_spill_busy),
    .spill_done    (ctx_spill_done),
    .candidates    (dirty & ~restored),
    .need          (grp_need),
    .group_read    (group_read),
    .draining      (draining),
    .spl_valid     (spl_valid),
    .spl_group     (spl_group),
    .spl_half      (spl_half),
    .spl_ready     (spl_ready),
    .exp_valid     (exp_valid[0] & exp_spill[0]),
    .exp_entry     (exp_entry[0]),
    .exp_data      (exp_data),
    .cx_st_valid   (cx_st_valid),
    .cx_st_ready   (cx_st_ready),
    .cx_st_addr    (cx_st_addr),
    .cx_st_data    (cx_st_data),
    .cx_st_pending (cx_st_pending),
    .beat_stored   (cnt_spill),
    .header_stored (header_stored),
    .bist_en       (spill_bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (spill_bist_rdata)
  );

  // A fresh context restores a group on first use without loading it, once the
  // outgoing context's words have been read out. The group is marked dirty as well, so
  // that whatever the context reads there is saved at the next switch and reads back
  // the same. After rst_n every group counts as restored and dirty in the same way.
  assign fresh_restore = (fresh & ~ctx_ready) ? (grp_need & ~restored & ~dirty) : '0;

  // Restore a group on first use, after its spill has read every word and its last
  // spill beat is in L2, so that a save area shared with the restore area stays in order.
  assign restore_open = grp_need & ~restored & ~dirty & ~draining;
  assign restore_start = (sw == SW_IDLE) & ~fresh & ~restore_busy & ~restore_done & (restore_open != '0);

  always_comb begin
    restore_pick = 3'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (restore_open[g]) begin
        restore_pick = 3'(g);
      end
    end
  end

  assign lane_taken = imp_valid & imp_raw;
  assign cnt_restore = lane_taken;

  // pending restore words of the four lanes, registered because the lanes are far
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pending <= 1'b0;
    end else begin
      lane_pending <= |imp_pending;
    end
  end

  vpu_ctx_restore u_restore (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (restore_start),
    .start_group  (restore_pick),
    .restore_base (restore_base),
    .busy         (restore_busy),
    .done         (restore_done),
    .group        (restore_group),
    .cx_ld_valid  (restore_ld_valid),
    .cx_ld_ready  (cx_ld_ready),
    .cx_ld_addr   (restore_ld_addr),
    .rsp_valid    (cx_rsp_valid & (sw != SW_WAIT)),
    .rsp_data     (cx_rsp_data),
    .cx_imp_valid (cx_imp_valid),
    .cx_imp_ready (cx_imp_ready),
    .cx_imp_reg   (cx_imp_reg),
    .cx_imp_word  (cx_imp_word),
    .cx_imp_data  (cx_imp_data),
    .lane_taken   (lane_taken),
    .lane_pending (lane_pending),
    .bist_en      (restore_bist_en),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (restore_bist_rdata)
  );

  // staging buffer test access
  assign spill_bist_en = {bist_en & (bist_sel == 2'd1), bist_en & (bist_sel == 2'd0)};
  assign restore_bist_en = {bist_en & (bist_sel == 2'd3), bist_en & (bist_sel == 2'd2)};
  assign bist_rdata = bist_sel[1] ? restore_bist_rdata[bist_sel[0]] : spill_bist_rdata[bist_sel[0]];


endmodule
