// ============================================================================
// rsr_dispatch.v
// Job open decode and per-channel open queues
// ============================================================================

module rsr_dispatch (
    input  wire         clk,
    input  wire [3:0]   row_rst_n,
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
    // Resets
    // ------------------------------------------------------------------------

    // Registered once more beside the logic that each one serves: the pins
    // between rows 1 and 2, one pair register per two rows, and each row's
    // queues. Every register leaves reset at the same edge as the partitions.
    reg       pin_reset_q;
    reg [1:0] pair_reset_q;
    reg [3:0] row_reset_q;

    always @(posedge clk) begin
        pin_reset_q  <= row_rst_n[1];
        pair_reset_q <= {row_rst_n[2], row_rst_n[1]};
        row_reset_q  <= row_rst_n;
    end

    wire       pin_reset_n  = pin_reset_q | test_mode;
    wire [1:0] pair_reset_n = pair_reset_q | {2{test_mode}};
    wire [3:0] row_reset_n  = row_reset_q | {4{test_mode}};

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
        if (!pin_reset_n) begin
            input_push <= 8'h00;
        end else begin
            input_push <= (dsp_valid && ready_q) ? (8'h01 << dsp_data[2:0]) : 8'h00;
        end
    end

    always @(posedge clk) begin
        input_word <= dsp_data[67:3];
    end

    // ------------------------------------------------------------------------
    // Pair registers
    // ------------------------------------------------------------------------

    // One stage for rows 0 and 1 and one for rows 2 and 3, half-way between
    // the pins and the queues that they feed.
    reg [3:0]  pair_push [0:1];
    reg [64:0] pair_word [0:1];

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_pair
            always @(posedge clk) begin
                if (!pair_reset_n[h]) begin
                    pair_push[h] <= 4'h0;
                end else begin
                    pair_push[h] <= input_push[4*h +: 4];
                end
            end

            always @(posedge clk) begin
                pair_word[h] <= input_word;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Open queues
    // ------------------------------------------------------------------------

    wire [7:0] taken;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_queue
            rsr_dispatch_queue u_queue (
                .clk       (clk),
                .rst_n     (row_reset_n[c/2]),
                .test_mode (test_mode),
                .push      (pair_push[c/4][c%4]),
                .push_word (pair_word[c/4]),
                .job_valid (job_valid[c]),
                .job_tag   (job_tag[8*c +: 8]),
                .job_entry (job_entry[57*c +: 57]),
                .job_ready (job_ready[c]),
                .taken     (taken[c])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // Each channel's opens are counted at the pins from the input register
    // until the queue reports them taken, so the count covers the pair stage
    // and both wires. Ready needs two free entries of five after this cycle:
    // one for a word now in flight at the pins and one for the next cycle.
    // The taken bit comes from the far end of the strip, so the count and
    // the room are prepared for both of its values and it only selects. The
    // count is a thermometer code, bit n set while more than n opens are
    // counted, so that no adder carries the taken bit.
    reg  [6:0]  occupancy [0:7];
    reg  [7:0]  room;
    wire [55:0] occupancy_kept;
    wire [55:0] occupancy_taken;
    wire [7:0]  room_kept;
    wire [7:0]  room_taken;

    generate
        for (c = 0; c < 8; c = c + 1) begin : g_count
            assign occupancy_kept[7*c +: 7]  = input_push[c] ? {occupancy[c][5:0], 1'b1} : occupancy[c];
            assign occupancy_taken[7*c +: 7] = {1'b0, occupancy_kept[7*c+1 +: 6]};
            assign room_kept[c]              = !occupancy_kept[7*c + 3];
            assign room_taken[c]             = !occupancy_kept[7*c + 4];

            always @(posedge clk) begin
                if (!pin_reset_n) begin
                    occupancy[c] <= 7'd0;
                end else begin
                    occupancy[c] <= taken[c] ? occupancy_taken[7*c +: 7] : occupancy_kept[7*c +: 7];
                end
            end

            always @(*) begin
                room[c] = taken[c] ? room_taken[c] : room_kept[c];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Link ready
    // ------------------------------------------------------------------------

    // Ready rises one cycle after reset, when the partitions, which register
    // their reset inside, have left it too.
    reg started;

    always @(posedge clk) begin
        if (!pin_reset_n) begin
            started <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            started <= 1'b1;
            ready_q <= started && &room;
        end
    end

    assign dsp_ready = ready_q;

endmodule
