// ============================================================================
// maa_sram_1rw_128x64.sv : context data single-port RAM wrapper
// ============================================================================

module maa_sram_1rw_128x64 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic        write_enable,
    input  logic [6:0]  address,
    output logic [63:0] read_data,
    input  logic [63:0] write_data
);

    logic chip_enable;

    assign chip_enable = read_enable | write_enable;

    fakeram7_128x64 macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
