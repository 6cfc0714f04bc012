// ============================================================================
// rsr_sram_256x34.v
// Wrapper of the 256x34 single-port SRAM macro
// ============================================================================

module rsr_sram_256x34 (
    input  wire          clk,
    input  wire          enable,
    input  wire          write,
    input  wire [7:0]    address,
    input  wire [33:0]   write_data,
    output wire [33:0]   read_data
);

    fakeram7_256x34 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
