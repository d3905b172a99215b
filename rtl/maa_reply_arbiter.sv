// ============================================================================
// maa_reply_arbiter.sv : reply arbiter, reply queue and output register
// ============================================================================

module maa_reply_arbiter #(
    parameter int BANKS = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [BANKS-1:0]       bank_valid,
    input  logic [BANKS-1:0][45:0] bank_data,
    output logic [BANKS-1:0]       bank_ready,
    input  logic                   config_valid,
    input  logic [45:0]            config_data,
    output logic                   config_ready,
    output logic                   reply_valid,
    input  logic                   reply_ready,
    output logic [45:0]            reply_data,
    output logic                   completion_sent,
    output logic                   nack_sent,
    output logic                   error_sent
);

    localparam int SOURCES      = BANKS + 1;
    localparam int SOURCE_BITS  = $clog2(SOURCES);
    localparam int QUEUE_DEPTH  = 32;
    localparam int HEAD_DEPTH   = 2;

    localparam logic [1:0] KIND_COMPLETION = 2'd0;
    localparam logic [1:0] KIND_NACK       = 2'd1;
    localparam logic [1:0] KIND_ERROR      = 2'd3;

    // Room left in the queue for the word being granted and the one in the
    // arbiter register, so that the arbiter register never waits.
    localparam logic [5:0] QUEUE_GRANT_LIMIT = 6'(QUEUE_DEPTH - 2);

    // ------------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------------

    logic                   arbiter_clk;
    logic [SOURCES-1:0]     request;
    logic [45:0]            source_data [SOURCES];
    logic [SOURCES-1:0]     grant;
    logic [SOURCE_BITS-1:0] grant_index;
    logic                   grant_any;
    logic [SOURCE_BITS-1:0] priority_index;
    logic                   grant_allowed;
    logic                   arbiter_valid;
    logic [45:0]            arbiter_data;
    logic [5:0]             queue_count;

    assign request = {config_valid, bank_valid};

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            source_data[bank] = bank_data[bank];
        end
        source_data[BANKS] = config_data;
    end

    assign grant_allowed = queue_count + {5'd0, arbiter_valid} <= QUEUE_GRANT_LIMIT;

    // Search from the priority pointer, wrapping once
    always_comb begin
        grant_index = '0;
        grant_any   = 1'b0;
        for (int offset = SOURCES - 1; offset >= 0; offset--) begin
            logic [SOURCE_BITS-1:0] source;
            source = SOURCE_BITS'((int'(priority_index) + offset) % SOURCES);
            if (request[source] && grant_allowed) begin
                grant_index = source;
                grant_any   = 1'b1;
            end
        end
    end

    always_comb begin
        grant = '0;
        if (grant_any) begin
            grant[grant_index] = 1'b1;
        end
    end

    assign bank_ready   = grant[BANKS-1:0];
    assign config_ready = grant[BANKS];

    // Gates open during reset, so that a clock edge also clears the gated
    // flip-flops when the reset starts low and shows no falling edge.
    maa_clock_gate arbiter_gate (
        .clk         (clk),
        .enable      (|request || arbiter_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (arbiter_clk)
    );

    always_ff @(posedge arbiter_clk or negedge rst_n) begin
        if (!rst_n) begin
            priority_index <= '0;
            arbiter_valid  <= 1'b0;
        end
        else begin
            arbiter_valid <= grant_any;
            if (grant_any) begin
                priority_index <= grant_index == SOURCE_BITS'(SOURCES - 1) ? '0 : grant_index + SOURCE_BITS'(1);
            end
        end
    end

    always_ff @(posedge arbiter_clk) begin
        if (grant_any) begin
            arbiter_data <= source_data[grant_index];
        end
    end

    // ------------------------------------------------------------------------
    // Reply queue
    // ------------------------------------------------------------------------

    logic        queue_clk;
    logic        queue_busy;
    logic        queue_busy_next;
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic [5:0]  queue_count_next;
    logic        queue_empty;
    logic        read_issue;
    logic        read_pending;
    logic [45:0] read_data;
    logic        macro_write;
    logic        queue_push;

    logic [45:0] head_data [HEAD_DEPTH];
    logic        head_write_pointer;
    logic        head_read_pointer;
    logic [1:0]  head_count;
    logic [1:0]  head_count_next;
    logic        head_push;
    logic        head_pop;

    logic        output_load;
    logic        output_from_head;
    logic        output_from_read;
    logic        output_bypass;
    logic        output_valid_next;
    logic [45:0] output_data_next;

    // Nothing is queued ahead of the arbiter register
    assign queue_empty = queue_count == 6'd0 && !read_pending && head_count == 2'd0;

    // The incoming ready drives only the output load and the pops behind it
    assign output_load      = reply_ready || !reply_valid;
    assign output_from_head = head_count != 2'd0;
    assign output_from_read = !output_from_head && read_pending;
    assign output_bypass    = !output_from_head && !read_pending && arbiter_valid && queue_empty;

    assign output_valid_next = output_from_head || output_from_read || output_bypass;
    assign output_data_next  = output_from_head ? head_data[head_read_pointer]
                             : output_from_read ? read_data
                             : arbiter_data;

    // The arbiter word is written to the free slot unless the output register
    // is known to be empty, and the slot is kept only when it did not bypass.
    assign macro_write = arbiter_valid && !(queue_empty && !reply_valid);
    assign queue_push  = arbiter_valid && !(output_bypass && output_load);

    assign read_issue = queue_count != 6'd0 && {1'b0, head_count} + {2'd0, read_pending} < 3'd2;

    assign head_pop  = output_load && output_from_head;
    assign head_push = read_pending && !(output_load && output_from_read);

    assign queue_count_next = queue_count + {5'd0, queue_push} - {5'd0, read_issue};
    assign head_count_next  = head_count + {1'b0, head_push} - {1'b0, head_pop};

    assign queue_busy_next = queue_count_next != 6'd0
                          || read_issue
                          || head_count_next != 2'd0
                          || grant_any
                          || (output_load ? output_valid_next : reply_valid);

    maa_sram_1r1w_32x46 queue (
        .clk           (clk),
        .read_enable   (read_issue),
        .read_address  (read_pointer),
        .read_data     (read_data),
        .write_enable  (macro_write),
        .write_address (write_pointer),
        .write_data    (arbiter_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_busy <= 1'b0;
        end
        else begin
            queue_busy <= queue_busy_next;
        end
    end

    maa_clock_gate queue_gate (
        .clk         (clk),
        .enable      (queue_busy || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer      <= 5'd0;
            read_pointer       <= 5'd0;
            queue_count        <= 6'd0;
            read_pending       <= 1'b0;
            head_write_pointer <= 1'b0;
            head_read_pointer  <= 1'b0;
            head_count         <= 2'd0;
            reply_valid        <= 1'b0;
        end
        else begin
            if (queue_push) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 5'd1;
            end
            queue_count  <= queue_count_next;
            read_pending <= read_issue;
            if (head_push) begin
                head_write_pointer <= !head_write_pointer;
            end
            if (head_pop) begin
                head_read_pointer <= !head_read_pointer;
            end
            head_count <= head_count_next;
            if (output_load) begin
                reply_valid <= output_valid_next;
            end
        end
    end

    always_ff @(posedge queue_clk) begin
        if (head_push) begin
            head_data[head_write_pointer] <= read_data;
        end
        if (output_load && output_valid_next) begin
            reply_data <= output_data_next;
        end
    end

    // ------------------------------------------------------------------------
    // Sent replies
    // ------------------------------------------------------------------------

    logic reply_sent;

    assign reply_sent = reply_valid && reply_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            completion_sent <= 1'b0;
            nack_sent       <= 1'b0;
            error_sent      <= 1'b0;
        end
        else begin
            completion_sent <= reply_sent && reply_data[45:44] == KIND_COMPLETION;
            nack_sent       <= reply_sent && reply_data[45:44] == KIND_NACK;
            error_sent      <= reply_sent && reply_data[45:44] == KIND_ERROR;
        end
    end

endmodule
