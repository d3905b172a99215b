// ============================================================================
// power_groups_small.v : small routed netlist for the power grouping
// ============================================================================

module power_groups_small (clk, enable, in_a, out_y);
 input clk;
 input enable;
 input in_a;
 output out_y;

 wire clk_root;
 wire clk_gated;
 wire held_a;
 wire sum;
 wire state;
 wire state_buffered;
 wire tie_high;
 wire spare_out;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root),
    .ENA(enable),
    .SE(tie_high),
    .GCLK(clk_gated));
 DFFHQNx1_ASAP7_75t_R state_reg (.CLK(clk_gated),
    .D(sum),
    .QN(state));
 BUFx2_ASAP7_75t_R hold1 (.A(in_a),
    .Y(held_a));
 NAND2xp5_ASAP7_75t_SL _100_ (.A(held_a),
    .B(state),
    .Y(sum));
 BUFx2_ASAP7_75t_L rebuffer1 (.A(state),
    .Y(out_y));
 TIEHIx1_ASAP7_75t_R tie_1 (.H(tie_high));
 INVx2_ASAP7_75t_R spare_south_0_inv_0 (.A(tie_high),
    .Y(spare_out));
endmodule
