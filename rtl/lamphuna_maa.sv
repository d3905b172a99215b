// ============================================================================
// lamphuna_maa.sv : multicast acknowledgment aggregator top level
// ============================================================================

module lamphuna_maa #(
    parameter  int BANKS     = 4,
    localparam int BANK_BITS = $clog2(BANKS),
    localparam int ROW_BITS  = 10 - BANK_BITS
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tick_clk,
    input  logic        tick_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [16:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [16:0] scan_out,
    input  logic        request_valid,
    output logic        request_ready,
    input  logic [97:0] request_data,
    output logic        replicate_valid,
    input  logic        replicate_ready,
    output logic [95:0] replicate_data,
    input  logic        lane0_valid,
    output logic        lane0_ready,
    input  logic [32:0] lane0_data,
    input  logic        lane1_valid,
    output logic        lane1_ready,
    input  logic [32:0] lane1_data,
    input  logic        lane2_valid,
    output logic        lane2_ready,
    input  logic [32:0] lane2_data,
    input  logic        lane3_valid,
    output logic        lane3_ready,
    input  logic [32:0] lane3_data,
    output logic        reply_valid,
    input  logic        reply_ready,
    output logic [45:0] reply_data
);

    // Chains are stitched into the netlist after placement
    assign scan_out = 17'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_n;
    logic timer_rst_n;

    maa_reset_sync core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_rst_n)
    );

    maa_reset_sync timer_reset_sync (
        .clk         (tick_clk),
        .reset_in_n  (tick_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (timer_rst_n)
    );

    // ------------------------------------------------------------------------
    // Port enable after the init sweep
    // ------------------------------------------------------------------------

    logic [BANKS-1:0] init_done;
    logic             ports_enabled;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ports_enabled <= 1'b0;
        end
        else begin
            ports_enabled <= &init_done;
        end
    end

    // ------------------------------------------------------------------------
    // Time and scanner
    // ------------------------------------------------------------------------

    logic [15:0]         time_now;
    logic                time_step;
    logic [8:0]          scan_interval;
    logic [14:0]         timeout;
    logic [14:0]         holdoff;
    logic [3:0]          retry_limit;
    logic                contexts_open;
    logic [BANKS-1:0]    scan_idle;
    logic                scan_valid;
    logic [ROW_BITS-1:0] scan_row;
    logic                scan_overrun;
    logic                scan_paused;

    // An interval of zero pauses the scanner and holds the core time
    assign scan_paused = scan_interval == 9'd0;

    maa_timer timer (
        .tick_clk   (tick_clk),
        .tick_rst_n (timer_rst_n),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .time_hold  (scan_paused),
        .time_now   (time_now),
        .time_step  (time_step)
    );

    maa_scanner #(
        .BANKS (BANKS)
    ) scanner (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .scan_interval (scan_interval),
        .time_step     (time_step),
        .contexts_open (contexts_open),
        .scan_idle     (scan_idle),
        .scan_valid    (scan_valid),
        .scan_row      (scan_row),
        .scan_overrun  (scan_overrun)
    );

    // ------------------------------------------------------------------------
    // Request ingress and configuration
    // ------------------------------------------------------------------------

    logic [BANKS-1:0]    open_valid;
    logic [ROW_BITS-1:0] open_row;
    logic [63:0]         open_mask;
    logic [5:0]          open_port;
    logic [15:0]         open_sequence;
    logic [BANKS-1:0]    open_credit;
    logic                open_accepted;
    logic                config_write;
    logic                config_read;
    logic                config_error;
    logic [95:0]         config_packet;
    logic                config_credit;
    logic                config_reply_valid;
    logic [45:0]         config_reply_data;
    logic                config_reply_ready;
    logic [3:0]          lane_record;
    logic                completion_sent;
    logic                nack_sent;
    logic                error_sent;
    logic                replication_sent;
    logic [BANKS-1:0]    stale_record;
    logic [BANKS-1:0]    context_opened;
    logic [BANKS-1:0]    context_closed;

    maa_ingress #(
        .BANKS (BANKS)
    ) ingress (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .port_enable   (ports_enabled),
        .request_valid (request_valid),
        .request_ready (request_ready),
        .request_data  (request_data),
        .open_valid    (open_valid),
        .open_row      (open_row),
        .open_mask     (open_mask),
        .open_port     (open_port),
        .open_sequence (open_sequence),
        .open_credit   (open_credit),
        .open_accepted (open_accepted),
        .config_write  (config_write),
        .config_read   (config_read),
        .config_error  (config_error),
        .config_packet (config_packet),
        .config_credit (config_credit)
    );

    maa_config #(
        .BANKS (BANKS)
    ) configuration (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .config_write     (config_write),
        .config_read      (config_read),
        .config_error     (config_error),
        .config_packet    (config_packet),
        .config_credit    (config_credit),
        .open_accepted    (open_accepted),
        .lane_record      (lane_record),
        .completion_sent  (completion_sent),
        .nack_sent        (nack_sent),
        .error_sent       (error_sent),
        .replication_sent (replication_sent),
        .scan_overrun     (scan_overrun),
        .stale_record     (stale_record),
        .context_opened   (context_opened),
        .context_closed   (context_closed),
        .time_now         (time_now),
        .scan_interval    (scan_interval),
        .timeout          (timeout),
        .holdoff          (holdoff),
        .retry_limit      (retry_limit),
        .contexts_open    (contexts_open),
        .reply_valid      (config_reply_valid),
        .reply_data       (config_reply_data),
        .reply_ready      (config_reply_ready)
    );

    // ------------------------------------------------------------------------
    // Lanes and crossbar
    // ------------------------------------------------------------------------

    logic [3:0]            lane_valid;
    logic [3:0]            lane_ready;
    logic [3:0][32:0]      lane_data;
    logic [3:0]            head_valid;
    logic [3:0][32:0]      head_data;
    logic [3:0]            head_take;
    logic [3:0]            record_valid;
    logic [3:0][32:0]      record_data;
    logic [BANKS-1:0][3:0] credit_return;

    assign lane_valid  = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
    assign lane_data   = {lane3_data, lane2_data, lane1_data, lane0_data};
    assign lane0_ready = lane_ready[0];
    assign lane1_ready = lane_ready[1];
    assign lane2_ready = lane_ready[2];
    assign lane3_ready = lane_ready[3];

    for (genvar lane = 0; lane < 4; lane++) begin : lanes
        maa_lane port (
            .clk             (clk),
            .rst_n           (core_rst_n),
            .scan_en         (scan_en),
            .port_enable     (ports_enabled),
            .lane_valid      (lane_valid[lane]),
            .lane_ready      (lane_ready[lane]),
            .lane_data       (lane_data[lane]),
            .head_valid      (head_valid[lane]),
            .head_data       (head_data[lane]),
            .head_take       (head_take[lane]),
            .record_accepted (lane_record[lane])
        );
    end

    maa_crossbar #(
        .BANKS (BANKS)
    ) crossbar (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_take     (head_take),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .credit_return (credit_return)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    logic [BANKS-1:0]       bank_reply_valid;
    logic [BANKS-1:0][45:0] bank_reply_data;
    logic [BANKS-1:0]       bank_reply_ready;
    logic [BANKS-1:0]       bank_replicate_valid;
    logic [BANKS-1:0][95:0] bank_replicate_data;
    logic [BANKS-1:0]       bank_replicate_ready;

    for (genvar bank = 0; bank < BANKS; bank++) begin : banks
        logic                update_valid;
        logic [ROW_BITS-1:0] update_row;
        logic [15:0]         update_sequence;
        logic [63:0]         update_ack;
        logic [63:0]         update_nack;
        logic                update_ready;

        maa_coalescer #(
            .BANK_INDEX (bank),
            .BANKS      (BANKS)
        ) coalescer (
            .clk             (clk),
            .rst_n           (core_rst_n),
            .scan_en         (scan_en),
            .record_valid    (record_valid),
            .record_data     (record_data),
            .credit_return   (credit_return[bank]),
            .update_valid    (update_valid),
            .update_row      (update_row),
            .update_sequence (update_sequence),
            .update_ack      (update_ack),
            .update_nack     (update_nack),
            .update_ready    (update_ready)
        );

        maa_bank #(
            .BANK_INDEX (bank),
            .BANKS      (BANKS)
        ) pipeline (
            .clk             (clk),
            .rst_n           (core_rst_n),
            .scan_en         (scan_en),
            .init_done       (init_done[bank]),
            .open_valid      (open_valid[bank]),
            .open_row        (open_row),
            .open_mask       (open_mask),
            .open_port       (open_port),
            .open_sequence   (open_sequence),
            .open_credit     (open_credit[bank]),
            .update_valid    (update_valid),
            .update_row      (update_row),
            .update_sequence (update_sequence),
            .update_ack      (update_ack),
            .update_nack     (update_nack),
            .update_ready    (update_ready),
            .scan_valid      (scan_valid),
            .scan_row        (scan_row),
            .scan_idle       (scan_idle[bank]),
            .time_now        (time_now),
            .timeout         (timeout),
            .holdoff         (holdoff),
            .retry_limit     (retry_limit),
            .reply_valid     (bank_reply_valid[bank]),
            .reply_data      (bank_reply_data[bank]),
            .reply_ready     (bank_reply_ready[bank]),
            .replicate_valid (bank_replicate_valid[bank]),
            .replicate_data  (bank_replicate_data[bank]),
            .replicate_ready (bank_replicate_ready[bank]),
            .stale_record    (stale_record[bank]),
            .context_opened  (context_opened[bank]),
            .context_closed  (context_closed[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Reply and re-replication ports
    // ------------------------------------------------------------------------

    maa_reply_arbiter #(
        .BANKS (BANKS)
    ) reply_arbiter (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .bank_valid      (bank_reply_valid),
        .bank_data       (bank_reply_data),
        .bank_ready      (bank_reply_ready),
        .config_valid    (config_reply_valid),
        .config_data     (config_reply_data),
        .config_ready    (config_reply_ready),
        .reply_valid     (reply_valid),
        .reply_ready     (reply_ready),
        .reply_data      (reply_data),
        .completion_sent (completion_sent),
        .nack_sent       (nack_sent),
        .error_sent      (error_sent)
    );

    maa_replicate_arbiter #(
        .BANKS (BANKS)
    ) replicate_arbiter (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .bank_valid       (bank_replicate_valid),
        .bank_data        (bank_replicate_data),
        .bank_ready       (bank_replicate_ready),
        .replicate_valid  (replicate_valid),
        .replicate_ready  (replicate_ready),
        .replicate_data   (replicate_data),
        .replication_sent (replication_sent)
    );

endmodule
