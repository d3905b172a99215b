// ============================================================================
// maa_timer.sv : tick counter and core time
// ============================================================================

module maa_timer (
    input  logic        tick_clk,
    input  logic        tick_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        time_hold,
    output logic [15:0] time_now,
    output logic        time_step
);

    // ------------------------------------------------------------------------
    // Tick domain
    // ------------------------------------------------------------------------

    logic        tick_running;
    logic [15:0] tick_count;
    logic [15:0] tick_count_next;
    logic [15:0] tick_gray;

    assign tick_count_next = tick_count + 16'd1;

    // The count starts one tick after the running flag, so that the core sees
    // the reset state end before the count moves. The reset is taken at the
    // next tick edge rather than asynchronously, so that these flops have a
    // scan twin and form the tick_clk chain.
    always_ff @(posedge tick_clk) begin
        if (!tick_rst_n) begin
            tick_running <= 1'b0;
            tick_count   <= 16'd0;
            tick_gray    <= 16'd0;
        end
        else begin
            tick_running <= 1'b1;
            if (tick_running) begin
                tick_count <= tick_count_next;
                tick_gray  <= tick_count_next ^ (tick_count_next >> 1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Crossing into the core domain
    // ------------------------------------------------------------------------

    logic [15:0] gray_sample;
    logic        running_sample;

    maa_sync #(
        .WIDTH (16)
    ) gray_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (tick_gray),
        .data_out (gray_sample)
    );

    maa_sync #(
        .WIDTH (1)
    ) running_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (tick_running),
        .data_out (running_sample)
    );

    // ------------------------------------------------------------------------
    // Core time
    // ------------------------------------------------------------------------

    logic [15:0] sample_binary_next;
    logic [15:0] sample_binary;
    logic [15:0] last_binary;
    logic        running_aligned;
    logic        running_older;
    logic        sample_changed;
    logic        sample_one_step;
    logic        advance;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            sample_binary_next[i] = ^(gray_sample >> i);
        end
    end

    assign sample_changed  = sample_binary != last_binary;
    assign sample_one_step = sample_binary == last_binary + 16'd1;

    // A sample taken while the tick counter clears can look one step ahead,
    // so the running flag is checked one sample either side as well. While
    // the time is held the sample still follows the count, so the time
    // resumes by single steps.
    assign advance = sample_one_step && running_aligned && running_older && running_sample && !time_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_binary   <= 16'd0;
            running_aligned <= 1'b0;
            running_older   <= 1'b0;
            last_binary     <= 16'd0;
            time_now        <= 16'd0;
            time_step       <= 1'b0;
        end
        else begin
            sample_binary   <= sample_binary_next;
            running_aligned <= running_sample;
            running_older   <= running_aligned;
            if (sample_changed) begin
                last_binary <= sample_binary;
            end
            if (advance) begin
                time_now <= time_now + 16'd1;
            end
            time_step <= advance;
        end
    end

endmodule
