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
    output wire          chan_tlast,
    output wire [13:0]   chan_tuser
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

    // eng_tready has a register of its own at the pin, and accept_q, which
    // holds the same value, serves the slice
    always @(posedge clk) begin
        if (!reset_n) begin
            chan_tvalid <= 1'b0;
            spare_valid <= 1'b0;
            accept_q    <= 1'b0;
            eng_tready  <= 1'b0;
        end else begin
            chan_tvalid <= chan_tready ? beat_held : (chan_tvalid | beat_held);
            spare_valid <= chan_tready ? 1'b0 : spare_after;
            accept_q    <= chan_tready ? 1'b1 : ~spare_after;
            eng_tready  <= chan_tready ? 1'b1 : ~spare_after;
        end
    end

    // ------------------------------------------------------------------------
    // Waits at the pins
    // ------------------------------------------------------------------------

    // Each beat's wait counts the cycles since it could first have been
    // offered, that is from the cycle after it was taken at the pins, and
    // saturates at 16. The partition starts the age of a beat that it takes
    // from the wait of the offered beat, and it cannot see the spare beat,
    // so it gets that beat's tag and a flag once it is 15 cycles old. The
    // partition registers the flag before use, so it acts at 16.
    reg  [4:0] offered_wait;
    reg  [4:0] spare_wait;
    reg        spare_late;

    wire [4:0] offered_wait_up = offered_wait + {4'd0, offered_wait != 5'd16};
    wire [4:0] spare_wait_up   = spare_wait + {4'd0, spare_wait != 5'd16};
    wire [4:0] wait_loaded     = spare_valid ? spare_wait_up : 5'd0;
    wire       spare_late_up   = spare_valid & (spare_wait >= 5'd14);

    always @(posedge clk) begin
        if (!reset_n) begin
            offered_wait <= 5'd0;
            spare_wait   <= 5'd0;
            spare_late   <= 1'b0;
        end else begin
            offered_wait <= chan_tready ? wait_loaded : (chan_tvalid ? offered_wait_up : wait_loaded);
            spare_wait   <= wait_loaded;
            spare_late   <= chan_tready ? 1'b0 : spare_late_up;
        end
    end

    assign chan_tuser = {spare_beat[295:288], spare_late, offered_wait};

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
