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
    output wire [WIDTH-1:0] read_flit
);

    // ------------------------------------------------------------------------
    // Storage entries
    // ------------------------------------------------------------------------

    // Pointers are one-hot, so that every entry read is a plain AND-OR.
    reg [DEPTH-1:0] write_select;
    reg [DEPTH-1:0] read_select;

    wire [WIDTH+1:0] stored_word [0:DEPTH-1];

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH+1:0] word;

            rsr_clock_gate u_gate (
                .clk       (clk),
                .enable    (push && write_select[i]),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {push_port, push_flit};
            end

            assign stored_word[i] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // The pop is the grant register of the arbitration, one cycle of wire
    // away, and is applied at the next edge. Occupancy is a thermometer
    // code, bit n set while more than n flits are held.
    reg [DEPTH-1:0] filled;
    reg             credit_q;

    wire [DEPTH-1:0] second_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    wire [DEPTH-1:0] third_select  = {read_select[DEPTH-3:0], read_select[DEPTH-1:DEPTH-2]};
    wire [DEPTH-1:0] left_after    = pop ? {1'b0, filled[DEPTH-1:1]} : filled;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
            filled       <= {DEPTH{1'b0}};
            credit_q     <= 1'b0;
        end else begin
            if (push) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (pop) begin
                read_select <= second_select;
            end
            filled   <= push ? {left_after[DEPTH-2:0], 1'b1} : left_after;
            credit_q <= pop;
        end
    end

    // The credit is registered here, beside the partition's pins, because
    // the grant comes from the middle of the crossbar strip.
    assign credit = credit_q;

    // ------------------------------------------------------------------------
    // Head requests
    // ------------------------------------------------------------------------

    reg [1:0]       head_port;
    reg [1:0]       second_port;
    reg [1:0]       third_port;
    reg [WIDTH-1:0] second_word;
    integer         k;

    always @(*) begin
        head_port   = 2'b00;
        second_port = 2'b00;
        third_port  = 2'b00;
        second_word = {WIDTH{1'b0}};
        for (k = 0; k < DEPTH; k = k + 1) begin
            head_port   = head_port | ({2{read_select[k]}} & stored_word[k][WIDTH+1:WIDTH]);
            second_port = second_port | ({2{second_select[k]}} & stored_word[k][WIDTH+1:WIDTH]);
            third_port  = third_port | ({2{third_select[k]}} & stored_word[k][WIDTH+1:WIDTH]);
            second_word = second_word | ({WIDTH{second_select[k]}} & stored_word[k][WIDTH-1:0]);
        end
    end

    // Ports of the first two entries after this edge. A flit pushed now
    // lands behind the entries that are left. The push comes from the far
    // side of a partition, so the reset and the choice between a stored
    // entry and the push are folded into enables ahead of it, and the push
    // and its port pass a single gate to the register.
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

    // ------------------------------------------------------------------------
    // Head register
    // ------------------------------------------------------------------------

    // The head after every pop that has arrived, which is the entry that
    // the grant register now holds, kept in a register of its own. The read
    // select fans out to every bit of the entries, and the head is gathered
    // in the middle of the strip, so the two would not fit in one cycle.
    // The register is loaded on a pop and while the queue is empty. The
    // second entry is taken when one is held, and otherwise the flit pushed
    // at this edge, which is the new head when there is one.
    wire             head_clk;
    reg  [WIDTH-1:0] head_word;

    rsr_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (pop || !filled[0]),
        .test_mode (test_mode),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        head_word <= filled[1] ? second_word : push_flit;
    end

    assign read_flit = head_word;

endmodule
