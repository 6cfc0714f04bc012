// ============================================================================
// rsr_xbar_lane.v
// One crossbar lane, eight channels to four ports
// ============================================================================

module rsr_xbar_lane #(
    parameter WIDTH    = 77,
    parameter CHAN_LSB = 73,
    parameter DEPTH    = 4
) (
    input  wire                   clk,
    input  wire [3:0]             row_rst_n,
    input  wire                   middle_rst_n,
    input  wire                   test_mode,
    input  wire [3:0]             link_up,

    input  wire [7:0]             in_valid,
    input  wire [15:0]            in_port,
    input  wire [8*WIDTH-1:0]     in_flit,
    output wire [7:0]             in_credit,

    input  wire [3:0]             mesh_credit,
    output wire [3:0]             out_valid,
    output wire [4*(WIDTH+3)-1:0] out_flit
);

    localparam FLIT = WIDTH + 3;

    integer c;
    integer p;

    // ------------------------------------------------------------------------
    // Input queues
    // ------------------------------------------------------------------------

    // Queues 2r and 2r+1 stand at row r, beside the partitions' pins.
    wire [31:0]        head_request;
    wire [31:0]        second_request;
    wire [8*WIDTH-1:0] head_flit;
    wire [8*WIDTH-1:0] second_flit;
    reg  [7:0]         pop_q;

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : g_queue
            rsr_xbar_queue #(
                .WIDTH (WIDTH),
                .DEPTH (DEPTH)
            ) u_queue (
                .clk            (clk),
                .rst_n          (row_rst_n[q/2]),
                .test_mode      (test_mode),
                .push           (in_valid[q]),
                .push_port      (in_port[2*q +: 2]),
                .push_flit      (in_flit[WIDTH*q +: WIDTH]),
                .pop            (pop_q[q]),
                .credit         (in_credit[q]),
                .head_request   (head_request[4*q +: 4]),
                .second_request (second_request[4*q +: 4]),
                .head_flit      (head_flit[WIDTH*q +: WIDTH]),
                .second_flit    (second_flit[WIDTH*q +: WIDTH])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Mesh credit pulses
    // ------------------------------------------------------------------------

    // Sampled at the port's own row, beside its pins.
    reg [3:0] credit_pulse;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_pulse
            always @(posedge clk) begin
                if (!row_rst_n[e]) begin
                    credit_pulse[e] <= 1'b0;
                end else begin
                    credit_pulse[e] <= mesh_credit[e] & link_up[e];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Mesh credit counters
    // ------------------------------------------------------------------------

    // A flit sent at an edge is taken off the count one cycle later, from
    // its own register, so the count never waits for the requests of the
    // far rows. The mesh pulse comes from the port's row, so the count and
    // the room are prepared for both of its values and it only selects.
    // Only the available bit sees this cycle's send, in its last gate.
    // While it lags, the count can reach 32.
    reg  [23:0] credit_count;
    reg  [3:0]  sent_q;
    reg  [3:0]  available;
    wire [3:0]  send;
    reg  [23:0] count_held;
    reg  [23:0] count_raised;
    reg  [23:0] count_next;
    reg  [3:0]  two_left;
    reg  [3:0]  one_left;

    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            count_held[6*p +: 6]   = credit_count[6*p +: 6] - {5'd0, sent_q[p]};
            count_raised[6*p +: 6] = count_held[6*p +: 6] + 6'd1;
            count_next[6*p +: 6]   = credit_pulse[p] ? count_raised[6*p +: 6] : count_held[6*p +: 6];
            two_left[p]            = credit_pulse[p] ? (count_held[6*p +: 6] != 6'd0) : (count_held[6*p +: 6] >= 6'd2);
            one_left[p]            = credit_pulse[p] ? (count_held[6*p +: 6] == 6'd0) : (count_held[6*p +: 6] == 6'd1);
        end
    end

    always @(posedge clk) begin
        if (!middle_rst_n) begin
            credit_count <= 24'd0;
            sent_q       <= 4'b0000;
            available    <= 4'b0000;
        end else begin
            for (p = 0; p < 4; p = p + 1) begin
                if (!link_up[p]) begin
                    credit_count[6*p +: 6] <= 6'd0;
                    sent_q[p]              <= 1'b0;
                    available[p]           <= 1'b0;
                end else begin
                    credit_count[6*p +: 6] <= count_next[6*p +: 6];
                    sent_q[p]              <= send[p];
                    available[p]           <= two_left[p] || (one_left[p] && !send[p]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------------

    // The arbiters stand in the middle of the strip, at most a row and a
    // half from any queue, and see each queue's requests one cycle late. A
    // queue granted at the last edge has not yet removed its head, so its
    // second entry requests in its place. That choice is made by its own
    // copy of the pop register, which stays beside the arbiters, while the
    // pop register itself drives the queue a row or more away.
    wire [31:0] port_grant;
    reg  [7:0]  popped_q;

    genvar a;
    generate
        for (a = 0; a < 4; a = a + 1) begin : g_port
            wire [7:0] request;

            genvar r;
            for (r = 0; r < 8; r = r + 1) begin : g_request
                assign request[r] = (popped_q[r] ? second_request[4*r + a] : head_request[4*r + a]) && available[a];
            end

            rsr_rr_arbiter u_arbiter (
                .clk     (clk),
                .rst_n   (middle_rst_n),
                .request (request),
                .grant   (port_grant[8*a +: 8])
            );

            assign send[a] = |request;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grant registers
    // ------------------------------------------------------------------------

    // A third copy of the pop chooses the candidate flits, so that their
    // wide select does not load the requests.
    reg [31:0] grant_q;
    reg [7:0]  pop_next;
    reg [7:0]  take_second_q;

    always @(*) begin
        pop_next = 8'h00;
        for (p = 0; p < 4; p = p + 1) begin
            pop_next = pop_next | port_grant[8*p +: 8];
        end
    end

    always @(posedge clk) begin
        if (!middle_rst_n) begin
            grant_q       <= 32'd0;
            pop_q         <= 8'h00;
            popped_q      <= 8'h00;
            take_second_q <= 8'h00;
        end else begin
            grant_q       <= port_grant;
            pop_q         <= pop_next;
            popped_q      <= pop_next;
            take_second_q <= pop_next;
        end
    end

    // ------------------------------------------------------------------------
    // Candidate registers
    // ------------------------------------------------------------------------

    // While the arbitration runs, each queue's candidate flit is copied into
    // a register in the middle of the strip, beside the grants. It is the
    // flit that a grant at this edge takes: the head, or the second flit
    // when the queue's grant of the last edge has not yet reached it. The
    // port register then selects among eight registers that stand next to
    // its grants, and the long wire to the row of the port follows the
    // select.
    reg [8*WIDTH-1:0] candidate_flit;

    always @(posedge clk) begin
        for (c = 0; c < 8; c = c + 1) begin
            candidate_flit[WIDTH*c +: WIDTH] <= take_second_q[c] ? second_flit[WIDTH*c +: WIDTH] : head_flit[WIDTH*c +: WIDTH];
        end
    end

    // ------------------------------------------------------------------------
    // Port select
    // ------------------------------------------------------------------------

    // The flit is an AND-OR of the granted candidates, so it is 0 in any
    // cycle without a grant.
    reg [4*WIDTH-1:0] selected_flit;
    reg [11:0]        selected_channel;

    always @(*) begin
        selected_flit    = {4*WIDTH{1'b0}};
        selected_channel = 12'd0;
        for (p = 0; p < 4; p = p + 1) begin
            for (c = 0; c < 8; c = c + 1) begin
                selected_flit[WIDTH*p +: WIDTH] = selected_flit[WIDTH*p +: WIDTH] | ({WIDTH{grant_q[8*p + c]}} & candidate_flit[WIDTH*c +: WIDTH]);
                selected_channel[3*p +: 3]      = selected_channel[3*p +: 3] | ({3{grant_q[8*p + c]}} & c[2:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // The channel number fills txnid[11:9] at CHAN_LSB of the mesh flit.
    genvar o;
    generate
        for (o = 0; o < 4; o = o + 1) begin : g_output
            wire [FLIT-1:0] port_flit;
            reg  [FLIT-1:0] flit_q;
            reg             valid_q;

            if (CHAN_LSB < WIDTH) begin : g_middle
                assign port_flit = {selected_flit[WIDTH*o + CHAN_LSB +: WIDTH - CHAN_LSB],
                                    selected_channel[3*o +: 3],
                                    selected_flit[WIDTH*o +: CHAN_LSB]};
            end else begin : g_top
                assign port_flit = {selected_channel[3*o +: 3],
                                    selected_flit[WIDTH*o +: WIDTH]};
            end

            always @(posedge clk) begin
                if (!row_rst_n[o]) begin
                    valid_q <= 1'b0;
                end else begin
                    valid_q <= |grant_q[8*o +: 8];
                end
            end

            always @(posedge clk) begin
                flit_q <= port_flit;
            end

            assign out_valid[o]             = valid_q;
            assign out_flit[FLIT*o +: FLIT] = flit_q;
        end
    endgenerate

endmodule
