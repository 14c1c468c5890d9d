// Scan shift through the top's chains, with stimulus and response in files
`timescale 1ns / 1ps
module vpu_top_scan_tb;
  import vpu_pkg::*;

  localparam int CHAINS = SCAN_CHAINS;
  localparam int MAX_CYCLES = 1 << 14;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic snapshot [MAX_CYCLES + 1];
  string stimulus_file;
  string response_file;
  string snapshot_file;
  string cells_file;
  int cycles;
  int response;
  int cells;

  // every scan flop's output, from the order that scan_shift.py was given
  vpu_scan_cells u_cells ();

  // functional clocks stopped, every reset pin released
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
    .res_ready        (1'b0),
    .res_data         (),
    .res_status       (),
    .clk              (1'b0),
    .rst_n            (1'b1),
    .l2_ld_req_valid  (),
    .l2_ld_req_ready  (1'b0),
    .l2_ld_req_addr   (),
    .l2_ld_rsp_valid  (1'b0),
    .l2_ld_rsp_ready  (),
    .l2_ld_rsp_data   (256'd0),
    .l2_st_req_valid  (),
    .l2_st_req_ready  (1'b0),
    .l2_st_req_addr   (),
    .l2_st_data       (),
    .l2_st_mask       (),
    .ring_clk         (1'b0),
    .ring_rst_n       (1'b1),
    .ring_in_valid    (1'b0),
    .ring_in_ready    (),
    .ring_in_data     (48'd0),
    .ring_out_valid   (),
    .ring_out_ready   (1'b0),
    .ring_out_data    (),
    .tck              (1'b0),
    .tms              (1'b1),
    .tdi              (1'b0),
    .tdo              (),
    .trst_n           (1'b1),
    .scan_clk         (scan_clk),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  task automatic read_cells(input int t);
    if (snapshot[t]) begin
      $fdisplay(cells, "snapshot %0d", t);
      u_cells.dump(cells);
    end
  endtask

  // The response of a cycle is sampled just ahead of its rising edge, so a chain
  // of N flops returns the stimulus of cycle t in the response of cycle t + N. The
  // flops are read at the same point, after t rising edges and the falling edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("snapshots=%s", snapshot_file) || !$value$plusargs("cells=%s", cells_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "needs +stimulus=FILE +response=FILE +snapshots=FILE +cells=FILE +cycles=N (at most %0d)", MAX_CYCLES);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    $readmemb(snapshot_file, snapshot, 0, cycles);
    response = $fopen(response_file, "w");
    cells = $fopen(cells_file, "w");
    for (int t = 0; t < cycles; t++) begin
      scan_in = stimulus[t];
      #4;
      read_cells(t);
      $fdisplay(response, "%b", scan_out);
      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    #4;
    read_cells(cycles);
    $fclose(response);
    $fclose(cells);
    $display("scan shift of %0d cycles done", cycles);
    $finish;
  end

endmodule
