// ============================================================================
// own_clock_slew.v : macro clock pins on a weak buffer
// ============================================================================

module own_clock_slew (clk, a, z);
  input  clk;
  input  a;
  output z;
  wire   root;
  wire   leaf;
  wire   macro_clock;
  wire   q0;
  wire   q1;
  wire   q2;
  wire   q3;

  BUFx16f_ASAP7_75t_L root_buffer (.A(clk), .Y(root));
  BUFx12_ASAP7_75t_L leaf_buffer (.A(root), .Y(leaf));
  // Two 25 fF clock pins on a BUFx4, about twice the limit at the slow corner
  BUFx4_ASAP7_75t_L macro_buffer (.A(root), .Y(macro_clock));
  fakeregfile_32x46 queue (.wclk(macro_clock), .rclk(macro_clock));
  DFFHQNx1_ASAP7_75t_R input_register (.CLK(leaf), .D(a), .QN(q0));
  DFFHQNx1_ASAP7_75t_R stage1 (.CLK(leaf), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_R stage2 (.CLK(leaf), .D(q1), .QN(q2));
  DFFHQNx1_ASAP7_75t_R output_register (.CLK(leaf), .D(q2), .QN(q3));
  INVx1_ASAP7_75t_R output_inverter (.A(q3), .Y(z));
endmodule
