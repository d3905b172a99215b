// ============================================================================
// view_macro_port.v : reply queue read straight to a port
// ============================================================================

module view_macro_port (
  input  wire       clk,
  input  wire       write_enable,
  input  wire [4:0] read_address,
  output wire       first_bit,
  output reg        held_bit
);

  wire [45:0] read_data;

  fakeregfile_32x46 queue (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (1'b1),
    .rclk      (clk),
    .waddr_in  (5'b0),
    .wdata_in  (46'b0),
    .wen_in    (write_enable),
    .wclk      (clk)
  );

  BUFx2_ASAP7_75t_R port_buffer (.A(read_data[0]), .Y(first_bit));

  DFFHQNx1_ASAP7_75t_R holder (.CLK(clk), .D(read_data[1]), .QN(held_bit));

endmodule
