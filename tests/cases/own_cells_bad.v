// ============================================================================
// own_cells_bad.v : netlist mostly in SLVT with most flops ungated
// ============================================================================

module own_cells_bad (clk, enable, d, q);
  input  clk;
  input  enable;
  input  d;
  output q;
  wire   gated_clock;
  wire   buffered_clock;
  wire   q0;
  wire   q1;
  wire   q2;

  ICGx1_ASAP7_75t_SL gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clock));
  BUFx2_ASAP7_75t_SL clock_buffer (.A(clk), .Y(buffered_clock));
  DFFHQNx1_ASAP7_75t_SL gated_flop (.CLK(gated_clock), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_SL buffered_flop (.CLK(buffered_clock), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_SL plain_flop (.CLK(clk), .D(q1), .QN(q2));
  INVx1_ASAP7_75t_R output_inverter (.A(q2), .Y(q));
endmodule
