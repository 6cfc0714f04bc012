// ============================================================================
// rsr_sram_256x64.v
// Wrapper of the 256x64 single-port SRAM macro
// ============================================================================

module rsr_sram_256x64 (
    input  wire          clk,
    input  wire          enable,
    input  wire          write,
    input  wire [7:0]    address,
    input  wire [63:0]   write_data,
    output wire [63:0]   read_data
);

    fakeram_256x64 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
