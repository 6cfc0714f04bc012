// ============================================================================
// fakeram7_256x34.v
// Behavioural model of the 34-bit single-port SRAM
// ============================================================================

module fakeram7_256x34 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [33:0]   rd_out;
    input      [7:0]    addr_in;
    input               we_in;
    input      [33:0]   wd_in;
    input               clk;
    input               ce_in;

    reg [33:0] memory [0:255];

    // Read returns the old word; a write replaces the whole word
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

endmodule
