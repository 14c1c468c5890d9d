// Memory BIST control between the TAP and the 36 macros.
// A run request from the TAP crosses to clk as one toggle, with the macro index held
// beside it; the clk side starts the lane engine of a register bank, or the top engine on
// a staging buffer. The status of the last run ({fail, done, busy}) returns to tck through
// synchronisers and is taken only when two samples in a row agree, so a capture never
// mixes the bits of two states. A request while a run is busy is ignored. After a reset of
// either side the clk side takes the TAP's toggle as it stands, so only a later flip starts
// a run. The engines' status is registered on entry, and a run counts as started only once
// that copy shows the engine busy.
module vpu_bist_ctrl (
  // tck side
  input  logic          tck,
  input  logic          trst_n,
  input  logic [5:0]    bist_select,
  input  logic          bist_run,
  output logic [2:0]    bist_status,

  // clk side
  input  logic          clk,
  input  logic          rst_n,

  output logic [3:0]    lane_bist_start,
  output logic [2:0]    lane_bist_bank,
  input  logic [3:0]    lane_bist_busy,
  input  logic [3:0]    lane_bist_done,
  input  logic [3:0]    lane_bist_fail,

  output logic          bist_en,
  output logic [1:0]    bist_sel,
  output logic          bist_ce,
  output logic          bist_we,
  output logic [5:0]    bist_addr,
  output logic [255:0]  bist_wdata,
  input  logic [255:0]  bist_rdata
);

  localparam int LANE_MACROS = 32;
  localparam int ALL_MACROS = 36;

  // tck side
  logic       tap_alive;
  logic       run_toggle;
  logic [5:0] run_macro;
  logic [2:0] status_sync;
  logic [2:0] status_previous;

  // clk side
  logic       alive_sync;
  logic       toggle_meta;
  logic       toggle_sync;
  logic       toggle_seen;
  logic       toggle_aligned;
  logic       request;
  logic       request_lane;
  logic       request_stage;
  logic [5:0] macro;
  logic       macro_lane;
  logic       macro_stage;
  logic [1:0] lane;
  logic       pending;
  logic [3:0] lane_busy;
  logic [3:0] lane_done;
  logic [3:0] lane_fail;
  logic       stage_busy;
  logic       stage_done;
  logic       stage_fail;
  logic       engine_busy;
  logic       engine_done;
  logic       engine_fail;
  logic       run_busy;
  logic [2:0] status;

  logic         top_start;
  logic         top_busy;
  logic         top_done;
  logic         top_fail;
  logic         top_we;
  logic         top_re;

  // run request in the tck domain
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_alive <= 1'b0;
      run_toggle <= 1'b0;
      run_macro <= 6'd0;
    end else begin
      tap_alive <= 1'b1;
      if (bist_run) begin
        run_toggle <= !run_toggle;
        run_macro <= bist_select;
      end
    end
  end

  // Into clk: the toggle takes one more stage than tap_alive, so a TAP reset that clears
  // the toggle is seen first and the toggle is realigned, not taken as a request.
  vpu_sync #(.WIDTH(2)) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tap_alive, run_toggle}),
    .q     ({alive_sync, toggle_meta})
  );

  // The clk side's reset clears its copies but not the TAP's toggle, which keeps the parity
  // of every run since trst_n (or a random value from power-up). Until a fresh sample of a
  // live TAP has passed the synchroniser, toggle_seen loads the synchronised toggle itself,
  // so the toggle's standing value never counts as a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_aligned <= 1'b0;
      toggle_sync <= 1'b0;
      toggle_seen <= 1'b0;
    end else begin
      toggle_aligned <= alive_sync;
      toggle_sync <= toggle_meta;
      toggle_seen <= toggle_aligned ? toggle_sync : toggle_meta;
    end
  end

  assign request = toggle_aligned && alive_sync && (toggle_sync != toggle_seen) && !run_busy;

  // macro under test, held from the request to the next one; the bank and buffer
  // selects have flops of their own, since they fan out across the band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro <= 6'd0;
      lane_bist_bank <= 3'd0;
      bist_sel <= 2'd0;
    end else if (request) begin
      macro <= run_macro;
      lane_bist_bank <= run_macro[2:0];
      bist_sel <= run_macro[1:0];
    end
  end

  assign macro_lane = (macro < 6'(LANE_MACROS));
  assign macro_stage = !macro_lane && (macro < 6'(ALL_MACROS));
  assign lane = macro[4:3];

  assign request_lane = (run_macro < 6'(LANE_MACROS));
  assign request_stage = !request_lane && (run_macro < 6'(ALL_MACROS));

  // start pulses; pending covers the cycles before the engine reports busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      lane_bist_start <= 4'd0;
      top_start <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      lane_bist_start <= 4'd0;
      top_start <= 1'b0;
      if (request) begin
        pending <= 1'b1;
        lane_bist_start <= request_lane ? (4'd1 << run_macro[4:3]) : 4'd0;
        top_start <= request_stage;
        bist_en <= request_stage;
      end else begin
        if (engine_busy || !(macro_lane || macro_stage)) begin
          pending <= 1'b0;
        end
        if (!pending && !stage_busy) begin
          bist_en <= 1'b0;
        end
      end
    end
  end

  // Engine status, registered before any logic. The lanes' bits come from 350 um away,
  // and pending covers the extra cycle until a fresh run shows busy here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= 4'd0;
      lane_done <= 4'd0;
      lane_fail <= 4'd0;
      stage_busy <= 1'b0;
      stage_done <= 1'b0;
      stage_fail <= 1'b0;
    end else begin
      lane_busy <= lane_bist_busy;
      lane_done <= lane_bist_done;
      lane_fail <= lane_bist_fail;
      stage_busy <= top_busy;
      stage_done <= top_done;
      stage_fail <= top_fail;
    end
  end

  // status of the engine holding the last macro; an index beyond the macros fails at once
  always_comb begin
    if (macro_lane) begin
      engine_busy = lane_busy[lane];
      engine_done = lane_done[lane];
      engine_fail = lane_fail[lane];
    end else if (macro_stage) begin
      engine_busy = stage_busy;
      engine_done = stage_done;
      engine_fail = stage_fail;
    end else begin
      engine_busy = 1'b0;
      engine_done = 1'b1;
      engine_fail = 1'b1;
    end
  end

  assign run_busy = pending || engine_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 3'd0;
    end else if (pending) begin
      status <= 3'b001;
    end else begin
      status <= {engine_fail, engine_done, engine_busy};
    end
  end

  // staging-buffer engine
  // The read data comes from one of four buffers through the context engine's select,
  // so the engine registers it before the compare.
  vpu_mbist #(.ADDR_BITS(6), .DATA_BITS(256), .REGISTER_READ(1'b1)) u_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (top_start),
    .busy      (top_busy),
    .done      (top_done),
    .fail      (top_fail),
    .mem_we    (top_we),
    .mem_re    (top_re),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (bist_rdata)
  );

  assign bist_ce = top_we || top_re;
  assign bist_we = top_we;

  // status into tck, taken when two samples agree
  vpu_sync #(.WIDTH(3)) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status),
    .q     (status_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_previous <= 3'd0;
      bist_status <= 3'd0;
    end else begin
      status_previous <= status_sync;
      if (status_sync == status_previous) begin
        bist_status <= status_sync;
      end
    end
  end

endmodule
