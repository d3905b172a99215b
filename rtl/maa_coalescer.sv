// ============================================================================
// maa_coalescer.sv : bank lane FIFOs and record coalescing entries
// ============================================================================

module maa_coalescer #(
    parameter  int BANK_INDEX = 0,
    parameter  int BANKS      = 8,
    localparam int BANK_BITS  = $clog2(BANKS),
    localparam int ROW_BITS   = 10 - BANK_BITS
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic [3:0]            record_valid,
    input  logic [3:0][32:0]      record_data,
    output logic [3:0]            credit_return,
    output logic                  update_valid,
    output logic [ROW_BITS-1:0]   update_row,
    output logic [15:0]           update_sequence,
    output logic [63:0]           update_ack,
    output logic [63:0]           update_nack,
    input  logic                  update_ready
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int LANES        = 4;
    localparam int LANE_DEPTH   = 4;
    localparam int ENTRIES      = 8;
    localparam int RECORD_BITS  = ROW_BITS + 23;

    localparam logic [BANK_BITS-1:0] BANK_ID = BANK_BITS'(BANK_INDEX);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    // Lane FIFOs, records held as {row, branch, sequence, NACK}
    logic [LANES-1:0]                     incoming_valid;
    logic [LANES-1:0][RECORD_BITS-1:0]    incoming_record;
    logic [LANES-1:0]                     lane_clk;
    logic [LANES-1:0][2:0]                lane_write_pointer;
    logic [LANES-1:0][2:0]                lane_read_pointer;
    logic [LANES-1:0]                     lane_nonempty;
    logic [LANES-1:0]                     head_valid;
    logic [LANES-1:0][RECORD_BITS-1:0]    head_record;
    logic [LANES-1:0]                     lane_push;
    logic [LANES-1:0]                     lane_pop;

    // Round-robin pick into the staging register
    logic [1:0]                           last_lane;
    logic                                 pick_found;
    logic [1:0]                           pick_lane;
    logic                                 pick_allowed;
    logic                                 take;
    logic [LANES-1:0]                     picked;
    logic                                 staged_clk;
    logic                                 staged_gate_enable;
    logic                                 staged_valid;
    logic [RECORD_BITS-1:0]               staged_record;
    logic [ROW_BITS-1:0]                  staged_row;
    logic [5:0]                           staged_branch;
    logic [15:0]                          staged_sequence;
    logic                                 staged_nack;
    logic [63:0]                          staged_bit;

    // Entries
    logic                                 entries_clk;
    logic [ENTRIES-1:0]                   entry_valid;
    logic [ROW_BITS-1:0]                  entry_row      [ENTRIES];
    logic [15:0]                          entry_sequence [ENTRIES];
    logic [63:0]                          entry_ack      [ENTRIES];
    logic [63:0]                          entry_nack     [ENTRIES];
    logic [3:0]                           head_pointer;
    logic [3:0]                           tail_pointer;
    logic [3:0]                           entry_count;
    logic [ENTRIES-1:0]                   head_select;
    logic [ENTRIES-1:0]                   merge_candidate_after_head;
    logic                                 merge_found_after_head;
    logic [2:0]                           merge_index_after_head;
    logic                                 entries_empty;
    logic                                 staged_issue;
    logic                                 head_issue;
    logic                                 place;
    logic [ENTRIES-1:0]                   key_match;
    logic [ENTRIES-1:0]                   branch_taken;
    logic [ENTRIES-1:0]                   merge_candidate;
    logic                                 merge_found_any;
    logic [2:0]                           merge_index_any;
    logic                                 merge_found;
    logic [2:0]                           merge_index;
    logic                                 merge;
    logic                                 allocate;

    // ------------------------------------------------------------------------
    // Lane FIFOs
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [BANK_BITS-1:0]   record_bank;
        logic [RECORD_BITS-1:0] storage [LANE_DEPTH];

        assign record_bank            = record_data[lane][23 +: BANK_BITS];
        assign incoming_valid[lane]   = record_valid[lane] && record_bank == BANK_ID;
        assign incoming_record[lane]  = {record_data[lane][32 -: ROW_BITS], record_data[lane][22:0]};
        assign lane_nonempty[lane]    = (lane_write_pointer[lane] != lane_read_pointer[lane]);
        assign head_valid[lane]       = lane_nonempty[lane] || incoming_valid[lane];
        assign head_record[lane]      = lane_nonempty[lane]
                                      ? storage[lane_read_pointer[lane][1:0]]
                                      : incoming_record[lane];

        // Every record is written, and one picked from an empty FIFO is read
        // through the bypass in the same cycle
        assign lane_push[lane] = incoming_valid[lane];
        assign lane_pop[lane]  = picked[lane];

        maa_clock_gate lane_gate (
            .clk         (clk),
            .enable      (incoming_valid[lane]),
            .test_enable (scan_en),
            .gated_clk   (lane_clk[lane])
        );

        always_ff @(posedge lane_clk[lane]) begin
            if (lane_push[lane]) begin
                storage[lane_write_pointer[lane][1:0]] <= incoming_record[lane];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_write_pointer[lane] <= '0;
                lane_read_pointer[lane]  <= '0;
            end
            else begin
                if (lane_push[lane]) begin
                    lane_write_pointer[lane] <= lane_write_pointer[lane] + 3'd1;
                end
                if (lane_pop[lane]) begin
                    lane_read_pointer[lane] <= lane_read_pointer[lane] + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Round-robin pick, one record per cycle
    // ------------------------------------------------------------------------

    always_comb begin
        pick_found = 1'b0;
        pick_lane  = last_lane;
        for (int offset = 1; offset <= LANES; offset++) begin
            if (!pick_found && head_valid[2'(last_lane + 2'(offset))]) begin
                pick_found = 1'b1;
                pick_lane  = 2'(last_lane + 2'(offset));
            end
        end
    end

    // A staged record always finds an entry in the next cycle when no more
    // than seven entries and the staging register are in use now
    assign pick_allowed = ({1'b0, entry_count} + {4'd0, staged_valid}) <= 5'd7;
    assign take         = pick_found && pick_allowed;
    assign picked       = take ? (4'd1 << pick_lane) : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_lane     <= '0;
            credit_return <= '0;
            staged_valid  <= 1'b0;
        end
        else begin
            if (take) begin
                last_lane <= pick_lane;
            end
            credit_return <= picked;
            staged_valid  <= take;
        end
    end

    // ------------------------------------------------------------------------
    // Staging register
    // ------------------------------------------------------------------------

    assign staged_gate_enable = (|incoming_valid) || (|lane_nonempty);

    maa_clock_gate staged_gate (
        .clk         (clk),
        .enable      (staged_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
        staged_record <= head_record[pick_lane];
    end

    assign staged_row      = staged_record[RECORD_BITS-1 -: ROW_BITS];
    assign staged_branch   = staged_record[22:17];
    assign staged_sequence = staged_record[16:1];
    assign staged_nack     = staged_record[0];
    assign staged_bit      = 64'd1 << staged_branch;

    // ------------------------------------------------------------------------
    // Offer to the bank
    // ------------------------------------------------------------------------

    // With no entry held the staged record goes to the bank directly, so an
    // uncontended record is offered in the cycle after the crossbar register
    assign entry_count   = tail_pointer - head_pointer;
    assign entries_empty = (head_pointer == tail_pointer);
    assign update_valid  = staged_valid || !entries_empty;
    assign staged_issue  = update_ready && entries_empty;
    assign head_issue    = update_ready && !entries_empty;

    always_comb begin
        if (entries_empty) begin
            update_row      = staged_row;
            update_sequence = staged_sequence;
            update_ack      = staged_nack ? 64'd0 : staged_bit;
            update_nack     = staged_nack ? staged_bit : 64'd0;
        end
        else begin
            update_row      = entry_row[head_pointer[2:0]];
            update_sequence = entry_sequence[head_pointer[2:0]];
            update_ack      = entry_ack[head_pointer[2:0]];
            update_nack     = entry_nack[head_pointer[2:0]];
        end
    end

    // ------------------------------------------------------------------------
    // Entry match
    // ------------------------------------------------------------------------

    // A record whose branch already has the same flag in an entry takes a
    // new entry, so that an entry holds exactly one record per set bit and
    // the bank can count the records that it drops as stale. An ACK and a
    // NACK of one branch share an entry, and the bank's merge masks the NACK
    // with the new pending row, so the ACK wins.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
        assign head_select[entry] = (head_pointer[2:0] == 3'(entry));
        assign key_match[entry] = entry_valid[entry]
                               && entry_row[entry] == staged_row
                               && entry_sequence[entry] == staged_sequence;
        assign branch_taken[entry] = staged_nack
                                   ? entry_nack[entry][staged_branch]
                                   : entry_ack[entry][staged_branch];
        assign merge_candidate[entry] = key_match[entry] && !branch_taken[entry];
        assign merge_candidate_after_head[entry] = merge_candidate[entry] && !head_select[entry];
    end

    // Both choices are made ahead of the bank's ready, which only selects
    // between them, since the head cannot take a record as it issues
    always_comb begin
        merge_found_any        = 1'b0;
        merge_index_any        = '0;
        merge_found_after_head = 1'b0;
        merge_index_after_head = '0;
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (merge_candidate[entry]) begin
                merge_found_any = 1'b1;
                merge_index_any = 3'(entry);
            end
            if (merge_candidate_after_head[entry]) begin
                merge_found_after_head = 1'b1;
                merge_index_after_head = 3'(entry);
            end
        end
    end

    assign merge_found = head_issue ? merge_found_after_head : merge_found_any;
    assign merge_index = head_issue ? merge_index_after_head : merge_index_any;

    assign place    = staged_valid && !staged_issue;
    assign merge    = place && merge_found;
    assign allocate = place && !merge_found;

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    maa_clock_gate entries_gate (
        .clk         (clk),
        .enable      (staged_valid),
        .test_enable (scan_en),
        .gated_clk   (entries_clk)
    );

    always_ff @(posedge entries_clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (merge && merge_index == 3'(entry)) begin
                if (staged_nack) begin
                    entry_nack[entry] <= entry_nack[entry] | staged_bit;
                end
                else begin
                    entry_ack[entry] <= entry_ack[entry] | staged_bit;
                end
            end
            else if (allocate && tail_pointer[2:0] == 3'(entry)) begin
                entry_row[entry]      <= staged_row;
                entry_sequence[entry] <= staged_sequence;
                entry_ack[entry]      <= staged_nack ? 64'd0 : staged_bit;
                entry_nack[entry]     <= staged_nack ? staged_bit : 64'd0;
            end
        end
    end

    // Entries are freed only from the head, so they form a ring
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid  <= '0;
            head_pointer <= '0;
            tail_pointer <= '0;
        end
        else begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (allocate && tail_pointer[2:0] == 3'(entry)) begin
                    entry_valid[entry] <= 1'b1;
                end
                else if (head_issue && head_select[entry]) begin
                    entry_valid[entry] <= 1'b0;
                end
            end
            if (allocate) begin
                tail_pointer <= tail_pointer + 4'd1;
            end
            if (head_issue) begin
                head_pointer <= head_pointer + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // verilator lint_off SYNCASYNCNET
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
        assert property (@(posedge clk) disable iff (!rst_n)
            !(incoming_valid[lane] && (lane_write_pointer[lane] ^ lane_read_pointer[lane]) == 3'd4));
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(allocate && entry_valid[tail_pointer[2:0]]));
    assert property (@(posedge clk) disable iff (!rst_n) entry_count <= 4'd8);
    assert property (@(posedge clk) disable iff (!rst_n) entries_empty == (entry_valid == '0));
    assert property (@(posedge clk) disable iff (!rst_n) !(update_ready && !update_valid));
    // verilator lint_on SYNCASYNCNET

endmodule
