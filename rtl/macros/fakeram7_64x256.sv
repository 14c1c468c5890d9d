// Simulation model of the ASAP7 fakeram7_64x256 single-port SRAM macro (64 x 256)
//
// Pin names follow the macro's LEF view; ce_in and we_in are active high. One access per
// rising edge of clk: with ce_in and we_in a write of wd_in, with ce_in alone a read whose
// word appears on rd_out after that edge and is held until the next read.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] array [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      array[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= array[addr_in];
    end
  end

endmodule
