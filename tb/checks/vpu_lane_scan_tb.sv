// Scan shift through the lane's chains, with stimulus and response in files
`timescale 1ns / 1ps
module vpu_lane_scan_tb;
  import vpu_pkg::*;

  localparam int CHAINS = LANE_SCAN_CHAINS;
  localparam int MAX_CYCLES = 1 << 14;

  logic clk = 1'b0;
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

  // every functional input held low, reset released
  vpu_lane u_lane (
    .clk        (clk),
    .rst_n      (1'b1),
    .lane_id    (2'd0),
    .uop_valid  (1'b0),
    .uop        ('0),
    .uop_ready  (),
    .uop_retire (),
    .lane_busy  (),
    .imp_valid  (1'b0),
    .imp_ready  (),
    .imp_pending (),
    .imp_raw    (1'b0),
    .imp_reg    (5'd0),
    .imp_word   (5'd0),
    .imp_data   (64'd0),
    .exp_ready  (1'b0),
    .exp_valid  (),
    .exp_spill  (),
    .exp_entry  (),
    .exp_data   (),
    .exp_bytes  (),
    .spl_valid  (1'b0),
    .spl_ready  (),
    .spl_group  (3'd0),
    .spl_half   (1'b0),
    .patience   (3'd0),
    .scl_valid  (),
    .scl_data   (),
    .fflags_set (),
    .fma_issued (),
    .bist_start (1'b0),
    .bist_bank  (3'd0),
    .bist_busy  (),
    .bist_done  (),
    .bist_fail  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    #4;
    read_cells(cycles);
    $fclose(response);
    $fclose(cells);
    $display("scan shift of %0d cycles done", cycles);
    $finish;
  end

endmodule
