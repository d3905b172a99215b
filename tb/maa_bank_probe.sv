// ============================================================================
// maa_bank_probe.sv : bank slot counts in the throughput window
// ============================================================================

`timescale 1ns/1ps

module maa_bank_probe (
  input logic clk,
  input int   bank,
  input logic open_valid,
  input logic scan_valid,
  input logic update_valid,
  input logic update_ready
);

  always @(posedge clk)
    if (maa_tb.measure_window) begin
      maa_tb.probe_opens[bank]        += int'(open_valid);
      maa_tb.probe_scans[bank]        += int'(scan_valid);
      maa_tb.probe_updates[bank]      += int'(update_valid && update_ready);
      maa_tb.probe_update_waits[bank] += int'(update_valid && !update_ready);
    end

endmodule

bind maa_bank maa_bank_probe slot_probe (
  .clk          (clk),
  .bank         (BANK_INDEX),
  .open_valid   (open_valid),
  .scan_valid   (scan_valid),
  .update_valid (update_valid),
  .update_ready (update_ready)
);
