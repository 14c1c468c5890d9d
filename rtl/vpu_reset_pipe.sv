// One reset flop after the core-domain synchroniser, placed next to the logic it resets
module vpu_reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // in test mode the pin drives the flops directly
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
