// ============================================================================
// rsr_rr_arbiter.v
// Eight-way round-robin arbiter
// ============================================================================

module rsr_rr_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] request,
    output wire [7:0] grant
);

    // ------------------------------------------------------------------------
    // Priority pick
    // ------------------------------------------------------------------------

    // Requesters above the last grant go first. The masked and the full
    // request are searched as one 16-bit vector, masked half first.
    reg  [7:0]  above_last;
    wire [15:0] search = {request, request & above_last};

    reg [15:0] below;
    reg [15:0] first;
    integer    k;

    always @(*) begin
        below[0] = 1'b0;
        for (k = 1; k < 16; k = k + 1) begin
            below[k] = below[k-1] || search[k-1];
        end
        first = search & ~below;
    end

    assign grant = first[15:8] | first[7:0];

    // ------------------------------------------------------------------------
    // Pointer update
    // ------------------------------------------------------------------------

    // The bits above the grant are the prefix OR of the half that it was
    // picked from, which avoids waiting for the one-hot grant.
    wire       masked_hit  = below[8];
    wire [7:0] above_grant = masked_hit ? below[7:0] : below[15:8];

    always @(posedge clk) begin
        if (!rst_n) begin
            above_last <= 8'h00;
        end else if (|request) begin
            above_last <= above_grant;
        end
    end

endmodule
