// ============================================================================
// rsr_secded_syndrome.v
// SEC-DED syndrome of a stored word
// ============================================================================

module rsr_secded_syndrome #(
    parameter DATA_BITS  = 57,
    parameter CHECK_BITS = 7
) (
    input  wire [DATA_BITS-1:0]  data,
    input  wire [CHECK_BITS-1:0] check,
    output wire [CHECK_BITS-1:0] syndrome
);

    wire [CHECK_BITS-1:0] expected;

    rsr_secded_encode #(
        .DATA_BITS  (DATA_BITS),
        .CHECK_BITS (CHECK_BITS)
    ) u_encode (
        .data  (data),
        .check (expected)
    );

    assign syndrome = expected ^ check;

endmodule
