// ============================================================================
// rsr_secded_encode.v
// Odd-weight-column SEC-DED check bit generator
// ============================================================================

module rsr_secded_encode #(
    parameter DATA_BITS  = 57,
    parameter CHECK_BITS = 7
) (
    input  wire [DATA_BITS-1:0]  data,
    output wire [CHECK_BITS-1:0] check
);

    // Column i of the parity matrix is the i-th value, in order of weight 3,
    // 5, 7, ... and then of value, with an odd number of ones
    function [CHECK_BITS-1:0] column;
        input integer index;
        integer weight;
        integer value;
        integer ones;
        integer bit_index;
        integer found;
        begin
            column = {CHECK_BITS{1'b0}};
            found = 0;
            for (weight = 3; weight <= CHECK_BITS; weight = weight + 2) begin
                for (value = 0; value < (1 << CHECK_BITS); value = value + 1) begin
                    ones = 0;
                    for (bit_index = 0; bit_index < CHECK_BITS; bit_index = bit_index + 1) begin
                        ones = ones + ((value >> bit_index) & 1);
                    end
                    if (ones == weight) begin
                        if (found == index) begin
                            column = value[CHECK_BITS-1:0];
                        end
                        found = found + 1;
                    end
                end
            end
        end
    endfunction

    genvar row;
    genvar col;
    generate
        for (row = 0; row < CHECK_BITS; row = row + 1) begin : g_row
            wire [DATA_BITS-1:0] selected;
            for (col = 0; col < DATA_BITS; col = col + 1) begin : g_col
                localparam [CHECK_BITS-1:0] COLUMN = column(col);
                assign selected[col] = COLUMN[row] & data[col];
            end
            assign check[row] = ^selected;
        end
    endgenerate

endmodule
