// ============================================================================
// rsr_xbar_queue.v
// Four-flit crossbar input queue of one lane
// ============================================================================

module rsr_xbar_queue #(
    parameter WIDTH = 77
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,

    input  wire             push,
    input  wire [1:0]       push_port,
    input  wire [WIDTH-1:0] push_flit,

    input  wire             pop,
    output wire             popped,
    output wire [3:0]       head_request,
    output wire [WIDTH-1:0] read_flit
);

    // ------------------------------------------------------------------------
    // Storage entries
    // ------------------------------------------------------------------------

    // Pointers are one-hot, so that every entry read is a plain AND-OR.
    reg [3:0] write_select;
    reg [3:0] read_select;

    wire [WIDTH+1:0] stored_word [0:3];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            wire             entry_clk;
            reg [WIDTH+1:0]  word;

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

    // A pop is registered and applied one cycle after its grant, which
    // keeps the arbitration off the pointer logic. Until then the request
    // of the entry behind the head stands for the queue. Occupancy is a
    // thermometer code, bit n set while more than n flits are held.
    reg       pop_q;
    reg [3:0] filled;
    reg [3:0] read_last;

    wire [3:0] second_select = {read_select[2:0], read_select[3]};
    wire [3:0] third_select  = {read_select[1:0], read_select[3:2]};
    wire [3:0] left_after    = pop_q ? {1'b0, filled[3:1]} : filled;

    always @(posedge clk) begin
        if (!rst_n) begin
            pop_q        <= 1'b0;
            write_select <= 4'b0001;
            read_select  <= 4'b0001;
            filled       <= 4'b0000;
            read_last    <= 4'b0000;
        end else begin
            pop_q <= pop;
            if (push) begin
                write_select <= {write_select[2:0], write_select[3]};
            end
            if (pop_q) begin
                read_select <= second_select;
            end
            filled    <= push ? {left_after[2:0], 1'b1} : left_after;
            read_last <= pop_q ? second_select : read_select;
        end
    end

    assign popped = pop_q;

    // ------------------------------------------------------------------------
    // Head requests
    // ------------------------------------------------------------------------

    reg [1:0]       head_port;
    reg [1:0]       second_port;
    reg [1:0]       third_port;
    reg [WIDTH-1:0] read_word;
    integer         k;

    always @(*) begin
        head_port   = 2'b00;
        second_port = 2'b00;
        third_port  = 2'b00;
        read_word   = {WIDTH{1'b0}};
        for (k = 0; k < 4; k = k + 1) begin
            head_port   = head_port | ({2{read_select[k]}} & stored_word[k][WIDTH+1:WIDTH]);
            second_port = second_port | ({2{second_select[k]}} & stored_word[k][WIDTH+1:WIDTH]);
            third_port  = third_port | ({2{third_select[k]}} & stored_word[k][WIDTH+1:WIDTH]);
            read_word   = read_word | ({WIDTH{read_last[k]}} & stored_word[k][WIDTH-1:0]);
        end
    end

    // Ports of the first two entries after this edge. A flit pushed now
    // lands behind the entries that are left.
    wire [1:0] first_stored  = pop_q ? second_port : head_port;
    wire [1:0] second_stored = pop_q ? third_port : second_port;

    wire       first_valid   = left_after[0] || push;
    wire [1:0] first_port    = left_after[0] ? first_stored : push_port;
    wire       second_valid  = left_after[1] || (left_after[0] && push);
    wire [1:0] second_next   = left_after[1] ? second_stored : push_port;

    reg [3:0] head_request_q;
    reg [3:0] second_request_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_request_q   <= 4'b0000;
            second_request_q <= 4'b0000;
        end else begin
            head_request_q   <= first_valid ? (4'b0001 << first_port) : 4'b0000;
            second_request_q <= second_valid ? (4'b0001 << second_next) : 4'b0000;
        end
    end

    // A head granted in the last cycle is still in the queue, so the entry
    // behind it requests in its place.
    assign head_request = pop_q ? second_request_q : head_request_q;

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // The entry granted at the last edge. Its slot cannot be written again
    // before this read, because its credit reaches the partition only now.
    assign read_flit = read_word;

endmodule
