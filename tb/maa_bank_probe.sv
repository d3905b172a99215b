// ============================================================================
// maa_bank_probe.sv : bank slot counts and update order behind opens
// ============================================================================

`timescale 1ns/1ps

module maa_bank_probe #(
  parameter int ROW_BITS = 8
) (
  input logic                clk,
  input logic                rst_n,
  input int                  bank,
  input logic                open_valid,
  input logic [ROW_BITS-1:0] open_row,
  input logic                issue_open,
  input logic                scan_valid,
  input logic                update_valid,
  input logic [ROW_BITS-1:0] update_row,
  input logic                update_ready
);

  // ==========================================================================
  // Slot counts
  // ==========================================================================
  initial maa_tb.probe_compiled = 1'b1;

  always @(posedge clk)
    if (maa_tb.measure_window) begin
      maa_tb.probe_opens[bank]        += int'(open_valid);
      maa_tb.probe_scans[bank]        += int'(scan_valid);
      maa_tb.probe_updates[bank]      += int'(update_valid && update_ready);
      maa_tb.probe_update_waits[bank] += int'(update_valid && !update_ready);
    end

  // ==========================================================================
  // Updates against queued opens
  // ==========================================================================
  // The rows of the open queue are kept here from the opens written and
  // issued, and the relief slot is the slot two behind an issued open. The
  // set of a row is its bit 0 at 4 banks.
  logic [ROW_BITS-1:0] queued_rows [$];
  logic [1:0]          issued;
  logic [ROW_BITS-1:0] issued_row [2];

  function automatic bit row_queued(logic [ROW_BITS-1:0] row);
    foreach (queued_rows[i])
      if (queued_rows[i] == row)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queued_rows.delete();
      issued = '0;
    end else begin
      bit relief;
      bit written_match;
      relief        = issued[1] && update_row[0] != issued_row[1][0];
      written_match = open_valid && open_row == update_row;

      // No update passes its own open
      if (update_valid && update_ready && row_queued(update_row))
        maa_tb.fail($sformatf("bank %0d: update of row %0d issued while an open of the row is queued", bank,
                               update_row));
      if (update_valid && update_ready && relief && written_match)
        maa_tb.fail($sformatf("bank %0d: update of row %0d issued in the relief slot as its open is written", bank,
                               update_row));
      if (update_valid && relief && written_match && !row_queued(update_row))
        maa_tb.probe_relief_meets[bank]++;

      // Queue and issue history
      issued[1]     = issued[0];
      issued_row[1] = issued_row[0];
      issued[0]     = issue_open;
      if (issue_open) begin
        if (queued_rows.size() == 0)
          maa_tb.fail($sformatf("bank %0d: open issued from an empty open queue", bank));
        else
          issued_row[0] = queued_rows.pop_front();
      end
      if (open_valid)
        queued_rows.push_back(open_row);
    end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind maa_bank maa_bank_probe #(.ROW_BITS (ROW_BITS)) slot_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .bank         (BANK_INDEX),
  .open_valid   (open_valid),
  .open_row     (open_row),
  .issue_open   (issue_open),
  .scan_valid   (scan_valid),
  .update_valid (update_valid),
  .update_row   (update_row),
  .update_ready (update_ready)
);
