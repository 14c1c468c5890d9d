// Four-state check of the top's control outputs after reset, with idle inputs
`timescale 1ns / 1ps

module vpu_top_xcheck_tb;
  import vpu_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_RING_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;

  always #0.45045 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;
  always #10.0 tck = ~tck;

  // control outputs
  logic op_ready;
  logic ctx_ready;
  logic ctx_spill_busy;
  logic ctx_spill_done;
  logic res_valid;
  logic [5:0] res_status;
  logic l2_ld_req_valid;
  logic l2_ld_rsp_ready;
  logic l2_st_req_valid;
  logic ring_in_ready;
  logic ring_out_valid;
  logic tdo;

  // data outputs, not judged
  logic [63:0] res_data;
  logic [ADDR_BITS-1:0] l2_ld_req_addr;
  logic [ADDR_BITS-1:0] l2_st_req_addr;
  logic [BEAT_BITS-1:0] l2_st_data;
  logic [BEAT_BITS/8-1:0] l2_st_mask;
  logic [47:0] ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  // idle inputs: no request offered, every ready high, test pins low
  vpu_top u_top (
    .op_valid         (1'b0),
    .op_ready         (op_ready),
    .op_data          (128'd0),
    .ctx_valid        (1'b0),
    .ctx_ready        (ctx_ready),
    .ctx_save_base    (40'd0),
    .ctx_restore_base (40'd0),
    .ctx_fresh        (1'b0),
    .ctx_spill_busy   (ctx_spill_busy),
    .ctx_spill_done   (ctx_spill_done),
    .res_valid        (res_valid),
    .res_ready        (1'b1),
    .res_data         (res_data),
    .res_status       (res_status),
    .clk              (clk),
    .rst_n            (rst_n),
    .l2_ld_req_valid  (l2_ld_req_valid),
    .l2_ld_req_ready  (1'b1),
    .l2_ld_req_addr   (l2_ld_req_addr),
    .l2_ld_rsp_valid  (1'b0),
    .l2_ld_rsp_ready  (l2_ld_rsp_ready),
    .l2_ld_rsp_data   (256'd0),
    .l2_st_req_valid  (l2_st_req_valid),
    .l2_st_req_ready  (1'b1),
    .l2_st_req_addr   (l2_st_req_addr),
    .l2_st_data       (l2_st_data),
    .l2_st_mask       (l2_st_mask),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (1'b0),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (48'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (1'b1),
    .ring_out_data    (ring_out_data),
    .tck              (tck),
    .tms              (1'b1),
    .tdi              (1'b0),
    .tdo              (tdo),
    .trst_n           (trst_n),
    .scan_clk         (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  localparam int OUTPUTS = 12;

  function automatic string name_of(input int index);
    case (index)
      0: return "op_ready";
      1: return "ctx_ready";
      2: return "ctx_spill_busy";
      3: return "ctx_spill_done";
      4: return "res_valid";
      5: return "res_status";
      6: return "l2_ld_req_valid";
      7: return "l2_ld_rsp_ready";
      8: return "l2_st_req_valid";
      9: return "ring_in_ready";
      10: return "ring_out_valid";
      default: return "tdo";
    endcase
  endfunction

  int unknown_cycles = 0;
  int unknown_count [OUTPUTS];

  task automatic judge(input int index, input logic [5:0] value, input int cycle);
    if ($isunknown(value)) begin
      unknown_cycles++;
      if (unknown_count[index] == 0) begin
        $display("XCHECK unknown %s = %b in cycle %0d after reset", name_of(index), value, cycle);
      end
      unknown_count[index]++;
    end
  endtask

  // Every reset is asserted ahead of the first clock edge, held for several
  // cycles of the slowest clock and released together. The check starts once the
  // ring domain, the slowest to leave reset, has had its synchroniser cycles.
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge tck);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      judge(0, {5'd0, op_ready}, cycle);
      judge(1, {5'd0, ctx_ready}, cycle);
      judge(2, {5'd0, ctx_spill_busy}, cycle);
      judge(3, {5'd0, ctx_spill_done}, cycle);
      judge(4, {5'd0, res_valid}, cycle);
      judge(5, res_status, cycle);
      judge(6, {5'd0, l2_ld_req_valid}, cycle);
      judge(7, {5'd0, l2_ld_rsp_ready}, cycle);
      judge(8, {5'd0, l2_st_req_valid}, cycle);
      judge(9, {5'd0, ring_in_ready}, cycle);
      judge(10, {5'd0, ring_out_valid}, cycle);
      judge(11, {5'd0, tdo}, cycle);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        $display("XCHECK %s unknown in %0d of %0d cycles", name_of(index), unknown_count[index], CHECK_CYCLES);
      end
    end
    $display("XCHECK checked %0d control outputs over %0d core cycles: %0d unknown values", OUTPUTS, CHECK_CYCLES,
             unknown_cycles);
    if (unknown_cycles == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
