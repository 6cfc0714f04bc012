// ============================================================================
// rsr_publisher.v
// Reorder table and in-order release of completion records
// ============================================================================

module rsr_publisher (
    input  wire          clk,
    input  wire          rst_n,

    // Finished records
    input  wire          record_valid,
    input  wire [127:0]  record_data,
    input  wire [5:0]    record_core,
    input  wire [1:0]    record_level,
    input  wire [1:0]    record_port,
    input  wire [7:0]    record_job,
    output reg           release_busy,

    // Staging slot and write for the record
    input  wire          slot_available,
    input  wire [7:0]    slot_offer,
    output wire          slot_take,
    output wire          staging_valid,
    output wire [7:0]    staging_slot,
    output wire [255:0]  staging_data,
    input  wire          staging_ready,
    input  wire          staging_bank,

    // Marker behind the job's lines
    output reg           marker_valid,
    output reg  [7:0]    marker_slot,
    output reg  [7:0]    marker_job,

    // Freed entries, drained records, lost lines
    output wire          entry_free_valid,
    output wire [7:0]    entry_free_index,
    input  wire          drained_valid,
    input  wire [7:0]    drained_job,
    input  wire          job_error_valid,
    input  wire [7:0]    job_error_job,

    // Rings
    input  wire [255:0]  queue_base,
    input  wire [31:0]   queue_size,
    input  wire [127:0]  queue_head,
    output wire [127:0]  queue_tail,
    output reg  [31:0]   jobs_written,
    output reg  [7:0]    event_done,

    // Completion writes
    output reg           completion_valid,
    output reg  [76:0]   completion_flit,
    output reg  [1:0]    completion_port,
    output reg  [7:0]    completion_slot,
    output reg           completion_bank,
    output reg  [1:0]    completion_lane,
    output reg           completion_phase,
    output reg           completion_error,
    output reg  [2:0]    completion_queue,
    input  wire          completion_taken,
    input  wire          completion_done_valid,
    input  wire [2:0]    completion_done_queue,
    input  wire          completion_done_interrupt,

    // Error injection and reorder-word errors
    input  wire          inject_single,
    input  wire          inject_double,
    input  wire [5:0]    inject_index,
    output wire          inject_done,
    output reg           event_corrected,
    output reg           event_fatal
);

    integer q;

    // ------------------------------------------------------------------------
    // Record intake: slot, staging write, reorder word, marker
    // ------------------------------------------------------------------------

    wire release_read;
    wire record_take = record_valid & slot_available & staging_ready & ~release_read;

    assign slot_take     = record_take;
    assign staging_valid = record_take;
    assign staging_slot  = slot_offer;
    assign staging_data  = {128'd0, record_data};

    always @(posedge clk) begin
        if (!rst_n) begin
            marker_valid <= 1'b0;
        end else begin
            marker_valid <= record_take;
        end
    end

    always @(posedge clk) begin
        marker_slot <= slot_offer;
        marker_job  <= record_job;
    end

    // The reorder word is coded from registers and written in the first
    // cycle after the intake without a release read. While a read holds it
    // back, its entry is kept out of the pick, so it is never read before it
    // is written.
    reg         intake_held;
    reg  [7:0]  held_job;
    reg  [26:0] intake_fields;

    wire        intake_pending = marker_valid | intake_held;
    wire        intake_write   = intake_pending & ~release_read;
    wire [7:0]  intake_job     = intake_held ? held_job : marker_job;

    always @(posedge clk) begin
        if (!rst_n) begin
            intake_held <= 1'b0;
        end else begin
            intake_held <= intake_pending & release_read;
        end
    end

    always @(posedge clk) begin
        held_job <= intake_job;
        if (record_take) begin
            intake_fields <= {staging_bank, record_data[79:72], slot_offer, record_core, record_level,
                              record_port};
        end
    end

    // Reorder word: check bits, reserved zeros, body bank, sequence, slot,
    // core, level, port
    wire [6:0]  intake_check;

    rsr_secded_encode #(
        .DATA_BITS  (57),
        .CHECK_BITS (7)
    ) u_intake_encode (
        .data  ({30'd0, intake_fields}),
        .check (intake_check)
    );

    // The arming bits are registered here, away from the register block.
    // An armed error is cleared at its write, so a write in the next cycle,
    // before the register block has cleared, is left clean.
    reg        inject_armed;
    reg        inject_pair;
    reg  [5:0] inject_bit;

    always @(posedge clk) begin
        if (!rst_n) begin
            inject_armed <= 1'b0;
        end else begin
            inject_armed <= (inject_single | inject_double) & ~inject_done;
        end
    end

    always @(posedge clk) begin
        inject_pair <= inject_double;
        inject_bit  <= inject_index;
    end

    wire [63:0] inject_single_mask = 64'd1 << inject_bit;
    wire [63:0] inject_double_mask = inject_single_mask | (inject_single_mask << 1) |
                                     {63'd0, inject_bit == 6'd63};
    wire [63:0] inject_mask = inject_pair ? inject_double_mask : inject_single_mask;

    wire [63:0] intake_word = {intake_check, 30'd0, intake_fields} ^ (inject_armed ? inject_mask : 64'd0);

    assign inject_done = intake_write & inject_armed;

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    reg [255:0] parked;
    reg [255:0] failed;
    wire [63:0] table_word;

    reg        pick_valid;
    reg [7:0]  pick_index;

    assign entry_free_valid = pick_valid;
    assign entry_free_index = pick_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            parked   <= 256'd0;
            failed   <= 256'd0;
        end else begin
            if (drained_valid) begin
                parked[drained_job] <= 1'b1;
            end
            if (job_error_valid) begin
                failed[job_error_job] <= 1'b1;
            end
            if (pick_valid) begin
                parked[pick_index]   <= 1'b0;
                failed[pick_index]   <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Release candidates, one cycle ahead of the pick
    // ------------------------------------------------------------------------

    reg  [7:0]  expected [0:7];
    reg  [15:0] tail_next [0:7];
    reg  [15:0] tail_shown [0:7];
    reg  [7:0]  candidate;
    reg  [7:0]  ring_full;
    reg  [7:0]  last_pick;
    reg  [7:0]  earlier_pick;
    reg  [7:0]  earliest_pick;
    reg  [2:0]  pointer;
    reg  [7:0]  pick_onehot;
    reg         found;
    reg  [2:0]  chosen;
    reg  [7:0]  stopped;

    wire [3:0]  size_of [0:7];
    wire [31:0] base_of [0:7];

    // The pick is registered and acted on one cycle later; fullness and
    // candidates are registered too, so a queue waits three cycles after a
    // pick before the next one
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_queue
            wire [3:0]  size_raw  = queue_size[4*g +: 4];
            wire [15:0] ring_head = queue_head[16*g +: 16];
            wire [15:0] ring_span = 16'd1 << size_of[g];

            // The ring is full when ring_head + ring_span equals tail_next.
            // Each bit of the sum is checked against the carry that it would
            // need, which takes the 16-bit carry chain off the path.
            wire [15:0] carry_in  = ring_head ^ ring_span ^ tail_next[g];
            wire [15:0] carry_out = (ring_head & ring_span) | ((ring_head | ring_span) & ~tail_next[g]);

            assign size_of[g] = (size_raw < 4'd2) ? 4'd2 : size_raw;
            assign base_of[g] = queue_base[32*g +: 32];
            assign queue_tail[16*g +: 16] = tail_shown[g];

            always @(posedge clk) begin
                if (!rst_n) begin
                    ring_full[g]    <= 1'b0;
                    candidate[g]    <= 1'b0;
                    expected[g]     <= 8'd0;
                    tail_next[g]    <= 16'd0;
                end else begin
                    ring_full[g]    <= (carry_in == {carry_out[14:0], 1'b0});
                    candidate[g]    <= parked[{g[2:0], expected[g][4:0]}] & ~ring_full[g] & ~stopped[g] &
                                       ~(intake_pending & release_read &
                                         (intake_job == {g[2:0], expected[g][4:0]}));
                    if (last_pick[g]) begin
                        expected[g]  <= expected[g] + 8'd1;
                        tail_next[g] <= tail_next[g] + 16'd1;
                    end
                end
            end
        end
    endgenerate

    // Room in the injector's completion queue, counted from the pick on
    reg  [2:0] completion_room;
    reg        release_dropped;

    // Round robin from the queue after the last one picked
    wire [7:0] eligible = candidate & ~last_pick & ~earlier_pick & ~earliest_pick &
                          {8{completion_room != 3'd0}};
    reg  [2:0] probe;

    always @(*) begin
        found       = 1'b0;
        chosen      = 3'd0;
        pick_onehot = 8'd0;
        for (q = 7; q >= 0; q = q - 1) begin
            probe = pointer + q[2:0];
            if (eligible[probe]) begin
                found  = 1'b1;
                chosen = probe;
            end
        end
        if (found) begin
            pick_onehot[chosen] = 1'b1;
        end
    end

    reg  [2:0] pick_queue_q;

    // release_busy is the release read of the cycle, held in a register of
    // its own so that the assembly can decide the record intake beside its
    // queue without waiting for this unit
    assign release_read = release_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            pick_valid      <= 1'b0;
            release_busy    <= 1'b0;
            last_pick       <= 8'd0;
            earlier_pick    <= 8'd0;
            earliest_pick   <= 8'd0;
            pointer         <= 3'd0;
            completion_room <= 3'd4;
        end else begin
            pick_valid      <= |last_pick;
            release_busy    <= |pick_onehot;
            last_pick       <= pick_onehot;
            earlier_pick    <= last_pick;
            earliest_pick   <= earlier_pick;
            completion_room <= completion_room + {2'b00, completion_taken} + {2'b00, release_dropped}
                                               - {2'b00, found};
            if (found) begin
                pointer <= chosen + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        pick_queue_q <= chosen;
    end

    reg  [7:0]  pick_sequence;
    reg  [15:0] pick_ring;

    wire [7:0] release_index = {pick_queue_q, expected[pick_queue_q][4:0]};

    always @(posedge clk) begin
        pick_index    <= release_index;
        pick_sequence <= expected[pick_queue_q];
        pick_ring     <= tail_next[pick_queue_q];
    end

    // Ring line and lane, one cycle after the pick
    wire [2:0]  pick_queue = pick_index[7:5];
    wire [3:0]  ring_size  = size_of[pick_queue];
    wire [13:0] line_mask  = (14'd1 << (ring_size - 4'd2)) - 14'd1;
    wire [13:0] ring_line  = pick_ring[15:2] & line_mask;

    // ------------------------------------------------------------------------
    // Syndrome of the read word, one cycle after the pick
    // ------------------------------------------------------------------------

    // Only the syndrome is taken from the read data, so the macro's output
    // meets no compare in this cycle. The sequence is compared after the
    // correction in the next cycle.
    wire [6:0] read_syndrome;

    rsr_secded_syndrome #(
        .DATA_BITS  (57),
        .CHECK_BITS (7)
    ) u_read_syndrome (
        .data     (table_word[56:0]),
        .check    (table_word[63:57]),
        .syndrome (read_syndrome)
    );

    reg         check_valid;
    reg  [26:0] check_fields;
    reg  [6:0]  check_syndrome;
    reg  [7:0]  check_index;
    reg  [7:0]  check_sequence;
    reg  [31:0] check_line;
    reg  [1:0]  check_lane;
    reg         check_phase;
    reg         check_failed;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= pick_valid;
        end
    end

    always @(posedge clk) begin
        check_fields   <= table_word[26:0];
        check_syndrome <= read_syndrome;
        check_index    <= pick_index;
        check_sequence <= pick_sequence;
        check_line     <= base_of[pick_queue] + {18'd0, ring_line};
        check_lane     <= pick_ring[1:0];
        check_phase    <= pick_ring[ring_size];
        check_failed   <= failed[pick_index];
    end

    // ------------------------------------------------------------------------
    // Correction and sequence compare, two cycles after the pick
    // ------------------------------------------------------------------------

    wire [56:0] fixed_fields;
    wire        fixed_single;
    wire        fixed_double;

    rsr_secded_correct #(
        .DATA_BITS  (57),
        .CHECK_BITS (7)
    ) u_check_correct (
        .data         ({30'd0, check_fields}),
        .syndrome     (check_syndrome),
        .corrected    (fixed_fields),
        .single_error (fixed_single),
        .double_error (fixed_double)
    );

    wire [2:0] check_queue    = check_index[7:5];
    wire       check_live     = check_valid & ~stopped[check_queue];
    wire       sequence_match = (fixed_fields[25:18] == check_sequence);
    wire       release_ok     = check_live & sequence_match & ~fixed_double;
    wire       release_stop   = check_live & ~release_ok;

    // A word that fails its check stops its queue until reset, because its
    // slot cannot be trusted. A later pick of that queue already in flight
    // is dropped here. A dropped pick gives its completion room back.
    always @(posedge clk) begin
        if (!rst_n) begin
            stopped         <= 8'd0;
            release_dropped <= 1'b0;
            event_corrected <= 1'b0;
            event_fatal     <= 1'b0;
        end else begin
            release_dropped <= check_valid & ~release_ok;
            event_corrected <= check_live & fixed_single;
            event_fatal     <= release_stop;
            if (release_stop) begin
                stopped[check_queue] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reorder table
    // ------------------------------------------------------------------------

    rsr_sram_256x64 u_reorder (
        .clk        (clk),
        .enable     (intake_write | release_read),
        .write      (intake_write),
        .address    (intake_write ? intake_job : release_index),
        .write_data (intake_word),
        .read_data  (table_word)
    );

    // ------------------------------------------------------------------------
    // Completion write, two cycles after the pick
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            completion_valid <= 1'b0;
        end else begin
            completion_valid <= release_ok;
        end
    end

    always @(posedge clk) begin
        completion_flit  <= {4'd2, 1'b1, check_index, fixed_fields[9:4], fixed_fields[3:2], 8'd0,
                             10'd0, check_line, 6'd0};
        completion_port  <= fixed_fields[1:0];
        completion_slot  <= fixed_fields[17:10];
        completion_bank  <= fixed_fields[26];
        completion_lane  <= check_lane;
        completion_phase <= check_phase;
        completion_error <= check_failed;
        completion_queue <= check_queue;
    end

    // ------------------------------------------------------------------------
    // Written records
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            jobs_written <= 32'd0;
            event_done   <= 8'd0;
            for (q = 0; q < 8; q = q + 1) begin
                tail_shown[q] <= 16'd0;
            end
        end else begin
            event_done <= 8'd0;
            if (completion_done_valid) begin
                jobs_written <= jobs_written + 32'd1;
                tail_shown[completion_done_queue] <= tail_shown[completion_done_queue] + 16'd1;
                event_done[completion_done_queue] <= completion_done_interrupt;
            end
        end
    end

endmodule
