// ============================================================================
// maa_crossbar.sv : lane-to-bank record broadcast with credits
// ============================================================================

module maa_crossbar #(
    parameter  int BANKS     = 4,
    localparam int BANK_BITS = $clog2(BANKS)
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [3:0]             head_valid,
    input  logic [3:0][32:0]       head_data,
    output logic [3:0]             head_take,
    output logic [3:0]             record_valid,
    output logic [3:0][32:0]       record_data,
    input  logic [BANKS-1:0][3:0]  credit_return
);

    localparam int          ID_LSB        = 23;
    localparam logic [2:0]  CREDITS_RESET = 3'd4;

    // ------------------------------------------------------------------------
    // Credit returns
    // ------------------------------------------------------------------------

    logic [BANKS-1:0][3:0] return_pulse;
    logic                  return_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_pulse   <= '0;
            return_pending <= 1'b0;
        end
        else begin
            return_pulse   <= credit_return;
            return_pending <= |credit_return;
        end
    end

    // ------------------------------------------------------------------------
    // Credit counters
    // ------------------------------------------------------------------------

    logic                  credit_clk;
    logic [2:0]            credits      [BANKS][4];
    logic [BANKS-1:0][3:0] credit_ready;
    logic [BANK_BITS-1:0]  head_bank    [4];
    logic [BANKS-1:0][3:0] credit_taken;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            head_bank[lane] = head_data[lane][ID_LSB +: BANK_BITS];
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int lane = 0; lane < 4; lane++) begin
                credit_ready[bank][lane] = credits[bank][lane] != 3'd0;
                credit_taken[bank][lane] = head_take[lane] && head_bank[lane] == BANK_BITS'(bank);
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            head_take[lane] = head_valid[lane] && credit_ready[head_bank[lane]][lane];
        end
    end

    // Gates open during reset, so that a clock edge also clears the gated
    // flip-flops when the reset starts low and shows no falling edge.
    maa_clock_gate credit_gate (
        .clk         (clk),
        .enable      (return_pending || |head_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    credits[bank][lane] <= CREDITS_RESET;
                end
            end
        end
        else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    credits[bank][lane] <= credits[bank][lane]
                                         - {2'd0, credit_taken[bank][lane]}
                                         + {2'd0, return_pulse[bank][lane]};
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Broadcast register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 4'd0;
        end
        else begin
            record_valid <= head_take;
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : broadcast
        logic        record_clk;
        logic [32:0] data;

        maa_clock_gate record_gate (
            .clk         (clk),
            .enable      (head_valid[lane]),
            .test_enable (scan_en),
            .gated_clk   (record_clk)
        );

        always_ff @(posedge record_clk) begin
            if (head_take[lane]) begin
                data <= head_data[lane];
            end
        end

        assign record_data[lane] = data;
    end

endmodule
