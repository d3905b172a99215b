// ============================================================================
// maa_bank.sv : context bank read-modify-write pipeline
// ============================================================================

module maa_bank #(
    parameter  int BANK_INDEX = 0,
    parameter  int BANKS      = 4,
    localparam int BANK_BITS  = $clog2(BANKS),
    localparam int ROW_BITS   = 10 - BANK_BITS
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    output logic                init_done,
    input  logic                open_valid,
    input  logic [ROW_BITS-1:0] open_row,
    input  logic [63:0]         open_mask,
    input  logic [5:0]          open_port,
    input  logic [15:0]         open_sequence,
    output logic                open_credit,
    input  logic                update_valid,
    input  logic [ROW_BITS-1:0] update_row,
    input  logic [15:0]         update_sequence,
    input  logic [63:0]         update_ack,
    input  logic [63:0]         update_nack,
    output logic                update_ready,
    input  logic                scan_valid,
    input  logic [ROW_BITS-1:0] scan_row,
    output logic                scan_idle,
    input  logic [15:0]         time_now,
    input  logic [14:0]         timeout,
    input  logic [14:0]         holdoff,
    input  logic [3:0]          retry_limit,
    output logic                reply_valid,
    output logic [45:0]         reply_data,
    input  logic                reply_ready,
    output logic                replicate_valid,
    output logic [95:0]         replicate_data,
    input  logic                replicate_ready,
    output logic                stale_record,
    output logic                context_opened,
    output logic                context_closed
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int MACROS       = 1 << (ROW_BITS - 7);
    localparam int OPEN_DEPTH   = 4;
    localparam int REPLY_DEPTH  = 8;
    localparam int STALE_BITS   = 11;

    localparam logic [1:0] KIND_INIT   = 2'd0;
    localparam logic [1:0] KIND_OPEN   = 2'd1;
    localparam logic [1:0] KIND_SCAN   = 2'd2;
    localparam logic [1:0] KIND_UPDATE = 2'd3;

    localparam logic [1:0] REPLY_COMPLETION = 2'd0;
    localparam logic [1:0] REPLY_NACK       = 2'd1;
    localparam logic [1:0] REPLY_ERROR      = 2'd3;

    localparam logic [BANK_BITS-1:0] BANK_ID = BANK_BITS'(BANK_INDEX);

    // Context data word fields
    localparam int PORT_LSB     = 36;
    localparam int SEQUENCE_LSB = 20;
    localparam int TIME_LSB     = 4;

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    function automatic logic [3:0] count_byte(input logic [7:0] bits);
        logic [1:0] pair [4];
        logic [2:0] quad [2];
        for (int i = 0; i < 4; i++) begin
            pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
        end
        return {1'b0, quad[0]} + {1'b0, quad[1]};
    endfunction

    // Macro set of a row, by its low bit, so consecutive contexts alternate
    function automatic logic row_set(input logic row_low_bit);
        return (MACROS == 2) && row_low_bit;
    endfunction

    // Open queue
    logic                open_queue_clk;
    logic [ROW_BITS-1:0] open_queue_row      [OPEN_DEPTH];
    logic [63:0]         open_queue_mask     [OPEN_DEPTH];
    logic [5:0]          open_queue_port     [OPEN_DEPTH];
    logic [15:0]         open_queue_sequence [OPEN_DEPTH];
    logic [1:0]          open_write_pointer;
    logic [1:0]          open_read_pointer;
    logic [2:0]          open_count;
    logic                open_pending;
    logic [OPEN_DEPTH-1:0] open_queue_match;
    logic                update_queued;

    // Scanner operation
    logic                scan_row_clk;
    logic                scan_held;
    logic [ROW_BITS-1:0] scan_held_row;

    // Init sweep
    logic                init_active;
    logic [ROW_BITS-1:0] init_row;

    // Arbiter
    logic                block_slot;
    logic                relief_slot;
    logic                relief_set;
    logic                open_eligible;
    logic                scan_eligible;
    logic                update_eligible;
    logic                reply_room;
    logic                issue_allowed;
    logic                issue_open;
    logic                issue_scan;
    logic                issue_update;
    logic                issue_reserve;
    logic                issue_any;
    logic [1:0]          issue_kind;
    logic [ROW_BITS-1:0] issue_row;
    logic [15:0]         issue_sequence;
    logic [63:0]         issue_mask;
    logic [5:0]          issue_port;
    logic [3:0]          reserved_count;
    logic                reserve_release;

    // S0
    logic                s0_clk;
    logic                s0_gate_enable;
    logic                s0_valid;
    logic [1:0]          s0_kind;
    logic [ROW_BITS-1:0] s0_row;
    logic [15:0]         s0_sequence;
    logic [63:0]         s0_mask;
    logic [63:0]         s0_nack;
    logic [5:0]          s0_port;

    // S1
    logic                s1_clk;
    logic                s1_valid;
    logic [1:0]          s1_kind;
    logic [ROW_BITS-1:0] s1_row;
    logic [15:0]         s1_sequence;
    logic [63:0]         s1_mask;
    logic [63:0]         s1_nack;
    logic [5:0]          s1_port;
    logic                s1_mask_zero;
    logic [3:0]          s1_byte_count [16];
    logic                s1_row_read;
    logic                s1_context_read;
    logic                s1_match_s2;
    logic                s1_match_s3;
    logic                s1_set;
    logic [6:0]          s1_address;

    // S2
    logic                s2_clk;
    logic                s2_valid;
    logic [1:0]          s2_kind;
    logic [ROW_BITS-1:0] s2_row;
    logic [15:0]         s2_sequence;
    logic [63:0]         s2_mask;
    logic [63:0]         s2_nack;
    logic [5:0]          s2_port;
    logic                s2_mask_zero;
    logic [5:0]          s2_quarter_count [4];
    logic                s2_use_s3;
    logic                s2_use_s4;
    logic [MACROS-1:0]   s2_use_memory;
    logic [63:0]         pending_read_data [MACROS];
    logic [63:0]         nack_read_data    [MACROS];
    logic [63:0]         context_read_data [MACROS];
    logic [MACROS-1:0]   context_from_memory;
    logic [63:0]         selected_pending;
    logic [63:0]         selected_nack;
    logic                context_from_s3;
    logic [41:0]         selected_context;
    logic [MACROS-1:0]   memory_pending_zero;
    logic                s4_pending_zero;
    logic                pending_zero;
    logic [MACROS-1:0]   memory_sequence_match;
    logic                s3_sequence_match;
    logic                sequence_match;
    logic [63:0]         applied_pending;
    logic [63:0]         applied_nack;
    logic [63:0]         merged_pending;
    logic [63:0]         merged_nack;
    logic [41:0]         merged_context;

    // Local time
    logic                time_clk;
    logic [15:0]         time_local;

    // S3
    logic                s3_clk;
    logic                s3_valid;
    logic [1:0]          s3_kind;
    logic [ROW_BITS-1:0] s3_row;
    logic [63:0]         s3_pending;
    logic [63:0]         s3_nack;
    logic [41:0]         s3_context;
    logic [7:0]          s3_records;
    logic                s3_was_open;
    logic                s3_applied;
    logic                s3_context_written;
    logic                written_pending_zero;
    logic                nack_nonzero;
    logic [15:0]         age;
    logic                over_timeout;
    logic                over_holdoff;
    logic                retries_left;
    logic                timed_out;
    logic                replicate_now;
    logic                close_now;
    logic                completion_now;
    logic                duplicate_now;
    logic                empty_open_now;
    logic                reply_now;
    logic                stale_now;
    logic                pending_write;
    logic                nack_write;
    logic                context_write;
    logic                row_clear;
    logic [63:0]         pending_write_data;
    logic [63:0]         nack_write_data;
    logic [41:0]         context_write_data;
    logic                s3_set;
    logic [6:0]          s3_address;
    logic [1:0]          reply_kind_now;
    logic [11:0]         reply_status_now;

    // S4
    logic                s4_clk;
    logic                s4_valid;
    logic [1:0]          s4_kind;
    logic [ROW_BITS-1:0] s4_row;
    logic [63:0]         s4_pending;
    logic [63:0]         s4_nack;
    logic [1:0]          s4_reply_kind;
    logic [11:0]         s4_reply_status;
    logic [5:0]          s4_port;
    logic [15:0]         s4_sequence;
    logic                s4_reply_valid;
    logic                s4_replicate_valid;
    logic [7:0]          s4_stale_records;

    // Completion FIFO
    logic                reply_fifo_clk;
    logic [1:0]          reply_fifo_kind     [REPLY_DEPTH];
    logic [ROW_BITS-1:0] reply_fifo_row      [REPLY_DEPTH];
    logic [5:0]          reply_fifo_port     [REPLY_DEPTH];
    logic [15:0]         reply_fifo_sequence [REPLY_DEPTH];
    logic [11:0]         reply_fifo_status   [REPLY_DEPTH];
    logic [2:0]          reply_write_pointer;
    logic [2:0]          reply_read_pointer;
    logic [3:0]          reply_count;
    logic                reply_pop;

    // Re-replication buffer
    logic                replicate_clk;
    logic [ROW_BITS-1:0] replicate_row;
    logic [15:0]         replicate_sequence;
    logic [5:0]          replicate_port;
    logic [63:0]         replicate_mask;

    // Stale record pulses
    logic [STALE_BITS-1:0] stale_backlog;
    logic                  stale_draining;

    // ------------------------------------------------------------------------
    // Open queue
    // ------------------------------------------------------------------------

    maa_clock_gate open_queue_gate (
        .clk         (clk),
        .enable      (open_valid),
        .test_enable (scan_en),
        .gated_clk   (open_queue_clk)
    );

    always_ff @(posedge open_queue_clk) begin
        if (open_valid) begin
            open_queue_row[open_write_pointer]      <= open_row;
            open_queue_mask[open_write_pointer]     <= open_mask;
            open_queue_port[open_write_pointer]     <= open_port;
            open_queue_sequence[open_write_pointer] <= open_sequence;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_write_pointer <= '0;
            open_read_pointer  <= '0;
            open_count         <= '0;
            open_credit        <= 1'b0;
        end
        else begin
            if (open_valid) begin
                open_write_pointer <= open_write_pointer + 2'd1;
            end
            if (issue_open) begin
                open_read_pointer <= open_read_pointer + 2'd1;
            end
            open_count  <= open_count + {2'd0, open_valid} - {2'd0, issue_open};
            open_credit <= issue_open;
        end
    end

    assign open_pending = (open_count != 3'd0);

    // Opens held for the row of the offered update, the one written this
    // cycle included
    always_comb begin
        for (int entry = 0; entry < OPEN_DEPTH; entry++) begin
            open_queue_match[entry] = ({1'b0, 2'(entry) - open_read_pointer} < open_count)
                                   && (open_queue_row[entry] == update_row);
        end
    end

    assign update_queued = (open_queue_match != '0) || (open_valid && open_row == update_row);

    // ------------------------------------------------------------------------
    // Scanner operation hold
    // ------------------------------------------------------------------------

    maa_clock_gate scan_row_gate (
        .clk         (clk),
        .enable      (scan_valid),
        .test_enable (scan_en),
        .gated_clk   (scan_row_clk)
    );

    always_ff @(posedge scan_row_clk) begin
        if (scan_valid) begin
            scan_held_row <= scan_row;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_held <= 1'b0;
        end
        else if (scan_valid) begin
            scan_held <= 1'b1;
        end
        else if (issue_scan) begin
            scan_held <= 1'b0;
        end
    end

    assign scan_idle = !scan_held
                     && !(s0_valid && s0_kind == KIND_SCAN)
                     && !(s1_valid && s1_kind == KIND_SCAN)
                     && !(s2_valid && s2_kind == KIND_SCAN)
                     && !(s3_valid && s3_kind == KIND_SCAN)
                     && !(s4_valid && s4_kind == KIND_SCAN)
                     && !replicate_valid;

    // ------------------------------------------------------------------------
    // Init sweep
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_row    <= '0;
        end
        else if (init_active) begin
            init_row <= init_row + 1'b1;
            if (init_row == '1) begin
                init_active <= 1'b0;
            end
        end
    end

    // Ports open once the last row has been written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_done <= 1'b0;
        end
        else if (s3_valid && s3_kind == KIND_INIT && s3_row == '1) begin
            init_done <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------

    // A scanner operation decides in S3, after the operation behind it
    // would have taken its rows, so nothing issues one or two behind it
    assign block_slot = (s0_valid && s0_kind == KIND_SCAN)
                     || (s1_valid && s1_kind == KIND_SCAN);

    // The context data macro of a set is written in S3 and read in S1, so
    // the slot two behind an open goes to the oldest operation on the other
    // set. An update takes it only when no open of its row is queued, so a
    // record never passes its own open.
    assign relief_slot = s1_valid && s1_kind == KIND_OPEN;
    assign relief_set  = !row_set(s1_row[0]);

    assign open_eligible   = open_pending
                          && (!relief_slot || row_set(open_queue_row[open_read_pointer][0]) == relief_set);
    assign scan_eligible   = scan_held
                          && (!relief_slot || row_set(scan_held_row[0]) == relief_set);
    assign update_eligible = update_valid
                          && (!relief_slot || (row_set(update_row[0]) == relief_set && !update_queued));

    // Every operation in S0 to S4 and every FIFO entry holds a reply slot
    assign reply_room    = !reserved_count[3];
    assign issue_allowed = !init_active && !block_slot && reply_room;
    assign issue_open    = issue_allowed && open_eligible;
    assign issue_scan    = issue_allowed && !open_eligible && scan_eligible;
    assign issue_update  = issue_allowed && !open_eligible && !scan_eligible && update_eligible;
    assign issue_reserve = issue_open || issue_scan || issue_update;
    assign issue_any     = init_active || issue_reserve;
    assign update_ready  = issue_update;

    always_comb begin
        issue_kind     = KIND_UPDATE;
        issue_row      = update_row;
        issue_sequence = update_sequence;
        issue_mask     = update_ack;
        issue_port     = open_queue_port[open_read_pointer];
        if (init_active) begin
            issue_kind = KIND_INIT;
            issue_row  = init_row;
        end
        else if (open_eligible) begin
            issue_kind     = KIND_OPEN;
            issue_row      = open_queue_row[open_read_pointer];
            issue_sequence = open_queue_sequence[open_read_pointer];
            issue_mask     = open_queue_mask[open_read_pointer];
        end
        else if (scan_eligible) begin
            issue_kind = KIND_SCAN;
            issue_row  = scan_held_row;
        end
    end

    // Reply slot reservations
    assign reserve_release = s4_valid && s4_kind != KIND_INIT && !s4_reply_valid;
    assign reply_pop       = reply_valid && reply_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved_count <= '0;
        end
        else begin
            reserved_count <= reserved_count
                            + {3'd0, issue_reserve}
                            - {3'd0, reserve_release}
                            - {3'd0, reply_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end
        else begin
            s0_valid <= issue_any;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end
    end

    // ------------------------------------------------------------------------
    // S0 operation register
    // ------------------------------------------------------------------------

    assign s0_gate_enable = init_active || open_pending || scan_held || update_valid;

    maa_clock_gate s0_gate (
        .clk         (clk),
        .enable      (s0_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (s0_clk)
    );

    always_ff @(posedge s0_clk) begin
        s0_kind     <= issue_kind;
        s0_row      <= issue_row;
        s0_sequence <= issue_sequence;
        s0_mask     <= issue_mask;
        s0_nack     <= update_nack;
        s0_port     <= issue_port;
    end

    // ------------------------------------------------------------------------
    // S1 read address and row compares
    // ------------------------------------------------------------------------

    maa_clock_gate s1_gate (
        .clk         (clk),
        .enable      (s0_valid),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
        s1_kind       <= s0_kind;
        s1_row        <= s0_row;
        s1_sequence   <= s0_sequence;
        s1_mask       <= s0_mask;
        s1_nack       <= s0_nack;
        s1_port       <= s0_port;
        s1_mask_zero  <= (s0_mask == 64'd0);
    end

    // Record count of an update, summed over S0 to S2 for stale pulses
    always_ff @(posedge s1_clk) begin
        for (int i = 0; i < 8; i++) begin
            s1_byte_count[i]     <= count_byte(s0_mask[8*i +: 8]);
            s1_byte_count[8 + i] <= count_byte(s0_nack[8*i +: 8]);
        end
    end

    assign s1_row_read     = s1_valid && s1_kind != KIND_INIT;
    assign s1_context_read = s1_valid && (s1_kind == KIND_UPDATE || s1_kind == KIND_SCAN);
    assign s1_match_s2     = s2_valid && (s1_row == s2_row);
    assign s1_match_s3     = s3_valid && (s1_row == s3_row);
    assign s1_set          = row_set(s1_row[0]);
    assign s1_address      = s1_row[ROW_BITS-1 -: 7];

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    assign s3_set     = row_set(s3_row[0]);
    assign s3_address = s3_row[ROW_BITS-1 -: 7];

    for (genvar m = 0; m < MACROS; m++) begin : g_macro
        logic       read_select;
        logic       write_select;
        logic       context_address_s3;
        logic [6:0] context_address;

        assign read_select  = (s1_set == (m == 1));
        assign write_select = (s3_set == (m == 1));

        // Nothing reads this set two behind an open or scanner operation on
        // it, so the context address takes the S3 row whenever S3 holds one
        assign context_address_s3 = s3_valid && (s3_kind == KIND_OPEN || s3_kind == KIND_SCAN) && write_select;
        assign context_address    = context_address_s3 ? s3_address : s1_address;

        maa_sram_1r1w_128x64 pending_memory (
            .clk           (clk),
            .read_enable   (s1_row_read && read_select),
            .read_address  (s1_address),
            .read_data     (pending_read_data[m]),
            .write_enable  (pending_write && write_select),
            .write_address (s3_address),
            .write_data    (pending_write_data)
        );

        maa_sram_1r1w_128x64 nack_memory (
            .clk           (clk),
            .read_enable   (s1_row_read && read_select),
            .read_address  (s1_address),
            .read_data     (nack_read_data[m]),
            .write_enable  (nack_write && write_select),
            .write_address (s3_address),
            .write_data    (nack_write_data)
        );

        // Read in S1, written in S3
        maa_sram_1rw_128x64 context_memory (
            .clk          (clk),
            .read_enable  (s1_context_read && read_select),
            .write_enable (context_write && write_select),
            .address      (context_address),
            .read_data    (context_read_data[m]),
            .write_data   ({22'd0, context_write_data})
        );

        // Tested straight from the macro, ahead of the select
        assign memory_pending_zero[m]   = (pending_read_data[m] == 64'd0);
        assign memory_sequence_match[m] = (context_read_data[m][SEQUENCE_LSB +: 16] == s2_sequence);
    end

    // ------------------------------------------------------------------------
    // Local time
    // ------------------------------------------------------------------------

    // The core time is sampled for the open in S2 and the scanner operation
    // in S3, which keeps the distributed time bus off the timeout path
    maa_clock_gate time_gate (
        .clk         (clk),
        .enable      (s1_valid || s2_valid),
        .test_enable (scan_en),
        .gated_clk   (time_clk)
    );

    always_ff @(posedge time_clk) begin
        time_local <= time_now;
    end

    // ------------------------------------------------------------------------
    // S2 bypass select, zero detect, sequence check and merge
    // ------------------------------------------------------------------------

    maa_clock_gate s2_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    // A write in S3 lands at the edge that reads the row two behind, so the
    // row comes from S3 one behind, from S4 two behind, else from the macro
    // set of the row, which is known here and joins the same one-hot select
    always_ff @(posedge s2_clk) begin
        s2_kind       <= s1_kind;
        s2_row        <= s1_row;
        s2_sequence   <= s1_sequence;
        s2_mask       <= s1_mask;
        s2_nack       <= s1_nack;
        s2_port       <= s1_port;
        s2_mask_zero  <= s1_mask_zero;
        for (int i = 0; i < 4; i++) begin
            s2_quarter_count[i] <= ({2'd0, s1_byte_count[4*i]} + {2'd0, s1_byte_count[4*i+1]})
                                 + ({2'd0, s1_byte_count[4*i+2]} + {2'd0, s1_byte_count[4*i+3]});
        end
        s2_use_s3     <= s1_match_s2;
        s2_use_s4     <= !s1_match_s2 && s1_match_s3;
        for (int m = 0; m < MACROS; m++) begin
            s2_use_memory[m] <= !s1_match_s2 && !s1_match_s3 && s1_set == (m == 1);
        end
    end

    // Row select
    always_comb begin
        selected_pending = ({64{s2_use_s3}} & s3_pending) | ({64{s2_use_s4}} & s4_pending);
        selected_nack    = ({64{s2_use_s3}} & s3_nack) | ({64{s2_use_s4}} & s4_nack);
        for (int m = 0; m < MACROS; m++) begin
            selected_pending = selected_pending | ({64{s2_use_memory[m]}} & pending_read_data[m]);
            selected_nack    = selected_nack | ({64{s2_use_memory[m]}} & nack_read_data[m]);
        end
    end

    // Context data comes from S3 only when an open there writes it. A
    // rejected open leaves the live context in the macro.
    assign context_from_s3 = s2_use_s3 && s3_context_written;

    always_comb begin
        selected_context = {42{context_from_s3}} & s3_context;
        for (int m = 0; m < MACROS; m++) begin
            context_from_memory[m] = !context_from_s3 && row_set(s2_row[0]) == (m == 1);
            selected_context       = selected_context | ({42{context_from_memory[m]}} & context_read_data[m][41:0]);
        end
    end

    // Zero detect and sequence check. The macro data is tested directly and
    // the bypassed rows are tested from registers, so the late read data
    // skips the select on its way to the merge.
    assign s4_pending_zero   = (s4_pending == 64'd0);
    assign pending_zero      = (s2_use_s3 && written_pending_zero)
                            || (s2_use_s4 && s4_pending_zero)
                            || ((s2_use_memory & memory_pending_zero) != '0);
    assign s3_sequence_match = (s3_context[SEQUENCE_LSB +: 16] == s2_sequence);
    assign sequence_match    = (context_from_s3 && s3_sequence_match)
                            || ((context_from_memory & memory_sequence_match) != '0);

    // Merge
    assign applied_pending = selected_pending & ~s2_mask;
    assign applied_nack    = (selected_nack | s2_nack) & applied_pending;

    always_comb begin
        merged_pending = selected_pending;
        merged_nack    = selected_nack;
        merged_context = selected_context;
        if (s2_kind == KIND_OPEN) begin
            merged_context = {s2_port, s2_sequence, time_local, 4'd0};
            if (pending_zero) begin
                merged_pending = s2_mask;
                merged_nack    = 64'd0;
            end
        end
        else if (s2_kind == KIND_UPDATE) begin
            if (sequence_match) begin
                merged_pending = applied_pending;
                merged_nack    = applied_nack;
            end
        end
    end

    // ------------------------------------------------------------------------
    // S3 write, completion, duplicate-open and timeout decisions
    // ------------------------------------------------------------------------

    maa_clock_gate s3_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
        s3_kind            <= s2_kind;
        s3_row             <= s2_row;
        s3_pending         <= merged_pending;
        s3_nack            <= merged_nack;
        s3_context         <= merged_context;
        s3_records         <= ({2'd0, s2_quarter_count[0]} + {2'd0, s2_quarter_count[1]})
                            + ({2'd0, s2_quarter_count[2]} + {2'd0, s2_quarter_count[3]});
        s3_was_open        <= !pending_zero;
        s3_applied         <= s2_kind == KIND_UPDATE && !pending_zero && sequence_match;
        s3_context_written <= s2_kind == KIND_OPEN && pending_zero && !s2_mask_zero;
    end

    assign written_pending_zero = (s3_pending == 64'd0);
    assign nack_nonzero         = (s3_nack != 64'd0);

    // Timeout
    assign age          = time_local - s3_context[TIME_LSB +: 16];
    assign over_timeout = (age >= {1'b0, timeout});
    assign over_holdoff = (age >= {1'b0, holdoff});
    assign retries_left = (s3_context[3:0] < retry_limit);
    assign timed_out    = s3_valid
                       && s3_kind == KIND_SCAN
                       && s3_was_open
                       && (over_timeout || (nack_nonzero && over_holdoff));
    assign replicate_now = timed_out && retries_left;
    assign close_now     = timed_out && !retries_left;

    // Replies
    assign completion_now = s3_valid && s3_kind == KIND_UPDATE && s3_applied && written_pending_zero;
    assign duplicate_now  = s3_valid && s3_kind == KIND_OPEN && s3_was_open;
    assign empty_open_now = s3_valid && s3_kind == KIND_OPEN && !s3_was_open && written_pending_zero;
    assign reply_now      = completion_now || close_now || duplicate_now || empty_open_now;
    assign stale_now      = s3_valid && s3_kind == KIND_UPDATE && !s3_applied;

    always_comb begin
        reply_kind_now   = REPLY_COMPLETION;
        reply_status_now = {8'd0, s3_context[3:0]};
        if (close_now) begin
            reply_kind_now   = REPLY_NACK;
            reply_status_now = {7'd0, nack_nonzero, s3_context[3:0]};
        end
        else if (duplicate_now) begin
            reply_kind_now   = REPLY_ERROR;
            reply_status_now = 12'd1;
        end
    end

    // Row writes
    assign pending_write = s3_valid
                        && (s3_kind == KIND_INIT
                         || s3_context_written
                         || s3_applied
                         || close_now);
    assign nack_write    = s3_valid
                        && (s3_kind == KIND_INIT
                         || s3_context_written
                         || s3_applied
                         || timed_out);
    assign context_write = s3_valid && (s3_context_written || replicate_now);

    // A scanner operation only ever writes zero rows, so its late timeout
    // decision drives the write enables and never the 128 data bits
    assign row_clear          = (s3_kind == KIND_INIT || s3_kind == KIND_SCAN);
    assign pending_write_data = row_clear ? 64'd0 : s3_pending;
    assign nack_write_data    = row_clear ? 64'd0 : s3_nack;

    always_comb begin
        context_write_data = s3_context;
        if (!s3_context_written) begin
            context_write_data[TIME_LSB +: 16] = time_local;
            context_write_data[3:0]            = s3_context[3:0] + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // S4 written rows, reply and re-replication entries
    // ------------------------------------------------------------------------

    maa_clock_gate s4_gate (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    always_ff @(posedge s4_clk) begin
        s4_kind         <= s3_kind;
        s4_row          <= s3_row;
        s4_pending      <= (s3_kind == KIND_INIT) ? 64'd0 : s3_pending;
        s4_nack         <= (s3_kind == KIND_INIT) ? 64'd0 : s3_nack;
        s4_reply_kind   <= reply_kind_now;
        s4_reply_status <= reply_status_now;
        s4_port         <= s3_context[PORT_LSB +: 6];
        s4_sequence     <= s3_context[SEQUENCE_LSB +: 16];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_reply_valid     <= 1'b0;
            s4_replicate_valid <= 1'b0;
            s4_stale_records   <= '0;
            context_opened     <= 1'b0;
            context_closed     <= 1'b0;
        end
        else begin
            s4_reply_valid     <= reply_now;
            s4_replicate_valid <= replicate_now;
            s4_stale_records   <= stale_now ? s3_records : 8'd0;
            context_opened     <= s3_valid && s3_context_written;
            context_closed     <= completion_now || close_now;
        end
    end

    // ------------------------------------------------------------------------
    // Completion FIFO
    // ------------------------------------------------------------------------

    maa_clock_gate reply_fifo_gate (
        .clk         (clk),
        .enable      (s4_reply_valid),
        .test_enable (scan_en),
        .gated_clk   (reply_fifo_clk)
    );

    always_ff @(posedge reply_fifo_clk) begin
        if (s4_reply_valid) begin
            reply_fifo_kind[reply_write_pointer]     <= s4_reply_kind;
            reply_fifo_row[reply_write_pointer]      <= s4_row;
            reply_fifo_port[reply_write_pointer]     <= s4_port;
            reply_fifo_sequence[reply_write_pointer] <= s4_sequence;
            reply_fifo_status[reply_write_pointer]   <= s4_reply_status;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_write_pointer <= '0;
            reply_read_pointer  <= '0;
            reply_count         <= '0;
        end
        else begin
            if (s4_reply_valid) begin
                reply_write_pointer <= reply_write_pointer + 3'd1;
            end
            if (reply_pop) begin
                reply_read_pointer <= reply_read_pointer + 3'd1;
            end
            reply_count <= reply_count + {3'd0, s4_reply_valid} - {3'd0, reply_pop};
        end
    end

    assign reply_valid = (reply_count != 4'd0);
    assign reply_data  = {reply_fifo_kind[reply_read_pointer],
                          reply_fifo_row[reply_read_pointer],
                          BANK_ID,
                          reply_fifo_port[reply_read_pointer],
                          reply_fifo_sequence[reply_read_pointer],
                          reply_fifo_status[reply_read_pointer]};

    // ------------------------------------------------------------------------
    // Re-replication buffer
    // ------------------------------------------------------------------------

    maa_clock_gate replicate_gate (
        .clk         (clk),
        .enable      (s4_replicate_valid),
        .test_enable (scan_en),
        .gated_clk   (replicate_clk)
    );

    always_ff @(posedge replicate_clk) begin
        if (s4_replicate_valid) begin
            replicate_row      <= s4_row;
            replicate_sequence <= s4_sequence;
            replicate_port     <= s4_port;
            replicate_mask     <= s4_pending;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replicate_valid <= 1'b0;
        end
        else if (s4_replicate_valid) begin
            replicate_valid <= 1'b1;
        end
        else if (replicate_ready) begin
            replicate_valid <= 1'b0;
        end
    end

    assign replicate_data = {replicate_row, BANK_ID, replicate_sequence, replicate_port, replicate_mask};

    // ------------------------------------------------------------------------
    // Stale record pulses
    // ------------------------------------------------------------------------

    // One update can drop up to 128 records, counted out one per cycle
    assign stale_draining = (stale_backlog != '0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stale_backlog <= '0;
            stale_record  <= 1'b0;
        end
        else begin
            stale_backlog <= stale_backlog
                           + {{(STALE_BITS-8){1'b0}}, s4_stale_records}
                           - {{(STALE_BITS-1){1'b0}}, stale_draining};
            stale_record  <= stale_draining;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // verilator lint_off SYNCASYNCNET
    // Context macro port
    assert property (@(posedge clk) disable iff (!rst_n) !(context_write && s1_context_read && s1_set == s3_set));

    // Slot rules behind opens and scanner operations
    assert property (@(posedge clk) disable iff (!rst_n) !(s2_valid && s3_valid && s3_kind == KIND_SCAN));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(s2_valid && s4_valid && (s4_kind == KIND_SCAN
                                || (s4_kind == KIND_OPEN && row_set(s4_row[0]) == row_set(s2_row[0])))));

    // No update passes a queued open of its row
    assert property (@(posedge clk) disable iff (!rst_n) !(issue_update && open_queue_match != '0));

    // Unused context bits of an open row read back as zero
    for (genvar m = 0; m < MACROS; m++) begin : g_unused_bits
        assert property (@(posedge clk) disable iff (!rst_n)
            !(s2_valid && s2_use_memory[m] && (s2_kind == KIND_UPDATE || s2_kind == KIND_SCAN) && !pending_zero)
            || context_read_data[m][63:42] == 22'd0);
    end

    // Queue and buffer bounds
    assert property (@(posedge clk) disable iff (!rst_n) reserved_count <= 4'd8);
    assert property (@(posedge clk) disable iff (!rst_n) !(s4_reply_valid && reply_count == 4'd8));
    assert property (@(posedge clk) disable iff (!rst_n) !(s4_replicate_valid && replicate_valid));
    assert property (@(posedge clk) disable iff (!rst_n) !(open_valid && open_count == 3'd4));
    assert property (@(posedge clk) disable iff (!rst_n) !(scan_valid && scan_held));
    assert property (@(posedge clk) disable iff (!rst_n) !(update_valid && init_active));
    assert property (@(posedge clk) disable iff (!rst_n) stale_backlog != '1);
    // verilator lint_on SYNCASYNCNET

endmodule
