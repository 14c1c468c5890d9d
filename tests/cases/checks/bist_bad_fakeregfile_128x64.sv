// Bad register bank for the BIST check: lane 2's bank 5 (macro 21) reads bit 13 stuck at one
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
  logic [63:0] stuck = '0;

  function automatic bit contains(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++) begin
      if (text.substr(k, k + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (contains(path, "u_lane2") && contains(path, "g_bank[5]")) begin
      stuck[13] = 1'b1;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= array[raddr_in] | stuck;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      array[waddr_in] <= (array[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
