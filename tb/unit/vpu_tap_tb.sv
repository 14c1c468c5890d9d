// Unit bench of vpu_tap with vpu_bist_ctrl: IDCODE, BYPASS and BIST runs on memory models
module vpu_tap_tb;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_pin = 1'b0;
  logic trst_n;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #450ps clk = !clk;
  always #10ns tck = !tck;

  int checks = 0;
  int failures = 0;

  logic [5:0]    bist_select;
  logic          bist_run;
  logic [2:0]    bist_status;
  logic [3:0]    lane_bist_start;
  logic [2:0]    lane_bist_bank;
  logic [3:0]    lane_bist_busy;
  logic [3:0]    lane_bist_done;
  logic [3:0]    lane_bist_fail;
  logic          bist_en;
  logic [1:0]    bist_sel;
  logic          bist_ce;
  logic          bist_we;
  logic [5:0]    bist_addr;
  logic [255:0]  bist_wdata;
  logic [255:0]  stage_rdata [4];
  logic [255:0]  bist_rdata;
  logic [255:0]  stage_fault_mask = '0;
  int            runs_started = 0;

  vpu_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_n_in  (trst_pin),
    .test_mode (1'b0),
    .rst_n_out (trst_n)
  );

  vpu_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_select (bist_select),
    .bist_run    (bist_run),
    .bist_status (bist_status)
  );

  vpu_bist_ctrl u_bist_ctrl (
    .tck             (tck),
    .trst_n          (trst_n),
    .bist_select     (bist_select),
    .bist_run        (bist_run),
    .bist_status     (bist_status),
    .clk             (clk),
    .rst_n           (rst_n),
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

  // staging buffers with the function port idle; buffer 2 has a stuck-at-1 read bit when enabled
  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic [255:0] rdata;

    vpu_stage_ram u_ram (
      .clk        (clk),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (6'd0),
      .wdata      ('0),
      .rdata      (rdata),
      .bist_en    (bist_en && bist_sel == 2'(s)),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    assign stage_rdata[s] = (s == 2) ? (rdata | stage_fault_mask) : rdata;
  end

  assign bist_rdata = stage_rdata[bist_sel];

  // lane engines on one bank model each; lane 2 bank 5 has a stuck-at-0 bit
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic        we;
    logic        re;
    logic [6:0]  addr;
    logic [63:0] wdata;
    logic [63:0] rdata;
    logic [63:0] array [128];

    vpu_mbist #(.ADDR_BITS(7), .DATA_BITS(64)) u_bist (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (lane_bist_start[l]),
      .busy      (lane_bist_busy[l]),
      .done      (lane_bist_done[l]),
      .fail      (lane_bist_fail[l]),
      .mem_we    (we),
      .mem_re    (re),
      .mem_addr  (addr),
      .mem_wdata (wdata),
      .mem_rdata (rdata)
    );

    always_ff @(posedge clk) begin
      if (we) begin
        array[addr] <= wdata;
      end
      if (re) begin
        rdata <= array[addr];
        if (l == 2 && lane_bist_bank == 3'd5 && addr == 7'd77) begin
          rdata[40] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (|lane_bist_start || u_bist_ctrl.top_start) begin
      runs_started++;
    end
  end

  // From a start until its engine reports done, the clk-side status must not show done.
  logic       run_open = 1'b0;
  logic [2:0] run_engine;
  logic [4:0] engine_done;

  assign engine_done = {u_bist_ctrl.top_done, lane_bist_done};

  always @(posedge clk) begin
    if (run_open && u_bist_ctrl.status[1]) begin
      failures++;
      $display("FAIL status shows done before engine %0d has finished, at %t", run_engine, $time);
    end
    if (|lane_bist_start || u_bist_ctrl.top_start) begin
      run_open <= 1'b1;
      run_engine <= u_bist_ctrl.top_start ? 3'd4 : 3'($clog2(lane_bist_start));
    end else if (run_open && engine_done[run_engine] && !(run_engine == 3'd4 ? u_bist_ctrl.top_busy
                                                                            : lane_bist_busy[run_engine[1:0]])) begin
      run_open <= 1'b0;
    end
  end

  // JTAG driver: tms and tdi change on the falling edge, tdo is sampled on the rising edge
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  task automatic reset_by_tms;
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], captured[i]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], captured[i]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic check(input string name, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("FAIL %s: got %h, want %h", name, got, want);
    end
  endtask

  task automatic run_macro(input string name, input int macro, input logic want_fail);
    logic [3:0]  ir;
    logic [63:0] out;
    int polls;
    shift_ir(4'b0010, ir);
    shift_dr(6, 64'(macro), out);
    shift_ir(4'b0011, ir);
    shift_dr(1, 64'd1, out);
    shift_ir(4'b0100, ir);
    polls = 0;
    do begin
      idle(20);
      shift_dr(3, 64'd0, out);
      polls++;
    end while (out[1:0] != 2'b10 && polls < 40);
    check({name, " status"}, out, {61'd0, want_fail, 2'b10});
  endtask

  initial begin
    #2ms;
    $fatal(1, "vpu_tap_tb timed out");
  end

  initial begin
    logic [3:0]  ir;
    logic [63:0] out;
    int runs_before;

    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    trst_pin = 1'b1;
    repeat (3) @(posedge tck);
    idle(2);

    // IDCODE after reset, without an instruction scan
    shift_dr(32, 64'd0, out);
    check("IDCODE after reset", out, 64'h1000_0001);

    // instruction register captures 0001
    shift_ir(4'b1111, ir);
    check("IR capture", {60'd0, ir}, 64'd1);

    // BYPASS: one bit of delay, capturing 0
    shift_dr(9, 64'h1AB, out);
    check("BYPASS", out, 64'h156);
    shift_ir(4'b0111, ir);
    shift_dr(9, 64'h0FF, out);
    check("unknown IR is BYPASS", out, 64'h1FE);

    // IDCODE by instruction, and Test-Logic-Reset by tms
    shift_ir(4'b0001, ir);
    shift_dr(32, 64'd0, out);
    check("IDCODE", out, 64'h1000_0001);
    shift_ir(4'b1111, ir);
    reset_by_tms();
    shift_dr(32, 64'd0, out);
    check("IDCODE after tms reset", out, 64'h1000_0001);

    // BIST_SELECT reads back
    shift_ir(4'b0010, ir);
    shift_dr(6, 64'd45, out);
    shift_dr(6, 64'd0, out);
    check("BIST_SELECT readback", out, 64'd45);

    // runs: staging buffers, lane banks, an index beyond the macros
    run_macro("stage 0", 32, 1'b0);
    run_macro("stage 3", 35, 1'b0);
    stage_fault_mask[200] = 1'b1;
    run_macro("stage 2 stuck-at-1", 34, 1'b1);
    run_macro("stage 1 after fault", 33, 1'b0);
    run_macro("lane 0 bank 3", 3, 1'b0);
    run_macro("lane 2 bank 5 stuck-at-0", 21, 1'b1);
    run_macro("lane 2 bank 4", 20, 1'b0);
    run_macro("lane 3 bank 7", 31, 1'b0);
    run_macro("no such macro", 40, 1'b1);

    // BIST_RUN with 0 starts nothing
    runs_before = runs_started;
    shift_ir(4'b0011, ir);
    shift_dr(1, 64'd0, out);
    idle(10);
    check("run with 0", 64'(runs_started - runs_before), 64'd0);

    // a TAP reset alone starts no run
    runs_before = runs_started;
    @(negedge tck);
    trst_pin = 1'b0;
    repeat (2) @(negedge tck);
    trst_pin = 1'b1;
    idle(10);
    check("no run from trst", 64'(runs_started - runs_before), 64'd0);
    shift_dr(32, 64'd0, out);
    check("IDCODE after trst", out, 64'h1000_0001);

    // a TAP reset in mid-run: the run ends by itself, the next one works
    shift_ir(4'b0010, ir);
    shift_dr(6, 64'd35, out);
    shift_ir(4'b0011, ir);
    shift_dr(1, 64'd1, out);
    idle(5);
    @(negedge tck);
    trst_pin = 1'b0;
    @(negedge tck);
    trst_pin = 1'b1;
    idle(200);
    run_macro("after trst in mid-run", 12, 1'b0);

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "vpu_tap_tb failed");
    end
    $finish;
  end

endmodule
