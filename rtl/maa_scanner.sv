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
    output logic [ROW_BITS-1:0] scan_row
);

    // A bank drops scan_idle within two cycles of a step, and the idle flags
    // are registered here once more, so they are ignored for this long.
    localparam logic [2:0] SETTLE_CYCLES = 3'd4;

    logic       scanner_clk;
    logic       banks_idle;
    logic [8:0] tick_count;
    logic [2:0] settle;
    logic       step;

    assign step = contexts_open
               && banks_idle
               && settle == 3'd0
               && tick_count >= scan_interval;

    // Gates open during reset, so that a clock edge also clears the gated
    // flip-flops when the reset starts low and shows no falling edge.
    maa_clock_gate scanner_gate (
        .clk         (clk),
        .enable      (contexts_open || scan_valid || !rst_n),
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

endmodule
