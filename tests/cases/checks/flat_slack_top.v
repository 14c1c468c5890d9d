// Top of the flat timing case: a register, two lanes in a row and buffers between them
module vpu_top (clk, a, z);
  input clk;
  input a;
  output z;

  wire a_buffered;
  wire source_n;
  wire middle0;
  wire middle1;
  wire middle2;

  BUFx2_ASAP7_75t_R u_a (.A(a), .Y(a_buffered));
  DFFHQNx1_ASAP7_75t_R r_source (.CLK(clk), .D(a_buffered), .QN(source_n));
  vpu_lane u_lane0 (.clk(clk), .d(source_n), .q(middle0));
  BUFx2_ASAP7_75t_R u_middle1 (.A(middle0), .Y(middle1));
  BUFx2_ASAP7_75t_R u_middle2 (.A(middle1), .Y(middle2));
  vpu_lane u_lane1 (.clk(clk), .d(middle2), .q(z));
endmodule
