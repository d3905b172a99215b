// ============================================================================
// maa_replicate_arbiter.sv : re-replication arbiter and output register
// ============================================================================

module maa_replicate_arbiter #(
    parameter int BANKS = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [BANKS-1:0]       bank_valid,
    input  logic [BANKS-1:0][95:0] bank_data,
    output logic [BANKS-1:0]       bank_ready,
    output logic                   replicate_valid,
    input  logic                   replicate_ready,
    output logic [95:0]            replicate_data,
    output logic                   replication_sent
);

    localparam int BANK_BITS = $clog2(BANKS);
    localparam int DEPTH     = 2;

    // ------------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------------

    logic                 buffer_clk;
    logic                 buffer_busy;
    logic                 buffer_busy_next;
    logic [BANK_BITS-1:0] grant_index;
    logic                 grant_any;
    logic [BANK_BITS-1:0] priority_index;
    logic [1:0]           buffer_count;
    logic [1:0]           buffer_count_next;

    // Search from the priority pointer, wrapping once
    // The candidate index goes through a typed variable first, because one
    // four-state simulator reads a bit-select by a size cast as unknown.
    always_comb begin
        logic [BANK_BITS-1:0] candidate;
        grant_index = '0;
        grant_any   = 1'b0;
        for (int offset = BANKS - 1; offset >= 0; offset--) begin
            candidate = priority_index + BANK_BITS'(offset);
            if (bank_valid[candidate] && buffer_count != 2'd2) begin
                grant_index = candidate;
                grant_any   = 1'b1;
            end
        end
    end

    always_comb begin
        bank_ready = '0;
        if (grant_any) begin
            bank_ready[grant_index] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Buffer and output register
    // ------------------------------------------------------------------------

    logic [95:0] buffer_data [DEPTH];
    logic        write_pointer;
    logic        read_pointer;
    logic        output_load;
    logic        buffer_pop;

    // The incoming ready drives only the output load and the pop behind it
    assign output_load       = replicate_ready || !replicate_valid;
    assign buffer_pop        = output_load && buffer_count != 2'd0;
    assign buffer_count_next = buffer_count + {1'b0, grant_any} - {1'b0, buffer_pop};

    assign buffer_busy_next = buffer_count_next != 2'd0
                           || (output_load ? buffer_count != 2'd0 : replicate_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_busy <= 1'b0;
        end
        else begin
            buffer_busy <= buffer_busy_next;
        end
    end

    // Gates open during reset, so that a clock edge also clears the gated
    // flip-flops when the reset starts low and shows no falling edge.
    maa_clock_gate buffer_gate (
        .clk         (clk),
        .enable      (buffer_busy || |bank_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            priority_index  <= '0;
            write_pointer   <= 1'b0;
            read_pointer    <= 1'b0;
            buffer_count    <= 2'd0;
            replicate_valid <= 1'b0;
        end
        else begin
            if (grant_any) begin
                priority_index <= grant_index + BANK_BITS'(1);
                write_pointer  <= !write_pointer;
            end
            if (buffer_pop) begin
                read_pointer <= !read_pointer;
            end
            buffer_count <= buffer_count_next;
            if (output_load) begin
                replicate_valid <= buffer_count != 2'd0;
            end
        end
    end

    always_ff @(posedge buffer_clk) begin
        if (grant_any) begin
            buffer_data[write_pointer] <= bank_data[grant_index];
        end
        if (buffer_pop) begin
            replicate_data <= buffer_data[read_pointer];
        end
    end

    // ------------------------------------------------------------------------
    // Sent words
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replication_sent <= 1'b0;
        end
        else begin
            replication_sent <= replicate_valid && replicate_ready;
        end
    end

endmodule
