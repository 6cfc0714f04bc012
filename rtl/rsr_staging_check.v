// ============================================================================
// rsr_staging_check.v
// Syndrome register and correction of a staging read
// ============================================================================

module rsr_staging_check #(
    parameter FLAG_STAGE = 0
) (
    input  wire         clk,
    input  wire [289:0] word,
    output wire [255:0] data,
    output wire         empty,
    output wire         single_error,
    output wire         double_error
);

    // ------------------------------------------------------------------------
    // Syndromes, registered
    // ------------------------------------------------------------------------

    wire [7:0] syndrome0;
    wire [7:0] syndrome1;
    wire [7:0] syndrome2;
    wire [7:0] syndrome3;

    rsr_secded_syndrome #(.DATA_BITS(65), .CHECK_BITS(8)) u_syndrome0 (
        .data     ({word[288], word[63:0]}),
        .check    (word[263:256]),
        .syndrome (syndrome0)
    );

    rsr_secded_syndrome #(.DATA_BITS(65), .CHECK_BITS(8)) u_syndrome1 (
        .data     ({word[289], word[127:64]}),
        .check    (word[271:264]),
        .syndrome (syndrome1)
    );

    rsr_secded_syndrome #(.DATA_BITS(64), .CHECK_BITS(8)) u_syndrome2 (
        .data     (word[191:128]),
        .check    (word[279:272]),
        .syndrome (syndrome2)
    );

    rsr_secded_syndrome #(.DATA_BITS(64), .CHECK_BITS(8)) u_syndrome3 (
        .data     (word[255:192]),
        .check    (word[287:280]),
        .syndrome (syndrome3)
    );

    // The syndromes are held twice, once for the correction of the data bits
    // and once for the error flags, because the 290 column decodes would
    // otherwise buffer the flag path by about 100 ps
    reg [255:0] data_q;
    reg [31:0]  syndrome_q;
    reg [1:0]   flag_bits_q;
    reg [31:0]  flag_syndrome_q;

    always @(posedge clk) begin
        data_q          <= word[255:0];
        syndrome_q      <= {syndrome3, syndrome2, syndrome1, syndrome0};
        flag_bits_q     <= word[289:288];
        flag_syndrome_q <= {syndrome3, syndrome2, syndrome1, syndrome0};
    end

    // ------------------------------------------------------------------------
    // Correction
    // ------------------------------------------------------------------------

    // The flag bits take the last columns of the two lower codes, so the
    // data bits decode the same without them
    rsr_secded_correct #(.DATA_BITS(64), .CHECK_BITS(8)) u_correct0 (
        .data         (data_q[63:0]),
        .syndrome     (syndrome_q[7:0]),
        .corrected    (data[63:0]),
        .single_error (),
        .double_error ()
    );

    rsr_secded_correct #(.DATA_BITS(64), .CHECK_BITS(8)) u_correct1 (
        .data         (data_q[127:64]),
        .syndrome     (syndrome_q[15:8]),
        .corrected    (data[127:64]),
        .single_error (),
        .double_error ()
    );

    rsr_secded_correct #(.DATA_BITS(64), .CHECK_BITS(8)) u_correct2 (
        .data         (data_q[191:128]),
        .syndrome     (syndrome_q[23:16]),
        .corrected    (data[191:128]),
        .single_error (),
        .double_error ()
    );

    rsr_secded_correct #(.DATA_BITS(64), .CHECK_BITS(8)) u_correct3 (
        .data         (data_q[255:192]),
        .syndrome     (syndrome_q[31:24]),
        .corrected    (data[255:192]),
        .single_error (),
        .double_error ()
    );

    // ------------------------------------------------------------------------
    // Error flags
    // ------------------------------------------------------------------------

    wire [64:0] flag_corrected0;
    wire [64:0] flag_corrected1;
    wire [3:0]  single;
    wire [3:0]  double;

    rsr_secded_correct #(.DATA_BITS(65), .CHECK_BITS(8)) u_flags0 (
        .data         ({flag_bits_q[0], 64'd0}),
        .syndrome     (flag_syndrome_q[7:0]),
        .corrected    (flag_corrected0),
        .single_error (single[0]),
        .double_error (double[0])
    );

    rsr_secded_correct #(.DATA_BITS(65), .CHECK_BITS(8)) u_flags1 (
        .data         ({flag_bits_q[1], 64'd0}),
        .syndrome     (flag_syndrome_q[15:8]),
        .corrected    (flag_corrected1),
        .single_error (single[1]),
        .double_error (double[1])
    );

    rsr_secded_correct #(.DATA_BITS(64), .CHECK_BITS(8)) u_flags2 (
        .data         (64'd0),
        .syndrome     (flag_syndrome_q[23:16]),
        .corrected    (),
        .single_error (single[2]),
        .double_error (double[2])
    );

    rsr_secded_correct #(.DATA_BITS(64), .CHECK_BITS(8)) u_flags3 (
        .data         (64'd0),
        .syndrome     (flag_syndrome_q[31:24]),
        .corrected    (),
        .single_error (single[3]),
        .double_error (double[3])
    );

    // A poisoned half counts as uncorrectable
    wire single_any = |single;
    wire double_any = (|double) | flag_corrected1[64];

    assign empty = flag_corrected0[64];

    // With FLAG_STAGE set, the error flags leave one cycle after the data
    generate
        if (FLAG_STAGE) begin : g_flag_stage
            reg single_q;
            reg double_q;

            always @(posedge clk) begin
                single_q <= single_any;
                double_q <= double_any;
            end

            assign single_error = single_q;
            assign double_error = double_q;
        end else begin : g_flag_direct
            assign single_error = single_any;
            assign double_error = double_any;
        end
    endgenerate

endmodule
