// ============================================================================
// rsr_engine_slice.v
// Engine channel register slice in the west strip
// ============================================================================

module rsr_engine_slice (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,

    // Engine pins
    input  wire          eng_tvalid,
    output reg           eng_tready,
    input  wire [255:0]  eng_tdata,
    input  wire [31:0]   eng_tkeep,
    input  wire [7:0]    eng_tid,
    input  wire          eng_tlast,

    // Partition ingress
    output reg           chan_tvalid,
    input  wire          chan_tready,
    output wire [255:0]  chan_tdata,
    output wire [31:0]   chan_tkeep,
    output wire [7:0]    chan_tid,
    output wire          chan_tlast
);

    // ------------------------------------------------------------------------
    // Reset, registered once and held off in test mode
    // ------------------------------------------------------------------------

    reg  reset_q;

    always @(posedge clk) begin
        reset_q <= rst_n;
    end

    wire reset_n = reset_q | test_mode;

    // ------------------------------------------------------------------------
    // Beat registers
    // ------------------------------------------------------------------------

    // The output register drives the partition. The spare register takes the
    // beat that the engine sends in the cycle in which the partition stalls
    // the output register, because eng_tready is registered and cannot fall
    // in that cycle. Both are loaded from the pins.
    reg          accept_q;
    reg          spare_valid;
    reg  [296:0] spare_beat;
    reg  [296:0] output_beat;

    wire [296:0] pin_beat = {eng_tlast, eng_tid, eng_tkeep, eng_tdata};
    wire         advance  = ~chan_tvalid | chan_tready;
    wire         spare_clk;
    wire         output_clk;

    // The spare register is loaded in every cycle in which tready is high,
    // with or without a beat, which keeps eng_tvalid off its clock gate.
    rsr_clock_gate u_spare_gate (
        .clk       (clk),
        .enable    (accept_q),
        .test_mode (test_mode),
        .gated_clk (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_beat <= pin_beat;
    end

    rsr_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (advance),
        .test_mode (test_mode),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        output_beat <= spare_valid ? spare_beat : pin_beat;
    end

    assign chan_tdata = output_beat[255:0];
    assign chan_tkeep = output_beat[287:256];
    assign chan_tid   = output_beat[295:288];
    assign chan_tlast = output_beat[296];

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // chan_tready is the last select of every update, because column B's
    // ready arrives late in the cycle through the column-A feedthrough. A
    // held beat is one in the spare register or one taken at the pins now.
    wire beat_held   = spare_valid | (eng_tvalid & accept_q);
    wire spare_after = chan_tvalid & beat_held;

    // Refusals of the beat offered, counted to three
    reg  [1:0] refusals;
    wire       refused_long = (refusals == 2'd3);
    wire [1:0] refusals_up  = refusals + {1'b0, ~refused_long};

    // tready falls after every refusal, so the spare register is loaded only
    // in the cycle after the first one, and the partition can tell the age
    // of every beat from its own ready. After a refusal of three cycles or
    // more, no beat is taken while the spare register's beat is offered, so
    // that an old beat never stands in front of a new one.
    wire ready_accepted = ~(spare_valid & refused_long);
    wire ready_refused  = ~chan_tvalid;

    // eng_tready has a register of its own at the pin, and accept_q, which
    // holds the same value, serves the slice
    always @(posedge clk) begin
        if (!reset_n) begin
            chan_tvalid <= 1'b0;
            spare_valid <= 1'b0;
            accept_q    <= 1'b0;
            eng_tready  <= 1'b0;
            refusals    <= 2'd0;
        end else begin
            chan_tvalid <= chan_tready ? beat_held : (chan_tvalid | beat_held);
            spare_valid <= chan_tready ? 1'b0 : spare_after;
            accept_q    <= chan_tready ? ready_accepted : ready_refused;
            eng_tready  <= chan_tready ? ready_accepted : ready_refused;
            refusals    <= chan_tready ? 2'd0 : (chan_tvalid ? refusals_up : 2'd0);
        end
    end

`ifndef SYNTHESIS
    // Simulation only: judged once reset has acted, so that a run from a
    // random start state does not read the registers before their reset
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
        end
    end

    // The spare register is never loaded over the beat that it holds, and
    // holds one only while the output register is stalled
    always @(posedge clk) begin
        if (reset_n && reset_seen) begin
            assert (!(spare_valid && accept_q));
            assert (!spare_valid || chan_tvalid);
        end
    end
`endif

endmodule
