// Lane of the threshold census case: every cell SLVT
module vpu_lane (clk, d, q);
  input clk;
  input d;
  output q;

  wire d_buffered;
  wire state_n;

  BUFx2_ASAP7_75t_SL u_in (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_SL r_state (.CLK(clk), .D(d_buffered), .QN(state_n));
  INVx1_ASAP7_75t_SL u_out (.A(state_n), .Y(q));
endmodule
