// ============================================================================
// rsr_staging_encode.v
// Check bits and flags of a staging half line
// ============================================================================

module rsr_staging_encode (
    input  wire [255:0] data,
    input  wire         empty,
    output wire [289:0] word
);

    // The poisoned flag has no source and is written as 0
    wire       poisoned = 1'b0;
    wire [7:0] check0;
    wire [7:0] check1;
    wire [7:0] check2;
    wire [7:0] check3;

    rsr_secded_encode #(.DATA_BITS(65), .CHECK_BITS(8)) u_code0 (
        .data  ({empty, data[63:0]}),
        .check (check0)
    );

    rsr_secded_encode #(.DATA_BITS(65), .CHECK_BITS(8)) u_code1 (
        .data  ({poisoned, data[127:64]}),
        .check (check1)
    );

    rsr_secded_encode #(.DATA_BITS(64), .CHECK_BITS(8)) u_code2 (
        .data  (data[191:128]),
        .check (check2)
    );

    rsr_secded_encode #(.DATA_BITS(64), .CHECK_BITS(8)) u_code3 (
        .data  (data[255:192]),
        .check (check3)
    );

    assign word = {poisoned, empty, check3, check2, check1, check0, data};

endmodule
