// ============================================================================
// maa_ingress.sv : request port, decode and open credits
// ============================================================================

module maa_ingress #(
    parameter  int BANKS     = 4,
    localparam int BANK_BITS = $clog2(BANKS),
    localparam int ROW_BITS  = 10 - BANK_BITS
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                port_enable,
    input  logic                request_valid,
    output logic                request_ready,
    input  logic [97:0]         request_data,
    output logic [BANKS-1:0]    open_valid,
    output logic [ROW_BITS-1:0] open_row,
    output logic [63:0]         open_mask,
    output logic [5:0]          open_port,
    output logic [15:0]         open_sequence,
    input  logic [BANKS-1:0]    open_credit,
    output logic                open_accepted,
    output logic                config_write,
    output logic                config_read,
    output logic                config_error,
    output logic [95:0]         config_packet,
    input  logic                config_credit
);

    localparam logic [1:0] KIND_OPEN  = 2'd0;
    localparam logic [1:0] KIND_WRITE = 2'd1;
    localparam logic [1:0] KIND_READ  = 2'd2;
    localparam logic [1:0] KIND_ERROR = 2'd3;

    localparam int          ID_LSB        = 86;
    localparam logic [2:0]  CREDITS_RESET = 3'd4;

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    logic        port_valid;
    logic        port_accept;
    logic [97:0] port_data;
    logic        port_present;
    logic [1:0]  port_kind;
    logic        ready_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid    <= 1'b0;
            port_accept   <= 1'b0;
            request_ready <= 1'b0;
        end
        else begin
            port_valid    <= request_valid;
            port_accept   <= request_ready;
            request_ready <= ready_next;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= request_data;
    end

    assign port_present = port_valid && port_accept;
    assign port_kind    = port_data[97:96];

    // ------------------------------------------------------------------------
    // Dispatch register
    // ------------------------------------------------------------------------

    logic                 dispatch_clk;
    logic [95:0]          dispatch_packet;
    logic [BANK_BITS-1:0] port_bank;
    logic [BANKS-1:0]     open_claim;
    logic                 reply_claim;

    assign port_bank   = port_data[ID_LSB +: BANK_BITS];
    assign reply_claim = port_present && (port_kind == KIND_READ || port_kind == KIND_ERROR);

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            open_claim[bank] = port_present && port_kind == KIND_OPEN && port_bank == BANK_BITS'(bank);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_valid    <= '0;
            open_accepted <= 1'b0;
            config_write  <= 1'b0;
            config_read   <= 1'b0;
            config_error  <= 1'b0;
        end
        else begin
            open_valid    <= open_claim;
            open_accepted <= port_present && port_kind == KIND_OPEN;
            config_write  <= port_present && port_kind == KIND_WRITE;
            config_read   <= port_present && port_kind == KIND_READ;
            config_error  <= port_present && port_kind == KIND_ERROR;
        end
    end

    maa_clock_gate dispatch_gate (
        .clk         (clk),
        .enable      (port_present),
        .test_enable (scan_en),
        .gated_clk   (dispatch_clk)
    );

    always_ff @(posedge dispatch_clk) begin
        dispatch_packet <= port_data[95:0];
    end

    assign open_row      = dispatch_packet[ID_LSB + BANK_BITS +: ROW_BITS];
    assign open_mask     = dispatch_packet[85:22];
    assign open_port     = dispatch_packet[21:16];
    assign open_sequence = dispatch_packet[15:0];
    assign config_packet = dispatch_packet;

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    logic             credit_clk;
    logic [BANKS-1:0] open_return;
    logic             reply_return;
    logic             return_pending;
    logic [2:0]       open_credits      [BANKS];
    logic [2:0]       open_credits_next [BANKS];
    logic [2:0]       reply_credits;
    logic [2:0]       reply_credits_next;
    logic [2:0]       credits_needed;
    logic             room;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_return    <= '0;
            reply_return   <= 1'b0;
            return_pending <= 1'b0;
        end
        else begin
            open_return    <= open_credit;
            reply_return   <= config_credit;
            return_pending <= |open_credit || config_credit;
        end
    end

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            open_credits_next[bank] = open_credits[bank]
                                    - {2'd0, open_claim[bank]}
                                    + {2'd0, open_return[bank]};
        end
    end

    assign reply_credits_next = reply_credits - {2'd0, reply_claim} + {2'd0, reply_return};

    // Gates open during reset, so that a clock edge also clears the gated
    // flip-flops when the reset starts low and shows no falling edge.
    maa_clock_gate credit_gate (
        .clk         (clk),
        .enable      (port_present || return_pending || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bank = 0; bank < BANKS; bank++) begin
                open_credits[bank] <= CREDITS_RESET;
            end
            reply_credits <= CREDITS_RESET;
        end
        else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                open_credits[bank] <= open_credits_next[bank];
            end
            reply_credits <= reply_credits_next;
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // While ready is high a packet may be accepted in this cycle without being
    // decoded yet, so two credits of every queue are needed, else one.
    assign credits_needed = request_ready ? 3'd2 : 3'd1;

    always_comb begin
        room = reply_credits_next >= credits_needed;
        for (int bank = 0; bank < BANKS; bank++) begin
            room = room && open_credits_next[bank] >= credits_needed;
        end
    end

    assign ready_next = port_enable && room;

endmodule
