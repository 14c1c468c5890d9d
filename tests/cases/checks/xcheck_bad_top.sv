// Bad top for the four-state reset check: res_valid is never reset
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

  // A control output from a flop without reset: unknown after reset.
  logic result_pending;

  always_ff @(posedge clk) begin
    result_pending <= result_pending;
  end

  assign res_valid = result_pending;

  assign op_ready = 1'b0;
  assign ctx_ready = 1'b0;
  assign ctx_spill_busy = 1'b0;
  assign ctx_spill_done = 1'b0;
  assign res_data = '0;
  assign res_status = '0;
  assign l2_ld_req_valid = 1'b0;
  assign l2_ld_req_addr = '0;
  assign l2_ld_rsp_ready = 1'b0;
  assign l2_st_req_valid = 1'b0;
  assign l2_st_req_addr = '0;
  assign l2_st_data = '0;
  assign l2_st_mask = '0;
  assign ring_in_ready = 1'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign tdo = 1'b0;
  assign scan_out = '0;

endmodule
