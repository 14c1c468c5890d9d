// Kilim-VPU top-level testbench: runs tests/cases/<test>/ against the model's expectations
`timescale 1ns / 1ps

module vpu_tb;

  // program commands and their flags, as written by the case generator
  localparam logic [7:0] CMD_BEAT = 8'd1;
  localparam logic [7:0] CMD_SWITCH = 8'd2;
  localparam logic [7:0] CMD_WAIT_RESULTS = 8'd3;
  localparam logic [7:0] CMD_WAIT_CYCLES = 8'd4;
  localparam logic [7:0] CMD_WAIT_SPILL = 8'd5;
  localparam logic [7:0] CMD_RESET = 8'd6;
  localparam logic [7:0] CMD_KNOB = 8'd7;
  localparam logic [7:0] CMD_MARK = 8'd8;
  localparam logic [7:0] CMD_SCRIPT = 8'd9;
  localparam logic [7:0] CMD_JOIN = 8'd10;
  localparam logic [7:0] CMD_MODE = 8'd11;
  localparam logic [7:0] CMD_END = 8'd15;

  localparam int BEAT_FMA = 1;
  localparam int BEAT_TIMED = 2;
  localparam int SWITCH_MEASURE = 1;
  localparam int SWITCH_WITH_BEAT = 2;
  localparam int AREA_BYTES = 32 + 8 * 4096;
  localparam longint SPILL_DONE_LIMIT = 3;
  localparam longint BIST_LIMIT = 2600;
  localparam real FMA_ISSUE_MIN_PCT = 75.0;

  // element slices per lane, as the specification sets them; the FMA peak is 4 x SLICES a cycle
  localparam int SLICES = 2;

  localparam logic [4:0] REG_ID = 5'd0;
  localparam logic [4:0] REG_CONFIG = 5'd1;
  localparam logic [4:0] REG_STATUS = 5'd2;
  localparam logic [4:0] REG_CYCLES = 5'd16;
  localparam logic [4:0] REG_FMAS = 5'd17;
  localparam logic [4:0] REG_SPILLS = 5'd18;
  localparam logic [4:0] REG_RESTORES = 5'd19;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_0104;
  localparam logic [31:0] CONFIG_BITS = 32'h0000_0107;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_SELECT = 4'b0010;
  localparam logic [3:0] IR_BIST_RUN = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam longint STALL_LIMIT = 40000;
  localparam longint CYCLE_LIMIT = 3000000;

  // clocks and resets
  real period_ns = 0.9009;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // in test mode every flop runs on scan_clk, so the bench's own clock follows it and the
  // unit's clk pin is held low
  bit test_phase = 1'b0;
  logic test_mode = 1'b0;
  logic unit_clk;
  assign unit_clk = clk & !test_phase;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      if (test_phase) begin
        @(scan_clk);
        clk = scan_clk;
      end else begin
        #(period_ns / 2.0) clk = ~clk;
      end
    end
  end
  always #5.0 ring_clk = ~ring_clk;
  always #10.0 tck = ~tck;
  always #5.0 scan_clk = ~scan_clk;

  // ports
  logic         op_valid;
  logic         op_ready;
  logic [127:0] op_data;
  logic         ctx_valid;
  logic         ctx_ready;
  logic [39:0]  ctx_save_base;
  logic [39:0]  ctx_restore_base;
  logic         ctx_fresh;
  logic         ctx_spill_busy;
  logic         ctx_spill_done;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic [5:0]   res_status;
  logic         l2_ld_req_valid;
  logic         l2_ld_req_ready;
  logic [39:0]  l2_ld_req_addr;
  logic         l2_ld_rsp_valid;
  logic         l2_ld_rsp_ready;
  logic [255:0] l2_ld_rsp_data;
  logic         l2_st_req_valid;
  logic         l2_st_req_ready;
  logic [39:0]  l2_st_req_addr;
  logic [255:0] l2_st_data;
  logic [31:0]  l2_st_mask;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [47:0]  ring_out_data;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  vpu_top dut (
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx_save_base(ctx_save_base),
    .ctx_restore_base(ctx_restore_base),
    .ctx_fresh(ctx_fresh),
    .ctx_spill_busy(ctx_spill_busy),
    .ctx_spill_done(ctx_spill_done),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_status(res_status),
    .clk(unit_clk),
    .rst_n(rst_n),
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
    .l2_st_mask(l2_st_mask),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  vpu_tb_op u_op (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx_save_base(ctx_save_base),
    .ctx_restore_base(ctx_restore_base),
    .ctx_fresh(ctx_fresh)
  );

  vpu_tb_scoreboard u_results (
    .clk(clk),
    .rst_n(rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_status(res_status)
  );

  vpu_tb_l2 u_l2 (
    .clk(clk),
    .rst_n(rst_n),
    .ld_req_valid(l2_ld_req_valid),
    .ld_req_ready(l2_ld_req_ready),
    .ld_req_addr(l2_ld_req_addr),
    .ld_rsp_valid(l2_ld_rsp_valid),
    .ld_rsp_ready(l2_ld_rsp_ready),
    .ld_rsp_data(l2_ld_rsp_data),
    .st_req_valid(l2_st_req_valid),
    .st_req_ready(l2_st_req_ready),
    .st_req_addr(l2_st_req_addr),
    .st_data(l2_st_data),
    .st_mask(l2_st_mask)
  );

  vpu_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  vpu_tb_jtag u_jtag (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // bookkeeping
  string test;
  string directory;
  int errors = 0;
  longint cycle = 0;
  longint last_activity = 0;
  logic [159:0] program_words [0:65535];
  int scripts_running = 0;

  function automatic void report(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // measurements, all taken at the ports
  bit beat_is_fma = 0;
  bit beat_is_timed = 0;
  bit window_armed = 0;
  bit window_open = 0;
  bit window_spill_seen = 0;
  bit stream_closing = 0;
  bit stream_done = 0;
  longint window_start = 0;
  longint window_spill_end = 0;
  longint stream_end = 0;
  bit reference_armed = 0;
  bit reference_closing = 0;
  bit reference_done = 0;
  longint reference_start = 0;
  longint reference_end = 0;
  longint fma_beats_sent = 0;
  longint stream_first = 0;
  longint stream_count = 0;
  longint reference_first = 0;
  longint reference_count = 0;
  bit short_armed = 0;
  bit short_closing = 0;
  bit short_done = 0;
  longint short_start = 0;
  longint short_end = 0;
  longint short_first = 0;
  longint short_count = 0;
  longint switches_cancelled = 0;
  longint jtag_steps_seen = 0;
  longint ring_transfers_seen = 0;
  bit group_armed = 0;
  bit group_closing = 0;
  bit group_done = 0;
  longint group_start = 0;
  longint group_end = 0;
  bit cross_armed = 0;
  bit cross_open = 0;
  bit cross_closing = 0;
  bit cross_done = 0;
  longint cross_start = 0;
  longint cross_end = 0;
  longint cross_fmas = 0;
  bit timed_waiting = 0;
  longint timed_cycle = 0;
  longint vsetvl_worst = 0;
  int vsetvl_count = 0;

  bit switch_pending = 0;
  bit switch_measured = 0;
  logic [39:0] switch_save_base = '0;
  longint switch_cycle = 0;
  longint last_area_store = 0;
  longint area_stores = 0;
  int offered_groups_min = 0;
  int offered_groups_max = 0;
  int switch_groups_min = 0;
  int switch_groups_max = 0;
  bit area_closed = 0;
  logic [39:0] closed_base = '0;
  longint spill_cycles_figure = 0;
  longint switches_taken = 0;
  longint spill_done_pulses = 0;
  bit rst_low_seen = 0;
  bit area_store_now = 0;

  // transfer trace for debugging a run (+verbose)
  bit verbose = 0;
  initial verbose = $test$plusargs("verbose");

  // monitors sample at the falling edge, where every port is stable for the cycle
  always @(negedge clk) begin
    if (verbose && rst_n) begin
      if (op_valid && op_ready) begin
        $display("trace %0d op %h", cycle, op_data);
      end
      if (ctx_valid && ctx_ready) begin
        $display("trace %0d switch save %h restore %h fresh %b", cycle, ctx_save_base, ctx_restore_base, ctx_fresh);
      end
      if (res_valid && res_ready) begin
        $display("trace %0d result %h status %b", cycle, res_data, res_status);
      end
      if (ctx_spill_done) begin
        $display("trace %0d spill done", cycle);
      end
      if (l2_ld_req_valid && l2_ld_req_ready) begin
        $display("trace %0d load %h", cycle, l2_ld_req_addr);
      end
      if (l2_st_req_valid && l2_st_req_ready) begin
        $display("trace %0d store %h mask %h", cycle, l2_st_req_addr, l2_st_mask);
      end
    end
  end

  always @(negedge clk) begin

    // a domain in reset takes nothing and offers nothing
    if (!rst_n && rst_low_seen) begin
      if (op_ready || ctx_ready || res_valid || l2_ld_req_valid || l2_ld_rsp_ready || l2_st_req_valid
          || ctx_spill_done) begin
        report($sformatf("output active in core reset: op_ready %b ctx_ready %b res_valid %b ld_req %b ld_rsp_ready %b st_req %b spill_done %b",
                         op_ready, ctx_ready, res_valid, l2_ld_req_valid, l2_ld_rsp_ready, l2_st_req_valid,
                         ctx_spill_done));
      end
    end
    rst_low_seen <= !rst_n;

    if (rst_n) begin
      if (op_valid && op_ready || res_valid && res_ready || l2_ld_req_valid && l2_ld_req_ready
          || l2_st_req_valid && l2_st_req_ready || l2_ld_rsp_valid && l2_ld_rsp_ready
          || ctx_valid && ctx_ready) begin
        last_activity <= cycle;
      end

      if (ctx_ready && ctx_spill_busy) begin
        report("ctx_ready while ctx_spill_busy is high");
      end

      // switches and their spills: the header and 128 beats for each dirty group reach the save
      // area, then ctx_spill_busy falls and ctx_spill_done pulses once, 1 to 3 cycles later
      if (ctx_valid && ctx_ready) begin
        switch_pending <= 1'b1;
        switch_cycle <= cycle;
        switch_save_base <= ctx_save_base;
        last_area_store <= -1;
        area_stores <= 0;
        switch_groups_min <= offered_groups_min;
        switch_groups_max <= offered_groups_max;
        switches_taken <= switches_taken + 1;
      end
      if (switch_pending && cycle > switch_cycle + 1 && !ctx_spill_busy && !ctx_spill_done) begin
        report("ctx_spill_busy low before ctx_spill_done");
      end
      if (ctx_spill_done && ctx_spill_busy) begin
        report("ctx_spill_busy still high in the cycle of ctx_spill_done");
      end
      if (!switch_pending && ctx_spill_busy && !(ctx_valid && ctx_ready)) begin
        report("ctx_spill_busy high with no spill owed");
      end
      area_store_now = switch_pending && l2_st_req_valid && l2_st_req_ready
                       && l2_st_req_addr >= switch_save_base
                       && l2_st_req_addr < switch_save_base + 40'(AREA_BYTES);
      if (area_store_now) begin
        last_area_store <= cycle;
        area_stores <= area_stores + 1;
      end
      if (area_closed && !(switch_pending && switch_save_base == closed_base) && l2_st_req_valid && l2_st_req_ready
          && l2_st_req_addr >= closed_base && l2_st_req_addr < closed_base + 40'(AREA_BYTES)) begin
        report($sformatf("store to save area %h line %h after its ctx_spill_done", closed_base, l2_st_req_addr));
      end
      if (ctx_spill_done) begin
        spill_done_pulses <= spill_done_pulses + 1;
        if (!switch_pending) begin
          report("ctx_spill_done without a switch, or longer than one cycle");
        end else begin
          if (area_store_now) begin
            report("ctx_spill_done in the cycle of a save-area store, before L2 had accepted it");
          end else if (last_area_store < 0) begin
            report("ctx_spill_done before the header reached L2");
          end else if (cycle - last_area_store > SPILL_DONE_LIMIT) begin
            report($sformatf("ctx_spill_done %0d cycles after the last save-area store, expected at most %0d",
                             cycle - last_area_store, SPILL_DONE_LIMIT));
          end
          if (area_stores + longint'(area_store_now) < 1 + 128 * switch_groups_min
              || area_stores + longint'(area_store_now) > 1 + 128 * switch_groups_max) begin
            report($sformatf("switch at cycle %0d stored %0d beats to save area %h, expected the header and %0d to %0d groups (%0d to %0d beats)",
                             switch_cycle, area_stores + longint'(area_store_now), switch_save_base, switch_groups_min, switch_groups_max,
                             1 + 128 * switch_groups_min, 1 + 128 * switch_groups_max));
          end
          if (switch_measured) begin
            spill_cycles_figure <= last_area_store - switch_cycle;
            switch_measured <= 1'b0;
          end
        end
        switch_pending <= 1'b0;
        area_closed <= 1'b1;
        closed_base <= switch_save_base;
      end

      // workload: the chain runs from the sync result past the end of the spill; a second
      // chain with no spill beside it gives the rate at which the first went on after the spill
      if (window_armed && res_valid && res_ready) begin
        window_armed <= 1'b0;
        window_open <= 1'b1;
        window_start <= cycle;
      end
      if (window_open && ctx_spill_done && !window_spill_seen) begin
        window_spill_seen <= 1'b1;
        window_spill_end <= last_area_store;
      end
      if (stream_closing && !window_armed && res_valid && res_ready) begin
        stream_closing <= 1'b0;
        window_open <= 1'b0;
        stream_done <= 1'b1;
        stream_end <= cycle;
      end
      if (reference_armed && res_valid && res_ready) begin
        reference_armed <= 1'b0;
        reference_start <= cycle;
      end
      if (reference_closing && !reference_armed && res_valid && res_ready) begin
        reference_closing <= 1'b0;
        reference_done <= 1'b1;
        reference_end <= cycle;
      end
      if (short_armed && res_valid && res_ready) begin
        short_armed <= 1'b0;
        short_start <= cycle;
      end
      if (short_closing && !short_armed && res_valid && res_ready) begin
        short_closing <= 1'b0;
        short_done <= 1'b1;
        short_end <= cycle;
      end

      // cross-group stream: first FMA beat to the result after the last, and the same in one group
      if (group_armed && op_valid && op_ready && beat_is_fma) begin
        group_armed <= 1'b0;
        group_start <= cycle;
      end
      if (group_closing && res_valid && res_ready) begin
        group_closing <= 1'b0;
        group_done <= 1'b1;
        group_end <= cycle;
      end
      if (cross_armed && op_valid && op_ready && beat_is_fma) begin
        cross_armed <= 1'b0;
        cross_open <= 1'b1;
        cross_start <= cycle;
      end
      if (cross_open && op_valid && op_ready && beat_is_fma) begin
        cross_fmas <= cross_fmas + 1;
      end
      if (cross_armed && op_valid && op_ready && beat_is_fma) begin
        cross_fmas <= 1;
      end
      if (cross_closing && res_valid && res_ready) begin
        cross_closing <= 1'b0;
        cross_open <= 1'b0;
        cross_done <= 1'b1;
        cross_end <= cycle;
      end

      // vector-length setting to res_valid, counted from the edge that took the beat
      if (beat_is_timed && op_valid && op_ready) begin
        timed_waiting <= 1'b1;
        timed_cycle <= cycle;
      end
      if (timed_waiting && res_valid) begin
        timed_waiting <= 1'b0;
        vsetvl_count <= vsetvl_count + 1;
        if (cycle - timed_cycle - 1 > vsetvl_worst) begin
          vsetvl_worst <= cycle - timed_cycle - 1;
        end
        if (cycle - timed_cycle - 1 > 4) begin
          report($sformatf("vector-length setting answered %0d cycles after its beat", cycle - timed_cycle - 1));
        end
      end
    end

    if (u_jtag.steps != jtag_steps_seen || u_ring.transfers != ring_transfers_seen) begin
      jtag_steps_seen <= u_jtag.steps;
      ring_transfers_seen <= u_ring.transfers;
      last_activity <= cycle;
    end
    if (cycle - last_activity > STALL_LIMIT || cycle > CYCLE_LIMIT) begin
      report($sformatf("no progress: op_valid %b op_ready %b ctx_valid %b ctx_ready %b res_valid %b spill_busy %b results %0d of %0d",
                       op_valid, op_ready, ctx_valid, ctx_ready, res_valid, ctx_spill_busy,
                       u_results.index, u_results.total));
      finish();
    end
  end

  // resets

  task automatic core_reset(input int low_cycles, input int next_result);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    u_results.jump(next_result);
    if (switch_pending) begin
      switches_cancelled++;
    end
    switch_pending = 1'b0;
    timed_waiting = 1'b0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    last_activity = cycle;
  endtask

  // mode change under all three resets; ring and TAP restart from their reset state
  task automatic change_mode(input bit enter, input int next_result);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    u_results.jump(next_result);
    u_ring.flush();
    if (switch_pending) begin
      switches_cancelled++;
    end
    switch_pending = 1'b0;
    timed_waiting = 1'b0;
    #40.0;
    test_mode = enter;
    test_phase = enter;
    #60.0;
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    last_activity = cycle;
  endtask

  task automatic ring_reset(input int low_cycles);
    @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b0;
    u_ring.flush();
    repeat (low_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    u_ring.flush();
    ring_rst_n = 1'b1;
  endtask

  task automatic tap_reset(input int low_cycles);
    logic unused;
    #7.0;
    trst_n = 1'b0;
    repeat (low_cycles) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;

    // the synchroniser holds the TAP for two more edges; TMS high keeps it in Test-Logic-Reset
    u_jtag.step(1'b1, 1'b0, unused);
    u_jtag.step(1'b1, 1'b0, unused);
  endtask

  // ring and TAP sequences

  // counts from the model: FMAS [31:0], spill beats [63:32], switches [79:64], RESTORES [111:80];
  // SPILLS may count the header beats as well
  task automatic check_spills_restores(input logic [127:0] counts);
    logic [31:0] value;
    u_ring.read_value(REG_SPILLS, value);
    if (value != counts[63:32] && value != counts[63:32] + 32'(counts[79:64])) begin
      report($sformatf("SPILLS reads %0d, expected %0d spill beats (%0d with the %0d headers)", value,
                       counts[63:32], counts[63:32] + 32'(counts[79:64]), counts[79:64]));
    end
    u_ring.read_expect(REG_RESTORES, counts[111:80], 32'hFFFF_FFFF);
  endtask

  // FMAS read back to back while an FMA chain runs: a read taken while a carry is between its
  // bytes must still see a count that never goes back
  task automatic script_counter_reads(input int reads);
    logic [31:0] value;
    logic [31:0] previous;
    previous = '0;
    for (int k = 0; k < reads; k++) begin
      u_ring.read_value(REG_FMAS, value);
      if (value < previous) begin
        report($sformatf("FMAS read %0d after %0d", value, previous));
      end
      previous = value;
      repeat (k % 7) @(posedge ring_clk);
    end
  endtask

  task automatic script_counters(input logic [127:0] counts);
    logic [31:0] value;
    u_ring.read_expect(REG_FMAS, counts[31:0], 32'hFFFF_FFFF);
    check_spills_restores(counts);
    u_ring.read_value(REG_CYCLES, value);
    if (value == 32'd0) begin
      report("CYCLES reads zero after the workload");
    end
    u_ring.read_expect(REG_STATUS, 32'd0, 32'd3);
  endtask

  task automatic expect_error(input bit write, input logic [4:0] index);
    logic [47:0] response;
    bit got;
    u_ring.request(write, index, 32'h1, response, got);
    if (got && !response[37]) begin
      report($sformatf("access to register %0d answered without the error bit", index));
    end
  endtask

  task automatic expect_passing(input logic [47:0] message, input logic [47:0] expected);
    logic [47:0] seen;
    bit taken;
    bit got;
    u_ring.send(message, 200, taken);
    u_ring.receive(400, seen, got);
    if (!got) begin
      report($sformatf("message %h did not leave the node", message));
    end else if (seen != expected) begin
      report($sformatf("message %h left the node as %h, expected %h", message, seen, expected));
    end
  endtask

  task automatic script_ring_basic();
    u_ring.read_expect(REG_ID, 32'h4B56_0001, 32'hFFFF_FFFF);
    u_ring.read_expect(REG_CONFIG, CONFIG_RESET, CONFIG_BITS);
    u_ring.write_expect(REG_CONFIG, 32'h0000_0102);
    u_ring.read_expect(REG_CONFIG, 32'h0000_0102, CONFIG_BITS);
    u_ring.write_expect(REG_CONFIG, 32'h0000_0100);
    u_ring.read_expect(REG_CONFIG, 32'h0000_0100, CONFIG_BITS);
    u_ring.read_expect(REG_STATUS, 32'd0, 32'd3);
    expect_error(1'b0, 5'd5);
    expect_error(1'b0, 5'd31);
    expect_error(1'b1, 5'd20);
    expect_passing({8'd3, 1'b0, 1'b0, 1'b0, 5'd0, 32'hCAFE_0001}, {8'd2, 1'b0, 1'b0, 1'b0, 5'd0, 32'hCAFE_0001});
    expect_passing({8'd1, 1'b1, 1'b0, 1'b0, 5'd1, 32'h0000_0007}, {8'd0, 1'b1, 1'b0, 1'b0, 5'd1, 32'h0000_0007});
    expect_passing({8'd0, 1'b0, 1'b1, 1'b0, 5'd1, 32'h1234_5678}, {8'd0, 1'b0, 1'b1, 1'b0, 5'd1, 32'h1234_5678});
    expect_passing({8'd7, 1'b1, 1'b1, 1'b1, 5'd17, 32'h8765_4321}, {8'd7, 1'b1, 1'b1, 1'b1, 5'd17, 32'h8765_4321});
    u_ring.write_expect(REG_CONFIG, CONFIG_RESET);
  endtask

  // toggle handshakes left at odd and even counts, then a ring reset alone
  task automatic script_ring_parity();
    for (int transfers = 1; transfers <= 3; transfers++) begin
      ring_reset(3);
      u_ring.read_expect(REG_STATUS, 32'd0, 32'd0);
      for (int k = 1; k < transfers; k++) begin
        u_ring.write_expect(REG_CONFIG, 32'h0000_0100 | k);
      end
      ring_reset(3);
      u_ring.read_expect(REG_STATUS, 32'd0, 32'd0);
      u_ring.read_expect(REG_CONFIG, CONFIG_RESET, CONFIG_BITS);
      u_ring.write_expect(REG_CONFIG, 32'h0000_0103);
      u_ring.read_expect(REG_CONFIG, 32'h0000_0103, CONFIG_BITS);
      u_ring.read_expect(REG_ID, 32'h4B56_0001, 32'hFFFF_FFFF);
    end
    u_ring.write_expect(REG_CONFIG, CONFIG_RESET);
  endtask

  // Ring resets swept in 0.2 ns steps across the core cycles in which the core half takes a
  // request (the toggle turns one ring cycle after the bench sees the message taken), so that the link drops while it reads STATUS or waits to apply CONFIG. The write
  // carries CONFIG's reset value, since the core half may still apply a request cut off there.
  task automatic script_ring_reset_sweep();
    bit taken;
    for (int k = 0; k < 32; k++) begin
      if (k[0]) begin
        u_ring.send({8'd0, 1'b1, 1'b0, 1'b0, REG_CONFIG, CONFIG_RESET}, 200, taken);
      end else begin
        u_ring.send({8'd0, 1'b0, 1'b0, 1'b0, REG_STATUS, 32'd0}, 200, taken);
      end
      #(10.0 + 0.2 * real'(k / 2));
      ring_rst_n = 1'b0;
      u_ring.flush();
      repeat (3) @(posedge ring_clk);
      @(negedge ring_clk);
      u_ring.flush();
      ring_rst_n = 1'b1;
      u_ring.read_expect(REG_ID, 32'h4B56_0001, 32'hFFFF_FFFF);
      u_ring.read_expect(REG_STATUS, 32'd0, 32'd0);
      u_ring.read_expect(REG_CONFIG, CONFIG_RESET, CONFIG_BITS);
    end
  endtask

  // a ring reset while a message is inside the node and the core is busy
  task automatic script_ring_reset_traffic();
    bit taken;
    for (int k = 0; k < 3; k++) begin
      if (k == 1) begin
        u_ring.send({8'd0, 1'b0, 1'b0, 1'b0, REG_CYCLES, 32'd0}, 200, taken);
      end else begin
        u_ring.send({8'd0, 1'b1, 1'b0, 1'b0, REG_CONFIG, 32'h0000_0101}, 200, taken);
      end
      repeat (k) @(posedge ring_clk);
      ring_reset(4);
      u_ring.read_expect(REG_STATUS, 32'd0, 32'd0);
      u_ring.read_expect(REG_CONFIG, CONFIG_RESET, CONFIG_BITS);
      u_ring.read_expect(REG_ID, 32'h4B56_0001, 32'hFFFF_FFFF);
      counters_stop_after_write();
      u_ring.write_expect(REG_CONFIG, CONFIG_RESET);
    end
  endtask

  // a CONFIG write after a ring reset reaches the core: with the counters off, CYCLES stands still
  task automatic counters_stop_after_write();
    logic [31:0] first;
    logic [31:0] second;
    u_ring.write_expect(REG_CONFIG, 32'h0000_0004);
    u_ring.read_value(REG_CYCLES, first);
    repeat (10) @(posedge ring_clk);
    u_ring.read_value(REG_CYCLES, second);
    if (second != first) begin
      report($sformatf("CYCLES moved from %0d to %0d after a write turned the counters off", first, second));
    end
  endtask

  // the core keeps its copy of CONFIG through a ring reset
  task automatic script_ring_core_copy();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] fourth;
    u_ring.write_expect(REG_CONFIG, 32'h0000_0004);
    u_ring.read_value(REG_CYCLES, first);
    repeat (20) @(posedge ring_clk);
    u_ring.read_value(REG_CYCLES, second);
    if (second != first) begin
      report($sformatf("CYCLES moved from %0d to %0d with the counters off", first, second));
    end
    ring_reset(4);
    u_ring.read_value(REG_CYCLES, third);
    u_ring.read_expect(REG_CONFIG, CONFIG_RESET, CONFIG_BITS);
    if (third != first) begin
      report($sformatf("CYCLES moved from %0d to %0d after a ring reset: the core copy was not kept", first, third));
    end
    u_ring.write_expect(REG_CONFIG, CONFIG_RESET);
    repeat (20) @(posedge ring_clk);
    u_ring.read_value(REG_CYCLES, fourth);
    if (fourth <= third) begin
      report($sformatf("CYCLES stayed at %0d with the counters on and operations in flight", fourth));
    end
  endtask

  // a ring request in progress when the core is reset is answered with the error bit
  task automatic script_ring_during_core_reset(input int next_result);
    logic [47:0] response;
    bit taken;
    bit got;
    u_ring.write_expect(REG_CONFIG, 32'h0000_0003);
    u_ring.send({8'd0, 1'b0, 1'b0, 1'b0, REG_CYCLES, 32'd0}, 200, taken);
    #0.1;
    rst_n = 1'b0;
    u_results.jump(next_result);
    if (switch_pending) begin
      switches_cancelled++;
    end
    switch_pending = 1'b0;
    u_ring.receive(400, response, got);
    if (!got) begin
      report("no response to a ring request pending at a core reset");
    end else if (!response[38] || !response[37]) begin
      report($sformatf("ring request pending at a core reset answered %h, expected the error bit", response));
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    last_activity = cycle;
    // the ring keeps its copy; the core starts from reset values with cleared counters
    u_ring.read_expect(REG_CONFIG, 32'h0000_0003, CONFIG_BITS);
    u_ring.read_expect(REG_STATUS, 32'd0, 32'd7);
    u_ring.read_expect(REG_CYCLES, 32'd0, 32'hFFFF_FFFF);
    u_ring.read_expect(REG_FMAS, 32'd0, 32'hFFFF_FFFF);
    u_ring.read_expect(REG_SPILLS, 32'd0, 32'hFFFF_FFFF);
    u_ring.read_expect(REG_RESTORES, 32'd0, 32'hFFFF_FFFF);
  endtask

  // a CONFIG write still crossing to the core when the core is reset gets the error bit and is
  // not applied later (the core realigns its acknowledge without executing)
  task automatic script_config_during_core_reset(input int next_result);
    logic [47:0] response;
    bit taken;
    bit got;
    u_ring.send({8'd0, 1'b1, 1'b0, 1'b0, REG_CONFIG, 32'h0000_0003}, 200, taken);
    #0.1;
    rst_n = 1'b0;
    u_results.jump(next_result);
    if (switch_pending) begin
      switches_cancelled++;
    end
    switch_pending = 1'b0;
    timed_waiting = 1'b0;
    u_ring.receive(400, response, got);
    if (!got) begin
      report("no response to a CONFIG write pending at a core reset");
    end else if (!response[38] || !response[37]) begin
      report($sformatf("CONFIG write pending at a core reset answered %h, expected the error bit", response));
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    last_activity = cycle;
    u_ring.read_expect(REG_STATUS, 32'd0, 32'd7);
    u_ring.read_expect(REG_ID, 32'h4B56_0001, 32'hFFFF_FFFF);
  endtask

  // counters run after a core reset although the ring copy says off, or a write to off was cut
  // short by the reset; the core copy is valid again only once CONFIG is written
  task automatic script_counters_after_core_reset(input logic [127:0] counts);
    logic [31:0] value;
    if (counts[127]) begin
      u_ring.read_expect(REG_CONFIG, 32'h0000_0003, CONFIG_BITS);
    end
    u_ring.read_value(REG_CYCLES, value);
    if (value == 32'd0) begin
      report("CYCLES did not count after a core reset: a CONFIG from before the reset was applied");
    end
    u_ring.read_expect(REG_FMAS, counts[31:0], 32'hFFFF_FFFF);
    check_spills_restores(counts);
    u_ring.read_expect(REG_STATUS, 32'd0, 32'd4);
    u_ring.write_expect(REG_CONFIG, CONFIG_RESET);
    u_ring.read_expect(REG_STATUS, 32'd4, 32'd4);
  endtask

  task automatic script_ring_traffic();
    logic [31:0] value;
    for (int k = 0; k < 30; k++) begin
      u_ring.read_expect(REG_ID, 32'h4B56_0001, 32'hFFFF_FFFF);
      u_ring.read_value(REG_STATUS, value);
      u_ring.read_value(REG_CYCLES, value);
      u_ring.read_expect(REG_CONFIG, CONFIG_RESET, CONFIG_BITS);
    end
  endtask

  task automatic ir(input logic [3:0] instruction);
    logic [63:0] captured;
    u_jtag.shift(1'b1, 4, {60'd0, instruction}, captured);
    if (captured[3:0] != 4'b0001) begin
      report($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    u_jtag.shift(1'b0, length, value, captured);
  endtask

  task automatic bist_macro(input int macro);
    logic [63:0] status;
    int polls;
    ir(IR_BIST_SELECT);
    dr(6, 64'(macro), status);
    ir(IR_BIST_RUN);
    dr(1, 64'd1, status);
    ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      u_jtag.idle(12);
      dr(3, 64'd0, status);
      polls++;
      if (verbose) $display("trace %0d bist %0d poll %0d status %b", cycle, macro, polls, status[2:0]);
      if (polls == 1 && !status[0] && !status[1]) begin
        report($sformatf("BIST of macro %0d neither busy nor done after its start", macro));
      end
    end while ((status[0] || !status[1]) && polls < 200);
    if (status[0] || !status[1]) begin
      report($sformatf("BIST of macro %0d did not finish", macro));
    end else if (status[2]) begin
      report($sformatf("BIST of macro %0d failed", macro));
    end
  endtask

  // scans that rest in Pause-IR and Pause-DR keep their bits; an empty IR scan updates the
  // register with its captured 0001, which selects IDCODE
  task automatic tap_pause_scans();
    logic [63:0] captured;
    u_jtag.shift_paused(1'b1, 4, 2, {60'd0, IR_BYPASS}, captured);
    if (captured[3:0] != 4'b0001) begin
      report($sformatf("instruction register captured %b through Pause-IR, expected 0001", captured[3:0]));
    end
    u_jtag.shift_paused(1'b0, 8, 3, 64'h96, captured);
    if (captured[7:0] != 8'h2C) begin
      report($sformatf("BYPASS returned %h for 96 through Pause-DR, expected 2c", captured[7:0]));
    end
    u_jtag.shift_paused(1'b1, 4, 4, {60'd0, IR_IDCODE}, captured);
    u_jtag.shift_paused(1'b0, 32, 13, 64'd0, captured);
    if (captured[31:0] != 32'h1000_0001) begin
      report($sformatf("IDCODE reads %h through Pause-DR", captured[31:0]));
    end
    u_jtag.shift_paused(1'b0, 32, 32, 64'd0, captured);
    if (captured[31:0] != 32'h1000_0001) begin
      report($sformatf("IDCODE reads %h with Pause-DR after the last bit", captured[31:0]));
    end
    ir(IR_BYPASS);
    u_jtag.shift_paused(1'b1, 0, 0, 64'd0, captured);
    u_jtag.shift_paused(1'b0, 0, 0, 64'd0, captured);
    dr(32, 64'd0, captured);
    if (captured[31:0] != 32'h1000_0001) begin
      report($sformatf("an empty IR scan left %h in the data register, expected IDCODE", captured[31:0]));
    end
  endtask

  // an index past the last staging buffer names no macro, so its run must not stay busy
  task automatic bist_unknown_macro();
    logic [63:0] captured;
    ir(IR_BIST_SELECT);
    dr(6, 64'd45, captured);
    ir(IR_BIST_RUN);
    dr(1, 64'd1, captured);
    ir(IR_BIST_STATUS);
    u_jtag.idle(12);
    dr(3, 64'd0, captured);
    if (captured[0] || !captured[1]) begin
      report($sformatf("BIST of macro index 45 shows %b, expected done and not busy", captured[2:0]));
    end
  endtask

  task automatic script_tap_bist();
    logic [63:0] captured;
    logic [31:0] idcode;
    u_jtag.reset_by_tms();
    dr(32, 64'd0, captured);
    if (captured[31:0] != 32'h1000_0001) begin
      report($sformatf("IDCODE after a TMS reset reads %h", captured[31:0]));
    end
    ir(IR_BYPASS);
    dr(8, 64'hA5, captured);
    if (captured[7:0] != 8'h4A) begin
      report($sformatf("BYPASS returned %h for a5, expected 4a", captured[7:0]));
    end
    ir(4'b1010);
    dr(4, 64'hF, captured);
    if (captured[3:0] != 4'hE) begin
      report($sformatf("an unused instruction does not select BYPASS (%h)", captured[3:0]));
    end
    ir(IR_IDCODE);
    dr(32, 64'd0, captured);
    if (captured[31:0] != 32'h1000_0001) begin
      report($sformatf("IDCODE reads %h", captured[31:0]));
    end
    tap_pause_scans();
    bist_unknown_macro();
    for (int macro = 0; macro < 36; macro++) begin
      bist_macro(macro);
    end
    ir(IR_BIST_STATUS);
    dr(3, 64'd0, captured);
    if (captured[2:0] != 3'b010) begin
      report($sformatf("BIST status %b after the last run, expected done alone", captured[2:0]));
    end
    u_jtag.reset_by_tms();
    u_jtag.read_idcode_from_reset(idcode);
    if (idcode != 32'h1000_0001) begin
      report($sformatf("IDCODE after Test-Logic-Reset reads %h", idcode));
    end
  endtask

  // TAP reset alone in the middle of a BIST run: the run goes on and its result stays readable
  task automatic script_tap_reset(input int macro);
    logic [63:0] captured;
    logic [31:0] idcode;
    longint started;
    u_jtag.reset_by_tms();
    ir(IR_BIST_SELECT);
    dr(6, 64'(macro), captured);
    ir(IR_BIST_RUN);
    dr(1, 64'd1, captured);
    started = cycle;
    u_jtag.idle(4);
    tap_reset(2);
    u_jtag.read_idcode_from_reset(idcode);
    if (idcode != 32'h1000_0001) begin
      report($sformatf("IDCODE in the first access after trst_n reads %h", idcode));
    end
    ir(IR_BIST_SELECT);
    dr(6, 64'(macro), captured);
    ir(IR_BIST_STATUS);
    dr(3, 64'd0, captured);
    if (!captured[0] && !captured[1]) begin
      report($sformatf("BIST of macro %0d neither busy nor done after trst_n (status %b, %0d cycles after its start)",
                       macro, captured[2:0], cycle - started));
    end
    while (cycle < started + BIST_LIMIT) begin
      @(posedge clk);
    end

    // the status crosses into the TAP's clock through a two-flop synchroniser
    u_jtag.idle(2);
    dr(3, 64'd0, captured);
    if (captured[2:0] != 3'b010) begin
      report($sformatf("BIST of macro %0d shows %b %0d cycles after its start and a trst_n, expected done and passed",
                       macro, captured[2:0], cycle - started));
    end
  endtask

  // BIST_STATUS polled after a core reset alone, for longer than a run takes: with no new
  // Update-DR of BIST_RUN it must read 000 throughout
  task automatic script_bist_quiet(input int cycles);
    logic [63:0] captured;
    logic [2:0] first_wrong;
    longint released;
    longint first_wrong_cycle;
    int polls;
    int wrong_polls;
    int busy_polls;
    released = cycle;
    polls = 0;
    wrong_polls = 0;
    busy_polls = 0;
    ir(IR_BIST_STATUS);
    while (cycle < released + longint'(cycles)) begin
      dr(3, 64'd0, captured);
      polls++;
      if (captured[2:0] != 3'b000) begin
        if (wrong_polls == 0) begin
          first_wrong = captured[2:0];
          first_wrong_cycle = cycle - released;
        end
        wrong_polls++;
      end
      if (captured[0]) begin
        busy_polls++;
      end
    end
    if (busy_polls > 0) begin
      report($sformatf("a BIST run started after a core reset with no BIST_RUN since: busy in %0d of %0d polls",
                       busy_polls, polls));
    end
    if (wrong_polls > 0) begin
      report($sformatf("BIST_STATUS read %b %0d cycles after a core reset, and other than 000 in %0d of %0d polls",
                       first_wrong, first_wrong_cycle, wrong_polls, polls));
    end
    ir(IR_IDCODE);
  endtask

  // rst_n alone while lane 1's bank 5 is under test, with an odd number of runs since trst_n:
  // the run stops and is not started again
  task automatic script_bist_core_reset_during_run(input int next_result);
    logic [63:0] captured;
    bist_macro(34);
    ir(IR_BIST_SELECT);
    dr(6, 64'd13, captured);
    ir(IR_BIST_RUN);
    dr(1, 64'd1, captured);
    ir(IR_BIST_STATUS);
    dr(3, 64'd0, captured);
    if (!captured[0]) begin
      report($sformatf("BIST of macro 13 not busy after its start (status %b)", captured[2:0]));
    end
    ir(IR_IDCODE);
    core_reset(8, next_result);
    script_bist_quiet(int'(BIST_LIMIT) + 400);
  endtask

  // CONFIG from a program, for the runs that change the export patience
  task automatic script_config_write(input logic [31:0] value);
    u_ring.write_expect(REG_CONFIG, value);
    u_ring.read_expect(REG_CONFIG, value, CONFIG_BITS);
  endtask

  task automatic run_script(input int number, input logic [127:0] script_argument);
    scripts_running++;
    case (number)
      1: script_counters(script_argument);
      10: script_ring_basic();
      11: script_ring_parity();
      12: script_ring_reset_traffic();
      13: script_ring_core_copy();
      14: script_ring_during_core_reset(int'(script_argument[31:0]));
      15: script_ring_traffic();
      16: script_counters_after_core_reset(script_argument);
      17: script_config_during_core_reset(int'(script_argument[31:0]));
      18: script_ring_reset_sweep();
      19: script_counter_reads(int'(script_argument[31:0]));
      40: script_config_write(script_argument[31:0]);
      20: script_tap_bist();
      21: begin
        script_tap_reset(7);
        script_tap_reset(33);
        bist_macro(7);
        bist_macro(35);
      end
      22: begin
        u_jtag.reset_by_tms();
        bist_macro(5);
        ir(IR_IDCODE);
      end
      23: script_bist_quiet(int'(script_argument[31:0]));
      24: script_bist_core_reset_during_run(int'(script_argument[31:0]));
      default: report($sformatf("unknown script %0d", number));
    endcase
    scripts_running--;
  endtask

  // the program

  task automatic set_knob(input int knob, input int value);
    case (knob)
      1: u_results.ready_pct = value;
      2: u_l2.ld_ready_pct = value;
      3: u_l2.latency_min = value;
      4: u_l2.latency_max = value;
      5: u_l2.st_ready_pct = value;
      6: u_ring.out_ready_pct = value;
      7: u_l2.rsp_gap_pct = value;
      default: report($sformatf("unknown knob %0d", knob));
    endcase
  endtask

  task automatic run_program();
    int pc;
    logic [7:0] command;
    logic [23:0] argument;
    logic [127:0] payload;
    longint taken;
    longint beat_cycle;
    pc = 0;
    forever begin
      command = program_words[pc][159:152];
      argument = program_words[pc][151:128];
      payload = program_words[pc][127:0];
      pc++;
      case (command)
        CMD_BEAT: begin
          beat_is_fma = (argument & BEAT_FMA) != 0;
          if (beat_is_fma) begin
            fma_beats_sent++;
          end
          beat_is_timed = (argument & BEAT_TIMED) != 0 && !payload[1];
          u_op.send_beat(payload, taken);
          if ((argument & BEAT_TIMED) != 0 && payload[1]) begin
            beat_is_timed = 1'b1;
            u_op.send_beat(program_words[pc][127:0], taken);
            pc++;
          end
          beat_is_fma = 1'b0;
          beat_is_timed = 1'b0;
        end
        CMD_SWITCH: begin
          bit with_beat;
          with_beat = (argument & SWITCH_WITH_BEAT) != 0;
          if (with_beat && program_words[pc][159:152] != CMD_BEAT) begin
            report("a switch offered with a beat is not followed by one");
            with_beat = 1'b0;
          end
          if ((argument & SWITCH_MEASURE) != 0) begin
            switch_measured = 1'b1;
          end
          offered_groups_min = int'(payload[87:84]);
          offered_groups_max = int'(payload[91:88]);
          u_op.switch_context(payload[39:0], payload[79:40], payload[80], int'(argument[23:16]), with_beat,
                              int'(argument[15:8]), program_words[pc][127:0], taken, beat_cycle);
          if (with_beat) begin
            pc++;
          end
        end
        CMD_WAIT_RESULTS: begin
          while (u_results.index < int'(argument)) begin
            @(posedge clk);
          end
        end
        CMD_WAIT_CYCLES: begin
          repeat (int'(argument)) @(posedge clk);
        end
        CMD_WAIT_SPILL: begin
          repeat (2) @(posedge clk);
          while (ctx_spill_busy || switch_pending) begin
            @(posedge clk);
          end
        end
        CMD_RESET: begin
          case (argument[7:0])
            8'd1: core_reset(int'(argument[23:8]), int'(payload[31:0]));
            8'd2: ring_reset(int'(argument[23:8]));
            8'd3: tap_reset(int'(argument[23:8]));
            default: report("unknown reset");
          endcase
        end
        CMD_KNOB: set_knob(int'(argument), int'(payload[31:0]));
        CMD_MODE: change_mode(argument[0], int'(payload[31:0]));
        CMD_MARK: begin
          case (int'(argument))
            1: begin
              window_armed = 1'b1;
              stream_first = fma_beats_sent;
            end
            2: begin
              stream_closing = 1'b1;
              stream_count = fma_beats_sent - stream_first;
            end
            3: cross_armed = 1'b1;
            4: cross_closing = 1'b1;
            5: begin
              reference_armed = 1'b1;
              reference_first = fma_beats_sent;
            end
            6: begin
              reference_closing = 1'b1;
              reference_count = fma_beats_sent - reference_first;
            end
            7: group_armed = 1'b1;
            8: group_closing = 1'b1;
            9: begin
              short_armed = 1'b1;
              short_first = fma_beats_sent;
            end
            10: begin
              short_closing = 1'b1;
              short_count = fma_beats_sent - short_first;
            end
            default: ;
          endcase
        end
        CMD_SCRIPT: begin
          int number;
          logic [127:0] script_argument;
          number = int'(argument[7:0]);
          script_argument = payload;
          if (argument[8]) begin
            fork
              run_script(number, script_argument);
            join_none
            #0;
          end else begin
            run_script(number, script_argument);
          end
        end
        CMD_JOIN: begin
          while (scripts_running > 0) begin
            @(posedge clk);
          end
        end
        CMD_END: break;
        default: begin
          report($sformatf("unknown command %h at %0d", command, pc - 1));
          break;
        end
      endcase
    end
  endtask

  task automatic finish();
    int total;
    total = errors + u_op.errors + u_results.errors + u_l2.errors + u_ring.errors + u_jtag.errors;
    $display("summary: %0d cycles, %0d results of %0d, %0d switches, %0d L2 loads, %0d L2 stores",
             cycle, u_results.index, u_results.total, switches_taken, u_l2.loads_accepted,
             u_l2.stores_accepted);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
    end
    $finish;
  endtask

  initial begin
    int failures;
    errors = 0;
    cycle = 0;
    last_activity = 0;
    scripts_running = 0;
    switches_taken = 0;
    spill_done_pulses = 0;
    spill_cycles_figure = -1;
    vsetvl_worst = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    directory = {"tests/cases/", test, "/"};
    for (int k = 0; k < 65536; k++) begin
      program_words[k] = {CMD_END, 152'd0};
    end
    $readmemh({directory, "prog.hex"}, program_words);
    u_results.load({directory, "resp.hex"});
    u_l2.preload({directory, "mem.hex"});

    // every domain starts in reset
    #20.0;
    trst_n = 1'b1;
    #15.0;
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    last_activity = cycle;

    run_program();

    // everything owed comes back, then the image in L2 is checked
    while (u_results.index < u_results.total || scripts_running > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    while (ctx_spill_busy || switch_pending) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    u_l2.check_final({directory, "check.hex"}, failures);
    if (switches_taken - switches_cancelled != spill_done_pulses) begin
      report($sformatf("%0d switches taken, %0d cut short by a core reset, %0d ctx_spill_done pulses",
                       switches_taken, switches_cancelled, spill_done_pulses));
    end

    // figures
    if (spill_cycles_figure >= 0) begin
      $display("FIGURE spill_cycles %0d", spill_cycles_figure);
    end
    // Each chain runs from one scalar result to the next. Two chains alone, of different lengths,
    // give the issue rate (from the difference) and the latency that the chain's ends add; the
    // elements that the long chain issued after the spill follow from these.
    if (stream_done && reference_done && short_done && window_spill_seen && window_spill_end < stream_end
        && reference_count > short_count && reference_end - reference_start > short_end - short_start) begin
      real rate;
      real latency;
      real during;
      rate = real'((reference_count - short_count) * 256)
             / real'((reference_end - reference_start) - (short_end - short_start));
      latency = real'(reference_end - reference_start) - real'(reference_count * 256) / rate;
      during = real'(stream_count * 256) - rate * (real'(stream_end - window_spill_end) - latency);
      $display("FMA chain: %0d vfmacc from cycle %0d, spill ends at %0d, chain ends at %0d; alone, %0d and %0d vfmacc took %0d and %0d cycles (%.3f elements a cycle, %.1f cycles at the ends)",
               stream_count, window_start, window_spill_end, stream_end, short_count, reference_count,
               short_end - short_start, reference_end - reference_start, rate, latency);
      $display("FMA issue beside the spill: %.0f element operations in %0d cycles",
               during, window_spill_end - window_start);
      $display("FMA issue beside the spill against the chain alone: %0d%%",
               longint'(100.0 * during / (rate * real'(window_spill_end - window_start))));
      $display("FIGURE fma_issue_pct %0d",
               longint'(100.0 * during / (real'(4 * SLICES) * real'(window_spill_end - window_start))));
      // the specification's throughput target, for the workload run that it names
      if (test == "workload" && 100.0 * during < FMA_ISSUE_MIN_PCT * real'(4 * SLICES) * real'(window_spill_end - window_start)) begin
        report($sformatf("fma_issue_pct below the target of %0.0f%%", FMA_ISSUE_MIN_PCT));
      end
      $display("FIGURE fma_per_cycle_x100 %0d", longint'(100.0 * during / real'(window_spill_end - window_start)));
    end else if (stream_done) begin
      report("the FMA chain ended before the spill, or a measurement edge was missed");
    end
    if (cross_done && group_done && cross_end > cross_start) begin
      $display("vfmacc chains of %0d: v0,v1,v2 took %0d cycles (%.2f elements a cycle), v0,v11,v18 took %0d (%.2f); the figure is the second against the first, so fill and drain cancel",
               cross_fmas, group_end - group_start, real'(cross_fmas * 256) / real'(group_end - group_start),
               cross_end - cross_start, real'(cross_fmas * 256) / real'(cross_end - cross_start));
      $display("FIGURE cross_group_issue_pct %0d", (100 * (group_end - group_start)) / (cross_end - cross_start));
    end
    if (vsetvl_count > 0) begin
      $display("FIGURE vsetvl_cycles %0d", vsetvl_worst);
    end
    finish();
  end

endmodule
