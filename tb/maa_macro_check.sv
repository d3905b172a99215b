// ============================================================================
// maa_macro_check.sv : macro enables held low while the block idles
// ============================================================================

`timescale 1ns/1ps

module maa_macro_check (
  input logic clk,
  input logic access
);

  always @(posedge clk)
    if (maa_tb.macro_quiet && access)
      maa_tb.fail($sformatf("%m: macro accessed while the block is idle"));

endmodule

// ============================================================================
// Binds
// ============================================================================
// The context data macro reads or writes whenever its chip enable is high
bind fakeram7_128x64    maa_macro_check idle_check (.clk (clk),  .access (ce_in));
bind fakeregfile_128x64 maa_macro_check idle_check (.clk (rclk), .access (ren_in || wen_in));
bind fakeregfile_32x46  maa_macro_check idle_check (.clk (rclk), .access (ren_in || wen_in));
