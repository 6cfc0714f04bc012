// ============================================================================
// rsr_crc_data.v
// CRC-32 register term of a data block
// ============================================================================

module rsr_crc_data #(
    parameter BYTES = 16
) (
    input  wire [8*BYTES-1:0] data,
    output wire [31:0]        crc
);

    // Reflected IEEE 802.3 polynomial, register starting at zero, so the
    // term is linear in the data and each bit is an XOR of data bits
    localparam [31:0] POLYNOMIAL = 32'hEDB8_8320;

    function [31:0] column;
        input integer index;
        integer i;
        reg [31:0] value;
        begin
            value = 32'd0;
            for (i = 0; i < 8 * BYTES; i = i + 1) begin
                if (value[0] ^ (i == index)) begin
                    value = (value >> 1) ^ POLYNOMIAL;
                end else begin
                    value = value >> 1;
                end
            end
            column = value;
        end
    endfunction

    wire [8*BYTES-1:0] row [0:31];

    genvar k;
    genvar r;
    generate
        for (k = 0; k < 8 * BYTES; k = k + 1) begin : g_column
            localparam [31:0] COLUMN = column(k);
            for (r = 0; r < 32; r = r + 1) begin : g_row
                assign row[r][k] = COLUMN[r] & data[k];
            end
        end
        for (r = 0; r < 32; r = r + 1) begin : g_output
            assign crc[r] = ^row[r];
        end
    endgenerate

endmodule
