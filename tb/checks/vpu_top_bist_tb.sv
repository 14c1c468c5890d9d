// Memory BIST of every macro, selected, run and read through the TAP
`timescale 1ns / 1ps

module vpu_top_bist_tb;
  import vpu_pkg::*;

  localparam logic [3:0] IR_BIST_SELECT = 4'b0010;
  localparam logic [3:0] IR_BIST_RUN = 4'b0011;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_TCK_CYCLES = 8;
  // A run ends within 2,600 core cycles; the limit adds two polls for the crossings.
  localparam realtime RUN_LIMIT = 2600 * 0.9009ns + 2 * 21 * 20ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms;
  logic tdi;
  logic tdo;

  always #0.45045 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;
  always #10.0 tck = ~tck;

  // idle functional inputs, test pins low
  vpu_top u_top (
    .op_valid         (1'b0),
    .op_ready         (),
    .op_data          (128'd0),
    .ctx_valid        (1'b0),
    .ctx_ready        (),
    .ctx_save_base    (40'd0),
    .ctx_restore_base (40'd0),
    .ctx_fresh        (1'b0),
    .ctx_spill_busy   (),
    .ctx_spill_done   (),
    .res_valid        (),
    .res_ready        (1'b1),
    .res_data         (),
    .res_status       (),
    .clk              (clk),
    .rst_n            (rst_n),
    .l2_ld_req_valid  (),
    .l2_ld_req_ready  (1'b1),
    .l2_ld_req_addr   (),
    .l2_ld_rsp_valid  (1'b0),
    .l2_ld_rsp_ready  (),
    .l2_ld_rsp_data   (256'd0),
    .l2_st_req_valid  (),
    .l2_st_req_ready  (1'b1),
    .l2_st_req_addr   (),
    .l2_st_data       (),
    .l2_st_mask       (),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (1'b0),
    .ring_in_ready    (),
    .ring_in_data     (48'd0),
    .ring_out_valid   (),
    .ring_out_ready   (1'b1),
    .ring_out_data    (),
    .tck              (tck),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .trst_n           (trst_n),
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  vpu_tb_jtag u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // Stuck-bit runs: +stuck_macro=N holds one data bit of macro N at 0 from the start, so its
  // March C- run must fail and every other macro's must pass. The bit is forced on the
  // macro's write data input, a net, since a force may not select a bit of a variable. The
  // netlists keep each macro under one flattened name, which BIST_NETLIST selects.
  localparam int STUCK_BANK = 30;
  localparam int STUCK_BANK_BIT = 41;
  localparam int STUCK_BUFFER = 34;
  localparam int STUCK_BUFFER_BIT = 200;

  int stuck_macro = -1;

  initial begin
    if ($value$plusargs("stuck_macro=%d", stuck_macro)) begin
      case (stuck_macro)
`ifdef BIST_NETLIST
        STUCK_BANK: force u_top.u_lane3.\g_bank[6].u_bank.u_macro .wdata_in[STUCK_BANK_BIT] = 1'b0;
        STUCK_BUFFER: force u_top.\u_context.u_restore.g_buf[0].u_ram.u_macro .wd_in[STUCK_BUFFER_BIT] = 1'b0;
`else
        STUCK_BANK: force u_top.u_lane3.g_bank[6].u_bank.u_macro.wdata_in[STUCK_BANK_BIT] = 1'b0;
        STUCK_BUFFER: force u_top.u_context.u_restore.g_buf[0].u_ram.u_macro.wd_in[STUCK_BUFFER_BIT] = 1'b0;
`endif
        default: begin
          $display("BIST stuck bit: no fault is modelled for macro %0d", stuck_macro);
          $finish;
        end
      endcase
      $display("BIST stuck bit: macro %0d data bit %0d held at 0", stuck_macro,
               (stuck_macro == STUCK_BANK) ? STUCK_BANK_BIT : STUCK_BUFFER_BIT);
    end
  end

  int passed = 0;
  int failed = 0;
  int unfinished = 0;
  int tap_errors = 0;

  task automatic instruction(input logic [3:0] code);
    logic [63:0] captured;
    u_jtag.shift(1'b1, 4, {60'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("BIST instruction register captured %b, expected 0001", captured[3:0]);
      tap_errors++;
    end
  endtask

  task automatic run_macro(input int macro);
    logic [63:0] status;
    realtime started;
    instruction(IR_BIST_SELECT);
    u_jtag.shift(1'b0, 6, 64'(macro), status);
    instruction(IR_BIST_RUN);
    u_jtag.shift(1'b0, 1, 64'd1, status);
    started = $realtime;
    instruction(IR_BIST_STATUS);
    do begin
      u_jtag.idle(12);
      u_jtag.shift(1'b0, 3, 64'd0, status);
    end while ((status[0] !== 1'b0 || status[1] !== 1'b1) && $realtime - started < RUN_LIMIT);
    if ($isunknown(status[2:0]) || status[0] || !status[1]) begin
      unfinished++;
      $display("BIST macro %0d UNFINISHED status %b after %0t", macro, status[2:0], $realtime - started);
    end else if (status[2]) begin
      failed++;
      $display("BIST macro %0d FAIL status %b", macro, status[2:0]);
    end else begin
      passed++;
      $display("BIST macro %0d pass status %b", macro, status[2:0]);
    end
  endtask

  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge tck);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (SETTLE_TCK_CYCLES) @(posedge tck);
    u_jtag.reset_by_tms();
    for (int macro = 0; macro < MACROS; macro++) begin
      run_macro(macro);
    end
    $display("BIST summary: %0d passed, %0d failed, %0d unfinished of %0d macros, %0d TAP errors", passed, failed,
             unfinished, MACROS, tap_errors);
    $finish;
  end

endmodule
