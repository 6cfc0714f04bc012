// ============================================================================
// rsr_dispatch.v
// Job open decode and per-channel open queues
// ============================================================================

module rsr_dispatch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         dsp_valid,
    output wire         dsp_ready,
    input  wire [95:0]  dsp_data,

    output wire [7:0]   job_valid,
    output wire [63:0]  job_tag,
    output wire [455:0] job_entry,
    input  wire [7:0]   job_ready
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    // The word is loaded in every cycle and qualified by a one-hot push
    // per channel, so that the west-edge input path ends in plain
    // flip-flops and the queues see no channel decode.
    reg        ready_q;
    reg [7:0]  input_push;
    reg [64:0] input_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            input_push <= 8'h00;
        end else begin
            input_push <= (dsp_valid && ready_q) ? (8'h01 << dsp_data[2:0]) : 8'h00;
        end
    end

    always @(posedge clk) begin
        input_word <= dsp_data[67:3];
    end

    // ------------------------------------------------------------------------
    // Open queues
    // ------------------------------------------------------------------------

    wire [7:0] nearly_full;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_queue
            rsr_dispatch_queue u_queue (
                .clk         (clk),
                .rst_n       (rst_n),
                .test_mode   (test_mode),
                .push        (input_push[c]),
                .push_word   (input_word),
                .job_valid   (job_valid[c]),
                .job_tag     (job_tag[8*c +: 8]),
                .job_entry   (job_entry[57*c +: 57]),
                .job_ready   (job_ready[c]),
                .nearly_full (nearly_full[c])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Link ready
    // ------------------------------------------------------------------------

    // Ready is taken from the registered occupancy alone. One more open can
    // arrive before the register falls, which the spare entry absorbs. It
    // rises one cycle after reset, when the partitions, which register their
    // reset once more, have left it too.
    reg started;

    always @(posedge clk) begin
        if (!rst_n) begin
            started <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            started <= 1'b1;
            ready_q <= started && ~|nearly_full;
        end
    end

    assign dsp_ready = ready_q;

endmodule
