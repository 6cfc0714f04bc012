// ============================================================================
// rsr_dispatch_queue.v
// Five-entry job open queue of one channel
// ============================================================================

module rsr_dispatch_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        push,
    input  wire [64:0] push_word,

    output wire        job_valid,
    output wire [7:0]  job_tag,
    output wire [56:0] job_entry,
    input  wire        job_ready,

    output wire        taken
);

    // ------------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------------

    // Four storage entries and the output register make the five entries
    // of the queue. The dispatcher counts the entries and never pushes into
    // a full queue.
    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg [2:0] count;
    reg       output_valid;
    reg       taken_q;

    // A word pushed into an empty queue goes on to the output register in
    // the same cycle. It is written into storage as well, and both pointers
    // pass it.
    wire take      = output_valid && job_ready;
    wire load_out  = ((count != 3'd0) || push) && (!output_valid || job_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
            output_valid  <= 1'b0;
            taken_q       <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (load_out) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count        <= count + {2'b00, push} - {2'b00, load_out};
            output_valid <= load_out || (output_valid && !take);
            taken_q      <= take;
        end
    end

    // Registered here and counted off at the dsp_ pins a cycle later.
    assign taken = taken_q;

    // ------------------------------------------------------------------------
    // Storage entries
    // ------------------------------------------------------------------------

    wire [64:0] stored_word [0:3];

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            wire       entry_clk;
            reg [64:0] word;

            rsr_clock_gate u_gate (
                .clk       (clk),
                .enable    (push && (write_pointer == i)),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= push_word;
            end

            assign stored_word[i] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    wire       output_clk;
    reg [64:0] output_word;

    rsr_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (load_out),
        .test_mode (test_mode),
        .gated_clk (output_clk)
    );

    wire [64:0] head_word = (count != 3'd0) ? stored_word[read_pointer] : push_word;

    always @(posedge output_clk) begin
        output_word <= head_word;
    end

    assign job_valid = output_valid;
    assign job_tag   = output_word[7:0];
    assign job_entry = output_word[64:8];

endmodule
