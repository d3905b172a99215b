// ============================================================================
// maa_lane.sv : lane port register and record FIFO
// ============================================================================

module maa_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        port_enable,
    input  logic        lane_valid,
    output logic        lane_ready,
    input  logic [32:0] lane_data,
    output logic        head_valid,
    output logic [32:0] head_data,
    input  logic        head_take,
    output logic        record_accepted
);

    localparam int DEPTH = 4;

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    // The port register samples the pins every cycle on the ungated clock,
    // with no logic in front, because the south inputs leave little time.
    logic        port_valid;
    logic        port_accept;
    logic [32:0] port_data;
    logic        ready_next;
    logic        port_present;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid  <= 1'b0;
            port_accept <= 1'b0;
            lane_ready  <= 1'b0;
        end
        else begin
            port_valid  <= lane_valid;
            port_accept <= lane_ready;
            lane_ready  <= ready_next;
        end
    end

    always_ff @(posedge clk) begin
        port_data <= lane_data;
    end

    assign port_present    = port_valid && port_accept;
    assign record_accepted = port_present;

    // ------------------------------------------------------------------------
    // Record FIFO
    // ------------------------------------------------------------------------

    logic        fifo_clk;
    logic        fifo_occupied;
    logic [32:0] fifo_data [DEPTH];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  fifo_count;
    logic [2:0]  fifo_count_next;
    logic        fifo_write;
    logic        fifo_pop;

    assign head_valid = port_present || fifo_occupied;
    assign head_data  = fifo_occupied ? fifo_data[read_pointer] : port_data;

    assign fifo_write      = port_present && !(!fifo_occupied && head_take);
    assign fifo_pop        = fifo_occupied && head_take;
    assign fifo_count_next = fifo_count + {2'd0, fifo_write} - {2'd0, fifo_pop};

    // Gates open during reset, so that a clock edge also clears the gated
    // flip-flops when the reset starts low and shows no falling edge.
    maa_clock_gate fifo_gate (
        .clk         (clk),
        .enable      (head_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (fifo_clk)
    );

    always_ff @(posedge fifo_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fifo_count    <= 3'd0;
        end
        else begin
            if (fifo_write) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (fifo_pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fifo_count <= fifo_count_next;
        end
    end

    always_ff @(posedge fifo_clk) begin
        if (fifo_write) begin
            fifo_data[write_pointer] <= port_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_occupied <= 1'b0;
        end
        else begin
            fifo_occupied <= fifo_count_next != 3'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Room for the record in the port register and for one more accepted
    // while ready falls, counting every cycle of ready as a transfer.
    assign ready_next = port_enable && ({1'b0, fifo_count_next} + {3'd0, lane_ready} <= 4'd3);

endmodule
