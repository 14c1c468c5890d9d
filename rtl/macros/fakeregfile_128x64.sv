// Simulation model of the ASAP7 fakeregfile_128x64 register-file macro (1R1W, 128 x 64)
//
// Pin names follow the macro's LEF view. Both ports are synchronous: the read address is
// sampled on rclk and the word appears on rdata_out after that edge, held until the next
// read. A write stores the bits of wdata_in selected by wmask_in on wclk.
// A read and a write of the same address on the same edge return the old word, because
// the array is updated after the read has been sampled.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] array [128];

  // read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= array[raddr_in];
    end
  end

  // write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      array[waddr_in] <= (array[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
