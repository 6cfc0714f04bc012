// ============================================================================
// rsr_rr_arbiter.v
// Eight-way round-robin arbiter in matrix form
// ============================================================================

module rsr_rr_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] request,
    output wire [7:0] grant
);

    // ------------------------------------------------------------------------
    // Priority matrix
    // ------------------------------------------------------------------------

    // For each pair j below i one register is set while requester j goes
    // before i. The round-robin order is kept as this matrix rather than a
    // pointer, so that a grant is a single AND-OR behind the request. After
    // a grant to g the order restarts at g + 1, so j goes before i unless
    // j <= g < i. Reset gives requester 0 the first turn.
    wire [63:0] precedes;
    wire [7:0]  blocked;

    genvar j;
    genvar i;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_row
            for (i = 0; i < 8; i = i + 1) begin : g_column
                if (j < i) begin : g_pair
                    reg first_q;

                    wire passed = |grant[i-1:j];

                    always @(posedge clk) begin
                        if (!rst_n) begin
                            first_q <= 1'b1;
                        end else if (|request) begin
                            first_q <= !passed;
                        end
                    end

                    assign precedes[8*j + i] = first_q;
                    assign precedes[8*i + j] = !first_q;
                end else if (j == i) begin : g_self
                    assign precedes[8*j + i] = 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_grant
            wire [7:0] ahead;

            for (i = 0; i < 8; i = i + 1) begin : g_ahead
                assign ahead[i] = request[i] & precedes[8*i + k];
            end

            assign blocked[k] = |ahead;
        end
    endgenerate

    assign grant = request & ~blocked;

endmodule
