// ============================================================================
// rsr_crc_unzero.v
// CRC-32 register taken back over zero bytes
// ============================================================================

module rsr_crc_unzero #(
    parameter BYTES = 1
) (
    input  wire [31:0] crc_in,
    output wire [31:0] crc_out
);

    // The polynomial has bit 31 set and a shifted register never has, so the
    // top bit tells whether a step folded in the polynomial
    localparam [31:0] POLYNOMIAL = 32'hEDB8_8320;

    function [31:0] column;
        input integer index;
        integer i;
        reg [31:0] value;
        begin
            value = 32'd1 << index;
            for (i = 0; i < 8 * BYTES; i = i + 1) begin
                if (value[31]) begin
                    value = ((value ^ POLYNOMIAL) << 1) | 32'd1;
                end else begin
                    value = value << 1;
                end
            end
            column = value;
        end
    endfunction

    wire [31:0] row [0:31];

    genvar k;
    genvar r;
    generate
        for (k = 0; k < 32; k = k + 1) begin : g_column
            localparam [31:0] COLUMN = column(k);
            for (r = 0; r < 32; r = r + 1) begin : g_row
                assign row[r][k] = COLUMN[r] & crc_in[k];
            end
        end
        for (r = 0; r < 32; r = r + 1) begin : g_output
            assign crc_out[r] = ^row[r];
        end
    endgenerate

endmodule
