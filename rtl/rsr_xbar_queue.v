// ============================================================================
// rsr_xbar_queue.v
// Crossbar input queue of one lane
// ============================================================================

module rsr_xbar_queue #(
    parameter WIDTH = 77,
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,

    input  wire             push,
    input  wire [1:0]       push_port,
    input  wire [WIDTH-1:0] push_flit,

    input  wire             pop,
    output wire             credit,
    output wire [3:0]       head_request,
    output wire [3:0]       second_request,
    output wire [WIDTH-1:0] head_flit,
    output wire [WIDTH-1:0] second_flit
);

    localparam BACK = DEPTH - 2;

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // The pop is the grant register of the arbitration, one cycle of wire
    // away, and is applied at the next edge. Occupancy is a thermometer
    // code, bit n set while more than n flits are held. The first two flits
    // stand in registers of their own and the rest in the back entries.
    reg  [DEPTH-1:0] filled;
    reg              credit_q;

    wire [DEPTH-1:0] left_after = pop ? {1'b0, filled[DEPTH-1:1]} : filled;
    wire             push_back  = push && left_after[1];
    wire             pop_back   = pop && filled[2];

    always @(posedge clk) begin
        if (!rst_n) begin
            filled   <= {DEPTH{1'b0}};
            credit_q <= 1'b0;
        end else begin
            filled   <= push ? {left_after[DEPTH-2:0], 1'b1} : left_after;
            credit_q <= pop;
        end
    end

    // The credit is registered here, beside the partition's pins, because
    // the grant comes from the middle of the crossbar strip.
    assign credit = credit_q;

    // ------------------------------------------------------------------------
    // Back entries
    // ------------------------------------------------------------------------

    // Pointers are one-hot, so that the entry read is a plain AND-OR.
    reg [BACK-1:0] write_select;
    reg [BACK-1:0] read_select;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= {{(BACK-1){1'b0}}, 1'b1};
            read_select  <= {{(BACK-1){1'b0}}, 1'b1};
        end else begin
            if (push_back) begin
                write_select <= {write_select[BACK-2:0], write_select[BACK-1]};
            end
            if (pop_back) begin
                read_select <= {read_select[BACK-2:0], read_select[BACK-1]};
            end
        end
    end

    wire [WIDTH+1:0] back_word [0:BACK-1];

    genvar i;
    generate
        for (i = 0; i < BACK; i = i + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH+1:0] word;

            rsr_clock_gate u_gate (
                .clk       (clk),
                .enable    (push_back && write_select[i]),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {push_port, push_flit};
            end

            assign back_word[i] = word;
        end
    endgenerate

    reg [WIDTH+1:0] third_word;
    integer         k;

    always @(*) begin
        third_word = {(WIDTH+2){1'b0}};
        for (k = 0; k < BACK; k = k + 1) begin
            third_word = third_word | ({(WIDTH+2){read_select[k]}} & back_word[k]);
        end
    end

    // ------------------------------------------------------------------------
    // Head and second registers
    // ------------------------------------------------------------------------

    // Both are loaded through clock gates on a pop and while they are empty.
    // The head takes the second flit when one is held and otherwise the
    // flit pushed at this edge. The second takes the first back entry in
    // the same way. The crossbar copies one of the two towards the ports
    // while the arbitration runs, so neither may wait for a gather of the
    // entries.
    wire            head_clk;
    wire            second_clk;
    reg [WIDTH+1:0] head_word;
    reg [WIDTH+1:0] second_word;

    rsr_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (pop || !filled[0]),
        .test_mode (test_mode),
        .gated_clk (head_clk)
    );

    rsr_clock_gate u_second_gate (
        .clk       (clk),
        .enable    (pop || !filled[1]),
        .test_mode (test_mode),
        .gated_clk (second_clk)
    );

    always @(posedge head_clk) begin
        head_word <= filled[1] ? second_word : {push_port, push_flit};
    end

    always @(posedge second_clk) begin
        second_word <= filled[2] ? third_word : {push_port, push_flit};
    end

    assign head_flit   = head_word[WIDTH-1:0];
    assign second_flit = second_word[WIDTH-1:0];

    // ------------------------------------------------------------------------
    // Head requests
    // ------------------------------------------------------------------------

    // Ports of the first two flits after this edge. A flit pushed now
    // lands behind the flits that are left. The push comes from the far
    // side of a partition, so the reset and the choice between a stored
    // flit and the push are folded into enables ahead of it, and the push
    // and its port pass a single gate to the register.
    wire [1:0] head_port   = head_word[WIDTH+1:WIDTH];
    wire [1:0] second_port = second_word[WIDTH+1:WIDTH];
    wire [1:0] third_port  = third_word[WIDTH+1:WIDTH];

    wire [1:0] first_stored  = pop ? second_port : head_port;
    wire [1:0] second_stored = pop ? third_port : second_port;

    wire [3:0] first_kept  = 4'b0001 << first_stored;
    wire [3:0] second_kept = 4'b0001 << second_stored;
    wire [3:0] push_decode = 4'b0001 << push_port;

    wire keep_first  = rst_n && left_after[0];
    wire push_first  = rst_n && !left_after[0];
    wire keep_second = rst_n && left_after[1];
    wire push_second = rst_n && !left_after[1] && left_after[0];

    reg [3:0] head_request_q;
    reg [3:0] second_request_q;

    always @(posedge clk) begin
        head_request_q   <= ({4{keep_first}} & first_kept) | ({4{push_first && push}} & push_decode);
        second_request_q <= ({4{keep_second}} & second_kept) | ({4{push_second && push}} & push_decode);
    end

    // The arbitration takes the second request in place of the head while
    // its own grant of the last edge has not reached this queue.
    assign head_request   = head_request_q;
    assign second_request = second_request_q;

endmodule
