// ============================================================================
// rsr_compact_merge.v
// Joins two packed byte groups into one
// ============================================================================

module rsr_compact_merge #(
    parameter BYTES      = 4,
    parameter COUNT_BITS = 3
) (
    input  wire [8*BYTES-1:0]    lower,
    input  wire [COUNT_BITS-1:0] lower_count,
    input  wire [8*BYTES-1:0]    upper,
    output wire [16*BYTES-1:0]   joined
);

    // Bytes of the lower group above its count are zero
    wire [16*BYTES-1:0] shifted = {{8*BYTES{1'b0}}, upper} << {lower_count, 3'b000};

    assign joined = {{8*BYTES{1'b0}}, lower} | shifted;

endmodule
