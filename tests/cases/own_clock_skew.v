// ============================================================================
// own_clock_skew.v : port register clocked far behind the others
// ============================================================================

module own_clock_skew (clk, a, z);
  input  clk;
  input  a;
  output z;
  wire   c1;
  wire   c2;
  wire   c3;
  wire   c4;
  wire   c5;
  wire   c6;
  wire   q0;
  wire   q1;
  wire   q2;
  wire   q3;
  wire   q4;

  BUFx2_ASAP7_75t_R delay1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R delay2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R delay3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R delay4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R delay5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R delay6 (.A(c5), .Y(c6));
  DFFHQNx1_ASAP7_75t_R input_register (.CLK(c6), .D(a), .QN(q0));
  DFFHQNx1_ASAP7_75t_R stage1 (.CLK(clk), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_R stage2 (.CLK(clk), .D(q1), .QN(q2));
  DFFHQNx1_ASAP7_75t_R stage3 (.CLK(clk), .D(q2), .QN(q3));
  DFFHQNx1_ASAP7_75t_R output_register (.CLK(clk), .D(q3), .QN(q4));
  INVx1_ASAP7_75t_R output_inverter (.A(q4), .Y(z));
endmodule
