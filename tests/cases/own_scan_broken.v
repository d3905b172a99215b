// ============================================================================
// own_scan_broken.v : two scan chains, the second one cut
// ============================================================================

module own_scan_broken (clk, tick_clk, rst_n, tick_rst_n, scan_en, test_mode, scan_in, scan_out);
  input        clk;
  input        tick_clk;
  input        rst_n;
  input        tick_rst_n;
  input        scan_en;
  input        test_mode;
  input  [1:0] scan_in;
  output [1:0] scan_out;
  wire         a0;
  wire         a1;
  wire         b0;
  wire         b1;
  wire         enable_low;
  wire         muxed_d;
  wire         synchronized;
  wire         loose_q;

  SDFHx1_ASAP7_75t_R first0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  // A flop with an asynchronous reset behind its scan mux
  INVx2_ASAP7_75t_R enable_inverter (.A(scan_en), .Y(enable_low));
  AO22x1_ASAP7_75t_R scan_mux_0 (.A1(1'b0), .A2(enable_low), .B1(a0), .B2(scan_en), .Y(muxed_d));
  DFFASRHQNx1_ASAP7_75t_R first1 (.CLK(clk), .D(muxed_d), .RESETN(rst_n), .SETN(1'b1), .QN(a1));
  SDFHx1_ASAP7_75t_R first2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a1), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R second0 (.CLK(tick_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  // The second flop takes its scan input from the chain's input instead of the first flop.
  SDFHx1_ASAP7_75t_R second1 (.CLK(tick_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b1));
  SDFHx1_ASAP7_75t_R second2 (.CLK(tick_clk), .D(1'b0), .SE(scan_en), .SI(b1), .QN(scan_out[1]));
  // A synchronizer's first stage stays off the chains, and one more flop is left out by mistake.
  DFFHQNx1_ASAP7_75t_R gray_sync_stage1 (.CLK(clk), .D(a0), .QN(synchronized));
  DFFHQNx1_ASAP7_75t_R loose (.CLK(clk), .D(synchronized), .QN(loose_q));
endmodule
