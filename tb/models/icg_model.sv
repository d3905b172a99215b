// ============================================================================
// icg_model.sv : behavioural ASAP7 integrated clock gate
// ============================================================================

/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
/* verilator lint_on DECLFILENAME */

    logic enable_latch;

    // Enable latch, open while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
