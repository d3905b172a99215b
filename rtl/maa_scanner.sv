// ============================================================================
// maa_scanner.sv : timeout scanner step control
// ============================================================================

module maa_scanner #(
    parameter  int BANKS     = 4,
    localparam int BANK_BITS = $clog2(BANKS),
    localparam int ROW_BITS  = 10 - BANK_BITS
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic [8:0]          scan_interval,
    input  logic                time_step,
    input  logic                contexts_open,
    input  logic [BANKS-1:0]    scan_idle,
    output logic                scan_valid,
    output logic [ROW_BITS-1:0] scan_row,
    output logic                scan_overrun
);

    // A bank drops scan_idle within two cycles of a step, and the idle flags
    // are registered here once more, so they are ignored for this long.
    localparam logic [2:0] SETTLE_CYCLES = 3'd4;

    // A sweep may take half the timestamp range, steps and waits together
    localparam logic [16:0] SWEEP_TICKS = 17'd32768;

    logic        scanner_clk;
    logic        banks_idle;
    logic [8:0]  tick_count;
    logic [2:0]  settle;
    logic        step;
    logic        step_due;
    logic        sweep_end;
    logic [15:0] sweep_wait;
    logic [16:0] sweep_ticks;
    logic        sweep_overrun;

    // An interval of zero is a pause, in which no step is ever due
    assign step_due = scan_interval != 9'd0 && tick_count >= scan_interval;
    assign step     = contexts_open
                   && banks_idle
                   && settle == 3'd0
                   && step_due;

    // Ticks of the sweep: every step's interval plus the waits so far
    assign sweep_end   = step && scan_row == '1;
    assign sweep_ticks = (17'(scan_interval) << ROW_BITS) + {1'b0, sweep_wait};

    // Gates open during reset, so that a clock edge also clears the gated
    // flip-flops when the reset starts low and shows no falling edge.
    maa_clock_gate scanner_gate (
        .clk         (clk),
        .enable      (contexts_open || scan_valid || scan_overrun || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (scanner_clk)
    );

    always_ff @(posedge scanner_clk or negedge rst_n) begin
        if (!rst_n) begin
            banks_idle <= 1'b0;
            tick_count <= 9'd0;
            settle     <= 3'd0;
            scan_valid <= 1'b0;
            scan_row   <= '0;
        end
        else begin
            banks_idle <= &scan_idle;
            scan_valid <= step;
            if (step) begin
                tick_count <= 9'd0;
                settle     <= SETTLE_CYCLES;
            end
            else begin
                if (time_step && tick_count != 9'h1FF) begin
                    tick_count <= tick_count + 9'd1;
                end
                if (settle != 3'd0) begin
                    settle <= settle - 3'd1;
                end
            end
            if (scan_valid) begin
                scan_row <= scan_row + ROW_BITS'(1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sweep overrun
    // ------------------------------------------------------------------------

    // A tick that passes while a step is due and not taken is waiting time.
    // The wait stops counting once the sweep has overrun, which bounds it.
    always_ff @(posedge scanner_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_wait    <= 16'd0;
            sweep_overrun <= 1'b0;
            scan_overrun  <= 1'b0;
        end
        else begin
            scan_overrun <= !sweep_overrun && sweep_ticks > SWEEP_TICKS;
            if (sweep_end) begin
                sweep_wait    <= 16'd0;
                sweep_overrun <= 1'b0;
            end
            else begin
                if (time_step && contexts_open && step_due && !step && !sweep_overrun) begin
                    sweep_wait <= sweep_wait + 16'd1;
                end
                if (sweep_ticks > SWEEP_TICKS) begin
                    sweep_overrun <= 1'b1;
                end
            end
        end
    end

endmodule
