// ============================================================================
// maa_coalescer.sv : bank lane FIFOs and record coalescing entries
// ============================================================================

module maa_coalescer #(
    parameter  int BANK_INDEX = 0,
    parameter  int BANKS      = 4,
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
    localparam int STAGED_BITS  = ROW_BITS + 16 + 24;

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
    logic [LANES-1:0]                     lane_single;
    logic [LANES-1:0]                     head_valid;
    logic [LANES-1:0][RECORD_BITS-1:0]    head_record;
    logic [LANES-1:0][STAGED_BITS-1:0]    head_word;
    logic [LANES-1:0]                     lane_push;
    logic [LANES-1:0]                     lane_pop;

    // Round-robin pick into the staging register
    logic [LANES-1:0]                     last_lane;
    logic [LANES-1:0]                     pick_first;
    logic                                 pick_allowed;
    logic                                 take;
    logic [LANES-1:0]                     picked;
    logic [STAGED_BITS-1:0]               picked_word;

    // Staging register, the branch predecoded and the low part split by flag
    logic                                 staged_clk;
    logic                                 staged_gate_enable;
    logic                                 staged_valid;
    logic [ROW_BITS-1:0]                  staged_row;
    logic [15:0]                          staged_sequence;
    logic [7:0]                           staged_high;
    logic [7:0]                           staged_low_ack;
    logic [7:0]                           staged_low_nack;
    logic [63:0]                          staged_ack;
    logic [63:0]                          staged_nack;

    // Entries, kept as a ring with one-hot head and tail
    logic                                 entries_clk;
    logic                                 entries_enable;
    logic [ENTRIES-1:0]                   entry_valid;
    logic [ROW_BITS-1:0]                  entry_row      [ENTRIES];
    logic [15:0]                          entry_sequence [ENTRIES];
    logic [63:0]                          entry_ack      [ENTRIES];
    logic [63:0]                          entry_nack     [ENTRIES];
    logic [63:0]                          merged_ack     [ENTRIES];
    logic [63:0]                          merged_nack    [ENTRIES];
    logic [ENTRIES-1:0]                   head_select;
    logic [ENTRIES-1:0]                   head_read;
    logic [ENTRIES-1:0]                   tail_select;
    logic [ENTRIES-1:0]                   tail_select_next;
    logic                                 entries_empty;
    logic                                 entries_empty_next;
    logic                                 entries_full;
    logic                                 entries_full_next;
    logic                                 entries_single;
    logic                                 last_free;
    logic                                 last_free_next;
    logic                                 two_free;

    // Placement of the staged record
    logic                                 staged_issue;
    logic                                 head_issue;
    logic                                 place;
    logic [ENTRIES-1:0]                   key_match;
    logic [ENTRIES-1:0]                   entry_taken;
    logic                                 same_record;
    logic [ENTRIES-1:0]                   merge_candidate;
    logic [ENTRIES-1:0]                   candidate_after_head;
    logic [ENTRIES-1:0]                   first_any;
    logic [ENTRIES-1:0]                   first_after_head;
    logic                                 found_any;
    logic                                 found_after_head;
    logic [ENTRIES-1:0]                   merge_first;
    logic                                 merge_found;
    logic                                 merge;
    logic                                 allocate;

    // Merge held for one cycle before it is written
    logic [ENTRIES-1:0]                   merge_select;
    logic [7:0]                           merge_high;
    logic [7:0]                           merge_low_ack;
    logic [7:0]                           merge_low_nack;
    logic [63:0]                          merge_ack;
    logic [63:0]                          merge_nack;

    // Head entry read
    logic [ROW_BITS-1:0]                  head_row;
    logic [15:0]                          head_sequence;
    logic [63:0]                          head_ack;
    logic [63:0]                          head_nack;

    // ------------------------------------------------------------------------
    // Lane FIFOs
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [BANK_BITS-1:0]   record_bank;
        logic [RECORD_BITS-1:0] storage [LANE_DEPTH];
        logic [7:0]             low;

        assign record_bank            = record_data[lane][23 +: BANK_BITS];
        assign incoming_valid[lane]   = record_valid[lane] && record_bank == BANK_ID;
        assign incoming_record[lane]  = {record_data[lane][32 -: ROW_BITS], record_data[lane][22:0]};
        assign lane_single[lane]      = (3'(lane_write_pointer[lane] - lane_read_pointer[lane]) == 3'd1);
        assign head_valid[lane]       = lane_nonempty[lane] || incoming_valid[lane];
        assign head_record[lane]      = lane_nonempty[lane]
                                      ? storage[lane_read_pointer[lane][1:0]]
                                      : incoming_record[lane];

        // Branch predecode
        assign low             = 8'd1 << head_record[lane][19:17];
        assign head_word[lane] = {head_record[lane][RECORD_BITS-1 -: ROW_BITS],
                                  head_record[lane][16:1],
                                  8'd1 << head_record[lane][22:20],
                                  head_record[lane][0] ? 8'd0 : low,
                                  head_record[lane][0] ? low  : 8'd0};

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

        // The occupancy flag is kept in a register, so the pick does not wait
        // for a pointer compare
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_write_pointer[lane] <= '0;
                lane_read_pointer[lane]  <= '0;
                lane_nonempty[lane]      <= 1'b0;
            end
            else begin
                if (lane_push[lane]) begin
                    lane_write_pointer[lane] <= lane_write_pointer[lane] + 3'd1;
                end
                if (lane_pop[lane]) begin
                    lane_read_pointer[lane] <= lane_read_pointer[lane] + 3'd1;
                end
                if (!lane_nonempty[lane]) begin
                    lane_nonempty[lane] <= lane_push[lane] && !lane_pop[lane];
                end
                else if (lane_single[lane]) begin
                    lane_nonempty[lane] <= lane_push[lane] || !lane_pop[lane];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Round-robin pick, one record per cycle
    // ------------------------------------------------------------------------

    // A lane is first when it is valid and no valid lane lies between it
    // and the last lane taken
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            pick_first[lane] = 1'b0;
            for (int offset = 1; offset <= LANES; offset++) begin
                logic passed_empty;
                passed_empty = 1'b1;
                for (int between = 1; between < offset; between++) begin
                    passed_empty = passed_empty && !head_valid[(lane + LANES - between) % LANES];
                end
                pick_first[lane] = pick_first[lane] || (last_lane[(lane + LANES - offset) % LANES] && passed_empty);
            end
            pick_first[lane] = pick_first[lane] && head_valid[lane];
        end
    end

    // A staged record always finds an entry in the next cycle when no more
    // than seven entries and the staging register are in use now
    assign pick_allowed = !entries_full && !(last_free && staged_valid);
    assign take         = (|head_valid) && pick_allowed;
    assign picked       = pick_first & {LANES{pick_allowed}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_lane     <= LANES'(1);
            credit_return <= '0;
            staged_valid  <= 1'b0;
        end
        else begin
            if (take) begin
                last_lane <= pick_first;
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

    always_comb begin
        picked_word = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            picked_word = picked_word | (head_word[lane] & {STAGED_BITS{pick_first[lane]}});
        end
    end

    always_ff @(posedge staged_clk) begin
        {staged_row, staged_sequence, staged_high, staged_low_ack, staged_low_nack} <= picked_word;
    end

    for (genvar high = 0; high < 8; high++) begin : g_staged_bit
        assign staged_ack[8*high +: 8]  = staged_low_ack  & {8{staged_high[high]}};
        assign staged_nack[8*high +: 8] = staged_low_nack & {8{staged_high[high]}};
    end

    // ------------------------------------------------------------------------
    // Offer to the bank
    // ------------------------------------------------------------------------

    // Head entry, with the held merge as if written. The read select is a
    // copy of the head select, so the wide read does not load the ring logic.
    always_comb begin
        head_row      = '0;
        head_sequence = '0;
        head_ack      = '0;
        head_nack     = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            head_row      = head_row      | (entry_row[entry]      & {ROW_BITS{head_read[entry]}});
            head_sequence = head_sequence | (entry_sequence[entry] & {16{head_read[entry]}});
            head_ack      = head_ack      | (merged_ack[entry]     & {64{head_read[entry]}});
            head_nack     = head_nack     | (merged_nack[entry]    & {64{head_read[entry]}});
        end
    end

    // With no entry held the staged record goes to the bank directly, so an
    // uncontended record is offered in the cycle after the crossbar register
    assign update_valid = staged_valid || !entries_empty;
    assign staged_issue = update_ready && entries_empty;
    assign head_issue   = update_ready && !entries_empty;

    always_comb begin
        if (entries_empty) begin
            update_row      = staged_row;
            update_sequence = staged_sequence;
            update_ack      = staged_ack;
            update_nack     = staged_nack;
        end
        else begin
            update_row      = head_row;
            update_sequence = head_sequence;
            update_ack      = head_ack;
            update_nack     = head_nack;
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
    assign same_record = (|(merge_high & staged_high))
                      && ((|(merge_low_ack & staged_low_ack)) || (|(merge_low_nack & staged_low_nack)));

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
        assign key_match[entry] = entry_valid[entry]
                               && entry_row[entry] == staged_row
                               && entry_sequence[entry] == staged_sequence;

        // The held merge counts as written
        assign entry_taken[entry]     = (|(entry_ack[entry] & staged_ack))
                                     || (|(entry_nack[entry] & staged_nack))
                                     || (merge_select[entry] && same_record);
        assign merge_candidate[entry] = key_match[entry] && !entry_taken[entry];
    end

    // Lowest candidate, found with and without the head, because the head
    // cannot take a record as it issues and the bank's ready comes late
    assign candidate_after_head = merge_candidate & ~head_select;

    always_comb begin
        found_any        = 1'b0;
        found_after_head = 1'b0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            first_any[entry]        = merge_candidate[entry] && !found_any;
            first_after_head[entry] = candidate_after_head[entry] && !found_after_head;
            found_any               = found_any || merge_candidate[entry];
            found_after_head        = found_after_head || candidate_after_head[entry];
        end
    end

    assign merge_found = head_issue ? found_after_head : found_any;
    assign merge_first = head_issue ? first_after_head : first_any;

    assign place    = staged_valid && !staged_issue;
    assign merge    = place && merge_found;
    assign allocate = place && !merge_found;

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    // The staged record is written into the tail entry whenever the entries
    // are clocked, and the entry becomes valid only on an allocation. The
    // tail select is zero while the ring is full, so the write never lands on
    // a held entry. A merge is held for one cycle and written from registered
    // selects, so no match result reaches the wide write enables.
    for (genvar high = 0; high < 8; high++) begin : g_merge_bit
        assign merge_ack[8*high +: 8]  = merge_low_ack  & {8{merge_high[high]}};
        assign merge_nack[8*high +: 8] = merge_low_nack & {8{merge_high[high]}};
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_merged
        assign merged_ack[entry]  = entry_ack[entry]  | (merge_ack  & {64{merge_select[entry]}});
        assign merged_nack[entry] = entry_nack[entry] | (merge_nack & {64{merge_select[entry]}});
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entries_enable <= 1'b0;
            merge_select   <= '0;
        end
        else begin
            entries_enable <= take || merge;
            merge_select   <= merge_first & {ENTRIES{place}};
        end
    end

    maa_clock_gate entries_gate (
        .clk         (clk),
        .enable      (entries_enable),
        .test_enable (scan_en),
        .gated_clk   (entries_clk)
    );

    always_ff @(posedge entries_clk) begin
        merge_high     <= staged_high;
        merge_low_ack  <= staged_low_ack;
        merge_low_nack <= staged_low_nack;
    end

    always_ff @(posedge entries_clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (tail_select[entry]) begin
                entry_row[entry]      <= staged_row;
                entry_sequence[entry] <= staged_sequence;
            end
            entry_ack[entry]  <= tail_select[entry] ? staged_ack  : merged_ack[entry];
            entry_nack[entry] <= tail_select[entry] ? staged_nack : merged_nack[entry];
        end
    end

    // ------------------------------------------------------------------------
    // Ring state
    // ------------------------------------------------------------------------

    // Entries are freed only from the head, so the free entries run from the
    // tail
    assign two_free       = (~entry_valid == (tail_select | {tail_select[ENTRIES-2:0], tail_select[ENTRIES-1]}));
    assign entries_single = ((entry_valid & ~head_select) == '0) && !entries_empty;

    always_comb begin
        tail_select_next = tail_select;
        if (allocate) begin
            tail_select_next = (last_free && !head_issue)
                             ? '0
                             : {tail_select[ENTRIES-2:0], tail_select[ENTRIES-1]};
        end
        else if (entries_full && head_issue) begin
            tail_select_next = head_select;
        end
    end

    // Full and seven-held flags, kept in registers for the pick
    always_comb begin
        entries_empty_next = entries_empty;
        entries_full_next  = entries_full && !head_issue;
        last_free_next     = head_issue ? entries_full : last_free;
        if (allocate) begin
            entries_empty_next = 1'b0;
            entries_full_next  = last_free && !head_issue;
            last_free_next     = head_issue ? last_free : two_free;
        end
        else if (head_issue) begin
            entries_empty_next = entries_single;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid   <= '0;
            head_select   <= ENTRIES'(1);
            head_read     <= ENTRIES'(1);
            tail_select   <= ENTRIES'(1);
            entries_empty <= 1'b1;
            entries_full  <= 1'b0;
            last_free     <= 1'b0;
        end
        else begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (allocate && tail_select[entry]) begin
                    entry_valid[entry] <= 1'b1;
                end
                else if (head_issue && head_select[entry]) begin
                    entry_valid[entry] <= 1'b0;
                end
            end
            if (head_issue) begin
                head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
                head_read   <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
            end
            tail_select   <= tail_select_next;
            entries_empty <= entries_empty_next;
            entries_full  <= entries_full_next;
            last_free     <= last_free_next;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // verilator lint_off SYNCASYNCNET
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
        assert property (@(posedge clk) disable iff (!rst_n)
            !(incoming_valid[lane] && (lane_write_pointer[lane] ^ lane_read_pointer[lane]) == 3'd4));
        assert property (@(posedge clk) disable iff (!rst_n)
            lane_nonempty[lane] == (lane_write_pointer[lane] != lane_read_pointer[lane]));
    end

    assert property (@(posedge clk) disable iff (!rst_n) $onehot(last_lane));
    assert property (@(posedge clk) disable iff (!rst_n) $onehot(head_select) && $onehot0(tail_select));
    assert property (@(posedge clk) disable iff (!rst_n) (tail_select & entry_valid) == '0);
    assert property (@(posedge clk) disable iff (!rst_n) entries_full == (entry_valid == '1));
    assert property (@(posedge clk) disable iff (!rst_n) entries_full == (tail_select == '0));
    assert property (@(posedge clk) disable iff (!rst_n) last_free == ($countones(entry_valid) == 7));
    assert property (@(posedge clk) disable iff (!rst_n) head_read == head_select);
    assert property (@(posedge clk) disable iff (!rst_n) entries_empty == (entry_valid == '0));
    assert property (@(posedge clk) disable iff (!rst_n) !(staged_valid && entries_full));
    assert property (@(posedge clk) disable iff (!rst_n) (merge_select & ~entry_valid) == '0);
    assert property (@(posedge clk) disable iff (!rst_n) !(update_ready && !update_valid));
    // verilator lint_on SYNCASYNCNET

endmodule
