// ============================================================================
// maa_config.sv : configuration registers, counters and read replies
// ============================================================================

module maa_config #(
    parameter int BANKS = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             config_write,
    input  logic             config_read,
    input  logic             config_error,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [95:0]      config_packet,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic             config_credit,
    input  logic             open_accepted,
    input  logic [3:0]       lane_record,
    input  logic             completion_sent,
    input  logic             nack_sent,
    input  logic             error_sent,
    input  logic             replication_sent,
    input  logic             scan_overrun,
    input  logic [BANKS-1:0] stale_record,
    input  logic [BANKS-1:0] context_opened,
    input  logic [BANKS-1:0] context_closed,
    input  logic [15:0]      time_now,
    output logic [8:0]       scan_interval,
    output logic [14:0]      timeout,
    output logic [14:0]      holdoff,
    output logic [3:0]       retry_limit,
    output logic             contexts_open,
    output logic             reply_valid,
    output logic [45:0]      reply_data,
    input  logic             reply_ready
);

    localparam int SUM_BITS = $clog2(BANKS + 1);
    localparam int ROWS     = 1024 / BANKS;

    // Register addresses
    localparam logic [11:0] ADDRESS_ID            = 12'h000;
    localparam logic [11:0] ADDRESS_SCAN_INTERVAL = 12'h001;
    localparam logic [11:0] ADDRESS_TIMEOUT       = 12'h002;
    localparam logic [11:0] ADDRESS_NACK_HOLDOFF  = 12'h003;
    localparam logic [11:0] ADDRESS_RETRY_LIMIT   = 12'h004;
    localparam logic [11:0] ADDRESS_TIME          = 12'h005;
    localparam logic [11:0] ADDRESS_OPEN_COUNT    = 12'h006;
    localparam logic [11:0] ADDRESS_OPENS         = 12'h010;
    localparam logic [11:0] ADDRESS_COMPLETIONS   = 12'h011;
    localparam logic [11:0] ADDRESS_NACK_STATUSES = 12'h012;
    localparam logic [11:0] ADDRESS_REPLICATIONS  = 12'h013;
    localparam logic [11:0] ADDRESS_STALE         = 12'h014;
    localparam logic [11:0] ADDRESS_ERRORS        = 12'h015;
    localparam logic [11:0] ADDRESS_SCAN_OVERRUNS = 12'h016;
    localparam logic [11:0] ADDRESS_LANE0_RECORDS = 12'h018;

    // Defaults and limits
    localparam logic [8:0]  SCAN_INTERVAL_RESET = 9'd64;
    localparam logic [8:0]  SCAN_INTERVAL_MIN   = 9'd3;
    localparam logic [8:0]  SCAN_INTERVAL_MAX   = 9'(16384 / ROWS);
    localparam logic [14:0] TIMEOUT_RESET       = 15'd1000;
    localparam logic [14:0] HOLDOFF_RESET       = 15'd100;
    localparam logic [3:0]  RETRY_LIMIT_RESET   = 4'd3;
    localparam logic [31:0] ID_VALUE            = {16'h4D41, 8'h02, 8'(BANKS)};

    localparam logic [1:0]  KIND_READ  = 2'd2;
    localparam logic [1:0]  KIND_ERROR = 2'd3;
    localparam logic [11:0] STATUS_RESERVED_KIND = 12'd2;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic        register_clk;
    logic [11:0] address;
    logic [15:0] write_data;
    logic [8:0]  interval_written;

    assign address    = config_packet[95:84];
    assign write_data = config_packet[67:52];

    // A write of zero pauses the scanner. Any other value has the bits above
    // the register width dropped before the clamp, so 0x200 still gives 3.
    always_comb begin
        interval_written = write_data[8:0];
        if (write_data == 16'd0) begin
            interval_written = 9'd0;
        end
        else if (interval_written < SCAN_INTERVAL_MIN) begin
            interval_written = SCAN_INTERVAL_MIN;
        end
        else if (interval_written > SCAN_INTERVAL_MAX) begin
            interval_written = SCAN_INTERVAL_MAX;
        end
    end

    function automatic logic [14:0] clamp_ticks(input logic [15:0] ticks);
        if (ticks == 16'd0) begin
            return 15'd1;
        end
        if (ticks[15]) begin
            return 15'h7FFF;
        end
        return ticks[14:0];
    endfunction

    // Gates open during reset, so that a clock edge also clears the gated
    // flip-flops when the reset starts low and shows no falling edge.
    maa_clock_gate register_gate (
        .clk         (clk),
        .enable      (config_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_interval <= SCAN_INTERVAL_RESET;
            timeout       <= TIMEOUT_RESET;
            holdoff       <= HOLDOFF_RESET;
            retry_limit   <= RETRY_LIMIT_RESET;
        end
        else if (config_write) begin
            case (address)
                ADDRESS_SCAN_INTERVAL: scan_interval <= interval_written;
                ADDRESS_TIMEOUT:       timeout       <= clamp_ticks(write_data[15:0]);
                ADDRESS_NACK_HOLDOFF:  holdoff       <= clamp_ticks(write_data[15:0]);
                ADDRESS_RETRY_LIMIT:   retry_limit   <= write_data[3:0];
                default:               ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Event registers and sums
    // ------------------------------------------------------------------------

    logic [3:0]          lane_event;
    logic [BANKS-1:0]    stale_pulse;
    logic [BANKS-1:0]    opened_pulse;
    logic [BANKS-1:0]    closed_pulse;
    logic                stale_any;
    logic                change_any;
    logic                sum_clk;
    logic [SUM_BITS-1:0] stale_sum;
    logic [SUM_BITS-1:0] opened_sum;
    logic [SUM_BITS-1:0] closed_sum;
    logic                stale_add;
    logic                open_change;

    function automatic logic [SUM_BITS-1:0] count_pulses(input logic [BANKS-1:0] pulses);
        logic [SUM_BITS-1:0] total;
        total = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            total = total + SUM_BITS'(pulses[bank]);
        end
        return total;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_event   <= 4'd0;
            stale_pulse  <= '0;
            opened_pulse <= '0;
            closed_pulse <= '0;
            stale_any    <= 1'b0;
            change_any   <= 1'b0;
            stale_add    <= 1'b0;
            open_change  <= 1'b0;
        end
        else begin
            lane_event   <= lane_record;
            stale_pulse  <= stale_record;
            opened_pulse <= context_opened;
            closed_pulse <= context_closed;
            stale_any    <= |stale_record;
            change_any   <= |context_opened || |context_closed;
            stale_add    <= stale_any;
            open_change  <= change_any;
        end
    end

    maa_clock_gate sum_gate (
        .clk         (clk),
        .enable      (stale_any || change_any || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            stale_sum  <= '0;
            opened_sum <= '0;
            closed_sum <= '0;
        end
        else begin
            stale_sum  <= count_pulses(stale_pulse);
            opened_sum <= count_pulses(opened_pulse);
            closed_sum <= count_pulses(closed_pulse);
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    localparam int COUNTERS = 11;

    localparam int OPENS         = 0;
    localparam int COMPLETIONS   = 1;
    localparam int NACK_STATUSES = 2;
    localparam int REPLICATIONS  = 3;
    localparam int STALE         = 4;
    localparam int ERRORS        = 5;
    localparam int LANE_RECORDS  = 6;
    localparam int SCAN_OVERRUNS = 10;

    logic [COUNTERS-1:0] counter_event;
    logic [31:0]         counter_step  [COUNTERS];
    logic [31:0]         counter_value [COUNTERS];

    always_comb begin
        counter_event[OPENS]         = open_accepted;
        counter_event[COMPLETIONS]   = completion_sent;
        counter_event[NACK_STATUSES] = nack_sent;
        counter_event[REPLICATIONS]  = replication_sent;
        counter_event[STALE]         = stale_add;
        counter_event[ERRORS]        = error_sent;
        for (int lane = 0; lane < 4; lane++) begin
            counter_event[LANE_RECORDS + lane] = lane_event[lane];
        end
        counter_event[SCAN_OVERRUNS] = scan_overrun;
        for (int index = 0; index < COUNTERS; index++) begin
            counter_step[index] = 32'd1;
        end
        counter_step[STALE] = 32'(stale_sum);
    end

    for (genvar index = 0; index < COUNTERS; index++) begin : counter
        logic        count_clk;
        logic [31:0] value;

        maa_clock_gate count_gate (
            .clk         (clk),
            .enable      (counter_event[index] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 32'd0;
            end
            else if (counter_event[index]) begin
                value <= value + counter_step[index];
            end
        end

        assign counter_value[index] = value;
    end

    // ------------------------------------------------------------------------
    // Open contexts
    // ------------------------------------------------------------------------

    logic        open_count_clk;
    logic [10:0] open_count;

    maa_clock_gate open_count_gate (
        .clk         (clk),
        .enable      (open_change || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (open_count_clk)
    );

    always_ff @(posedge open_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            open_count <= 11'd0;
        end
        else if (open_change) begin
            open_count <= open_count + 11'(opened_sum) - 11'(closed_sum);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            contexts_open <= 1'b0;
        end
        else begin
            contexts_open <= open_count != 11'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] read_data;

    always_comb begin
        read_data = 32'd0;
        case (address)
            ADDRESS_ID:            read_data = ID_VALUE;
            ADDRESS_SCAN_INTERVAL: read_data = 32'(scan_interval);
            ADDRESS_TIMEOUT:       read_data = 32'(timeout);
            ADDRESS_NACK_HOLDOFF:  read_data = 32'(holdoff);
            ADDRESS_RETRY_LIMIT:   read_data = 32'(retry_limit);
            ADDRESS_TIME:          read_data = 32'(time_now);
            ADDRESS_OPEN_COUNT:    read_data = 32'(open_count);
            ADDRESS_OPENS:         read_data = counter_value[OPENS];
            ADDRESS_COMPLETIONS:   read_data = counter_value[COMPLETIONS];
            ADDRESS_NACK_STATUSES: read_data = counter_value[NACK_STATUSES];
            ADDRESS_REPLICATIONS:  read_data = counter_value[REPLICATIONS];
            ADDRESS_STALE:         read_data = counter_value[STALE];
            ADDRESS_ERRORS:        read_data = counter_value[ERRORS];
            ADDRESS_SCAN_OVERRUNS: read_data = counter_value[SCAN_OVERRUNS];
            default: begin
                for (int lane = 0; lane < 4; lane++) begin
                    if (address == ADDRESS_LANE0_RECORDS + 12'(lane)) begin
                        read_data = counter_value[LANE_RECORDS + lane];
                    end
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Reply queue
    // ------------------------------------------------------------------------

    localparam int DEPTH = 4;

    logic        queue_clk;
    logic        queue_occupied;
    logic [45:0] queue_data [DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  queue_count;
    logic [2:0]  queue_count_next;
    logic        queue_write;
    logic        queue_pop;
    logic [45:0] reply_word;

    // A reserved kind is answered as a request error with the packet's ID,
    // port and sequence fields.
    assign reply_word = config_error
                      ? {KIND_ERROR, config_packet[95:86], config_packet[21:16], config_packet[15:0], STATUS_RESERVED_KIND}
                      : {KIND_READ, address, read_data};

    assign queue_write      = config_read || config_error;
    assign queue_pop        = queue_occupied && reply_ready;
    assign queue_count_next = queue_count + {2'd0, queue_write} - {2'd0, queue_pop};

    maa_clock_gate queue_gate (
        .clk         (clk),
        .enable      (queue_write || queue_occupied || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            queue_count   <= 3'd0;
        end
        else begin
            if (queue_write) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (queue_pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            queue_count <= queue_count_next;
        end
    end

    always_ff @(posedge queue_clk) begin
        if (queue_write) begin
            queue_data[write_pointer] <= reply_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_occupied <= 1'b0;
            config_credit  <= 1'b0;
        end
        else begin
            queue_occupied <= queue_count_next != 3'd0;
            config_credit  <= queue_pop;
        end
    end

    assign reply_valid = queue_occupied;
    assign reply_data  = queue_data[read_pointer];

endmodule
