// ============================================================================
// rsr_secded_correct.v
// SEC-DED syndrome decode and single-bit correction
// ============================================================================

module rsr_secded_correct #(
    parameter DATA_BITS  = 57,
    parameter CHECK_BITS = 7
) (
    input  wire [DATA_BITS-1:0]  data,
    input  wire [CHECK_BITS-1:0] syndrome,
    output wire [DATA_BITS-1:0]  corrected,
    output wire                  single_error,
    output wire                  double_error
);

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

    wire [DATA_BITS-1:0] flip;

    genvar col;
    generate
        for (col = 0; col < DATA_BITS; col = col + 1) begin : g_col
            localparam [CHECK_BITS-1:0] COLUMN = column(col);
            assign flip[col] = (syndrome == COLUMN);
        end
    endgenerate

    // When the data bits take every odd column of weight three or more, each
    // odd syndrome names a bit, so its parity alone tells single from double
    // errors and keeps the column decode off the error flags
    localparam FULL_CODE = (DATA_BITS == (1 << (CHECK_BITS - 1)) - CHECK_BITS);

    generate
        if (FULL_CODE) begin : g_full
            assign single_error = ^syndrome;
            assign double_error = (syndrome != {CHECK_BITS{1'b0}}) & ~(^syndrome);
        end else begin : g_partial
            // A syndrome of weight one is a flipped check bit; any other
            // nonzero syndrome that names no column is uncorrectable
            wire check_bit_error = (syndrome != {CHECK_BITS{1'b0}}) &
                                   ((syndrome & (syndrome - 1'b1)) == {CHECK_BITS{1'b0}});

            assign single_error = (|flip) | check_bit_error;
            assign double_error = (syndrome != {CHECK_BITS{1'b0}}) & ~single_error;
        end
    endgenerate

    assign corrected = data ^ flip;

endmodule
