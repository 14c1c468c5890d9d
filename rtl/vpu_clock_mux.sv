// Clock root mux: the functional clock, or the test clock in test mode
module vpu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // The kit has no clock mux, so one AO22 cell does the job. As an instance it keeps
  // a single gate between each clock and the tree, and synthesis cannot restructure it
  // into a glitching form. test_mode is static in every mode.
  assign func_select = ~test_mode;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
