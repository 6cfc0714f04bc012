// ============================================================================
// rsr_ingress.v
// Beat ingress, tag lookup and job table
// ============================================================================

module rsr_ingress #(
    parameter STREAM_CONTEXTS = 3,
    parameter CONTEXT_BITS    = 2
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,

    // Engine channel
    input  wire                     eng_tvalid,
    output reg                      eng_tready,
    input  wire [255:0]             eng_tdata,
    input  wire [31:0]              eng_tkeep,
    input  wire [7:0]               eng_tid,
    input  wire                     eng_tlast,
    input  wire [13:0]              eng_tuser,

    // Job opens
    input  wire                     job_valid,
    input  wire [7:0]               job_tag,
    input  wire [56:0]              job_entry,
    output reg                      job_ready,

    // Downstream room
    input  wire                     hold,

    // Reorder entries freed by the publisher
    input  wire                     entry_free_valid,
    input  wire [7:0]               entry_free_index,

    // Core-to-port map and error injection
    input  wire [127:0]             port_map,
    input  wire                     inject_single,
    input  wire                     inject_double,
    input  wire [5:0]               inject_index,
    output wire                     inject_done,

    // Beat to the line assembly
    output reg                      beat_valid,
    output reg  [255:0]             beat_data,
    output reg  [31:0]              beat_keep,
    output reg  [5:0]               beat_count,
    output reg                      beat_last,
    output reg                      beat_first,
    output reg  [CONTEXT_BITS-1:0]  beat_context,

    // Uncorrected descriptor, one cycle after the beat
    output wire [7:0]               desc_route,
    output wire [31:0]              desc_frame,
    output reg  [1:0]               desc_port,

    // Corrected descriptor, two cycles after the beat
    output wire                     check_valid,
    output wire                     check_limit,
    output wire [CONTEXT_BITS-1:0]  check_context,
    output wire [7:0]               check_tag,
    output wire [56:0]              check_entry,
    output wire [1:0]               check_port,
    output wire                     check_request_hit,
    output wire                     check_fatal,

    // Status events
    output reg                      event_unopened,
    output reg                      event_limit,
    output wire                     event_corrected,
    output wire                     event_fatal
);

    // ------------------------------------------------------------------------
    // Ingress queue of two beats, written only from the pins so that the
    // lookup decision moves pointers and no data
    // ------------------------------------------------------------------------

    reg  [1:0]   queue_count;
    reg          queue_read;
    reg          queue_write;
    reg          tready_q;
    reg  [7:0]   head_tid;
    reg  [7:0]   lookup_tid;
    wire [255:0] entry_data [0:1];
    wire [31:0]  entry_keep [0:1];
    wire [7:0]   entry_tid  [0:1];
    wire         entry_last [0:1];

    wire pop;

    // The free entry is loaded in every cycle in which tready is high, with
    // or without a beat, which keeps eng_tvalid off the clock gate enables
    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
            wire         entry_clk;
            reg  [255:0] data_q;
            reg  [31:0]  keep_q;
            reg  [7:0]   tid_q;
            reg          last_q;

            rsr_clock_gate u_gate (
                .clk       (clk),
                .enable    (tready_q & (queue_write == e)),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= eng_tdata;
                keep_q <= eng_tkeep;
                tid_q  <= eng_tid;
                last_q <= eng_tlast;
            end

            assign entry_data[e] = data_q;
            assign entry_keep[e] = keep_q;
            assign entry_tid[e]  = tid_q;
            assign entry_last[e] = last_q;
        end
    endgenerate

    wire [255:0] head_data  = entry_data[queue_read];
    wire [31:0]  head_keep  = entry_keep[queue_read];
    wire         head_last  = entry_last[queue_read];
    wire         head_valid = (queue_count != 2'd0);

    // eng_tvalid and pop are the last selects of every update, because the
    // pin arrives late and pop follows the tag lookups. After a pop the
    // queue holds one beat at most, so tready stays high.
    wire       read_next   = queue_read ^ pop;
    wire [1:0] count_idle  = queue_count - {1'b0, pop};
    wire [1:0] count_taken = queue_count + {1'b0, ~pop};
    wire       room_idle   = pop | (queue_count != 2'd2);
    wire       room_taken  = pop | (queue_count == 2'd0);
    wire [1:0] count_after = tready_q ? count_taken : count_idle;
    wire       room_after  = tready_q ? room_taken : room_idle;

    wire       ready_valid   = rst_n & room_after & ~hold;
    wire       ready_invalid = rst_n & room_idle & ~hold;

    // The count and the write pointer are written without a choice that
    // returns the register itself. Synthesis had turned such a choice into
    // a hold multiplexer whose enable took eng_tvalid through five gates.
    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_write <= 1'b0;
        end else begin
            queue_count <= eng_tvalid ? count_after : count_idle;
            queue_write <= queue_write ^ (eng_tvalid & tready_q);
        end
    end

    // eng_tready has a register of its own at the pin, and tready_q, which
    // holds the same value, serves the queue
    always @(posedge clk) begin
        queue_read <= rst_n & read_next;
        tready_q   <= eng_tvalid ? ready_valid : ready_invalid;
        eng_tready <= eng_tvalid ? ready_valid : ready_invalid;
    end

    // ------------------------------------------------------------------------
    // Beat ages
    // ------------------------------------------------------------------------

    // A beat's age counts the cycles since it was taken at the pins of the
    // block, saturated at 16. Behind the top's engine slice the beat arrives
    // with the wait that it spent there in eng_tuser, and an engine on the
    // partition's own pins drives 0, so the age then counts from these pins.
    // late: 16 cycles or more next cycle, so the head's wait is over
    wire [4:0] pin_wait    = eng_tuser[4:0];
    wire       spare_late  = eng_tuser[5];
    wire [7:0] spare_tid   = eng_tuser[13:6];
    wire [4:0] pin_wait_up = pin_wait + {4'd0, pin_wait != 5'd16};

    reg  [4:0] entry_age  [0:1];
    reg        entry_late [0:1];

    generate
        for (e = 0; e < 2; e = e + 1) begin : g_age
            wire load = tready_q & (queue_write == e);

            always @(posedge clk) begin
                if (load) begin
                    entry_age[e]  <= pin_wait_up;
                    entry_late[e] <= (pin_wait >= 5'd15);
                end else begin
                    entry_age[e]  <= entry_age[e] + {4'd0, entry_age[e] != 5'd16};
                    entry_late[e] <= (entry_age[e] >= 5'd15);
                end
            end
        end
    endgenerate

    wire head_overdue = entry_late[queue_read];

    // Tag of the next head, kept in a register of its own so that the tag
    // lookups start from a flip-flop and not from the queue's select. After
    // a pop the head is the other entry or the beat at the pins, and an
    // empty queue takes the pins too. eng_tid is the last select.
    wire       tid_from_pins = pop ? (queue_count != 2'd2) : (queue_count == 2'd0);
    wire [7:0] tid_held      = pop ? entry_tid[~queue_read] : head_tid;

    // lookup_tid holds the same tag for the reads of the 256-bit tag state
    // alone, whose multiplexers load it too heavily for the compares
    always @(posedge clk) begin
        head_tid   <= tid_from_pins ? eng_tid : tid_held;
        lookup_tid <= tid_from_pins ? eng_tid : tid_held;
    end

    // ------------------------------------------------------------------------
    // Open queue
    // ------------------------------------------------------------------------

    reg         ready_q;
    reg  [7:0]  open_queue_tag   [0:3];
    reg  [56:0] open_queue_entry [0:3];
    reg  [1:0]  open_read;
    reg  [1:0]  open_write;
    reg  [2:0]  open_count;
    reg         open_eligible;

    reg  [7:0]  first_tag;
    reg  [7:0]  first_reorder;
    wire [56:0] first_entry = open_queue_entry[open_read];
    wire        open_full   = (open_count == 3'd4);
    wire        table_write;

    // job_valid is the last select of the count, the write pointer and
    // ready, because it arrives late from the dispatcher. Ready promises
    // room for an open taken in the next cycle.
    wire [2:0] open_count_idle  = open_count - {2'b00, table_write};
    wire [2:0] open_count_taken = open_count + {2'b00, ready_q} - {2'b00, table_write};

    wire open_ready_valid   = rst_n & (open_count_taken <= 3'd3);
    wire open_ready_invalid = rst_n & (open_count_idle <= 3'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            open_read  <= 2'd0;
            open_write <= 2'd0;
            open_count <= 3'd0;
        end else begin
            if (table_write) begin
                open_read <= open_read + 2'd1;
            end
            open_write <= open_write + {1'b0, job_valid & ready_q};
            open_count <= job_valid ? open_count_taken : open_count_idle;
        end
    end

    // job_ready has a register of its own at the pin, and ready_q, which
    // holds the same value, serves the open queue
    always @(posedge clk) begin
        ready_q   <= job_valid ? open_ready_valid : open_ready_invalid;
        job_ready <= job_valid ? open_ready_valid : open_ready_invalid;
    end

    // The free entry is loaded from the pins in every cycle in which ready
    // is high, with or without an open, which keeps job_valid off the enables
    always @(posedge clk) begin
        if (ready_q) begin
            open_queue_tag[open_write]   <= job_tag;
            open_queue_entry[open_write] <= job_entry;
        end
    end

    // Tag and reorder entry of the oldest open in registers of their own,
    // which keeps the queue's select off the eligibility lookups. An open
    // that finds the queue empty, or only the open being written, is taken
    // from the pins.
    wire [1:0]  open_second    = open_read + 2'd1;
    wire [7:0]  pins_reorder   = {job_entry[10:8], job_entry[15:11]};
    wire [7:0]  second_reorder = {open_queue_entry[open_second][10:8],
                                  open_queue_entry[open_second][15:11]};

    always @(posedge clk) begin
        if (table_write) begin
            first_tag     <= (open_count >= 3'd2) ? open_queue_tag[open_second] : job_tag;
            first_reorder <= (open_count >= 3'd2) ? second_reorder : pins_reorder;
        end else if (open_count == 3'd0) begin
            first_tag     <= job_tag;
            first_reorder <= pins_reorder;
        end
    end

    // ------------------------------------------------------------------------
    // Tag state
    // ------------------------------------------------------------------------

    // opened: the tag has a table entry or a job that has not ended
    // started: the tag has a job past its first beat
    // Updates are registered first and written one cycle later. A lookup
    // reads the vector and then applies the update still in its register.
    reg  [255:0] opened;
    reg  [255:0] started;

    reg          beat_update;
    reg  [7:0]   beat_update_tid;
    reg          beat_update_started;
    reg          beat_update_close;
    reg          open_update;
    reg  [7:0]   open_update_tag;

    wire head_beat_hit = beat_update & (beat_update_tid == head_tid);
    wire head_open_hit = open_update & (open_update_tag == head_tid);
    wire head_started  = head_beat_hit ? beat_update_started : started[lookup_tid];
    wire head_opened   = ~(head_beat_hit & beat_update_close) &
                         (head_open_hit | opened[lookup_tid]);

    wire first_beat_hit = beat_update & (beat_update_tid == first_tag);
    wire first_open_hit = open_update & (open_update_tag == first_tag);
    wire first_started  = first_beat_hit ? beat_update_started : started[first_tag];
    wire first_opened   = ~(first_beat_hit & beat_update_close) &
                          (first_open_hit | opened[first_tag]);

    reg  [STREAM_CONTEXTS-1:0] context_busy;
    reg  [7:0]                 context_tag [0:STREAM_CONTEXTS-1];

    reg  [STREAM_CONTEXTS-1:0] head_match;
    reg  [CONTEXT_BITS-1:0]    match_index;
    reg                        free_found;
    reg  [CONTEXT_BITS-1:0]    free_index;
    integer c;

    always @(*) begin
        match_index = {CONTEXT_BITS{1'b0}};
        free_found  = 1'b0;
        free_index  = {CONTEXT_BITS{1'b0}};
        for (c = 0; c < STREAM_CONTEXTS; c = c + 1) begin
            head_match[c] = context_busy[c] & (context_tag[c] == head_tid);
            if (head_match[c]) begin
                match_index = c[CONTEXT_BITS-1:0];
            end
        end
        for (c = STREAM_CONTEXTS - 1; c >= 0; c = c - 1) begin
            if (!context_busy[c]) begin
                free_found = 1'b1;
                free_index = c[CONTEXT_BITS-1:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lookup decision
    // ------------------------------------------------------------------------

    reg        head_waiting;

    wire case_running  = head_valid & head_started;
    wire case_first    = head_valid & ~head_started & head_opened;
    wire case_unopened = head_valid & ~head_started & ~head_opened;

    // The open queue writes the table in a cycle without a first-beat read,
    // or at once when it is full or a beat is waiting for its open. Only a
    // beat that matches a context counts as one without a read, which keeps
    // the tag lookups off the table address. A head whose tag is the oldest
    // open's lets that open go, and reads it in the next cycle.
    wire head_in_context = |head_match;
    wire head_is_first   = (head_tid == first_tag);

    assign table_write = open_eligible &
                         (open_full | ~head_valid | head_waiting | head_in_context | head_is_first);

    // A head waits for its open until it is 16 cycles old, but not while its
    // tag's open is the oldest and will be written in the next cycle. That
    // open was accepted before the head grew old, and the head reads it two
    // cycles later. No open is made eligible while a head that gives up
    // holds its tag, so the discarded job's tag state never races a write.
    wire eligible_held;
    wire timeout = case_unopened & head_overdue &
                   ~(head_is_first & (table_write | eligible_held));

    // A job over the interleave limit holds no context, and its tag stays
    // opened up to its last beat. That beat reads the job table for the
    // record, so that the record is never written, nor the tag opened again,
    // before the job ends. A last beat outside a context waits a cycle while
    // a full open queue takes the table. Whether its job was opened, and so
    // not discarded, is checked one cycle later, which keeps the opened
    // lookup off the pop.
    wire running_last = case_running & head_last & ~head_in_context;
    wire last_held    = head_last & ~head_in_context & open_eligible & open_full;

    wire take_first = case_first & ~table_write;
    assign pop = (case_running & ~last_held) | take_first | timeout;

    wire with_context = take_first & free_found;
    wire limit_first  = take_first & ~free_found;
    wire limit_record = (limit_first & head_last) | (running_last & ~last_held);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_waiting <= 1'b0;
        end else begin
            head_waiting <= case_unopened & ~timeout;
        end
    end

    // Tag and context state updates
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_update <= 1'b0;
            open_update <= 1'b0;
        end else begin
            beat_update <= pop;
            open_update <= table_write;
        end
    end

    always @(posedge clk) begin
        beat_update_tid     <= head_tid;
        beat_update_started <= ~head_last;
        beat_update_close   <= head_last & ~case_unopened;
        open_update_tag     <= first_tag;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            opened       <= 256'd0;
            started      <= 256'd0;
            context_busy <= {STREAM_CONTEXTS{1'b0}};
        end else begin
            if (open_update) begin
                opened[open_update_tag] <= 1'b1;
            end
            if (beat_update) begin
                started[beat_update_tid] <= beat_update_started;
                if (beat_update_close) begin
                    opened[beat_update_tid] <= 1'b0;
                end
            end
            for (c = 0; c < STREAM_CONTEXTS; c = c + 1) begin
                if (case_running && head_last && head_match[c]) begin
                    context_busy[c] <= 1'b0;
                end
                if (with_context && !head_last && free_index == c[CONTEXT_BITS-1:0]) begin
                    context_busy[c] <= 1'b1;
                end
            end
        end
    end

    // A free context follows the head's tag, so the one that the head takes
    // already holds it
    always @(posedge clk) begin
        for (c = 0; c < STREAM_CONTEXTS; c = c + 1) begin
            if (!context_busy[c]) begin
                context_tag[c] <= head_tid;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Reorder reservations
    // ------------------------------------------------------------------------

    // The reservations are kept here rather than beside the reorder table,
    // because the eligibility lookup cannot cross the partition and back in
    // one cycle. A release is registered at the west end first, so an entry
    // is seen free one cycle after the publisher has let it go, and an open
    // waits longer but never less. A reservation still in its register is
    // matched against the oldest open, so two opens of one entry in a row
    // are held apart.
    reg          reserve_valid;
    reg  [7:0]   reserve_index;
    reg          free_valid_q;
    reg  [7:0]   free_index_q;
    reg  [255:0] reserved;

    wire first_reserved = reserved[first_reorder] |
                          (reserve_valid & (reserve_index == first_reorder));

    always @(posedge clk) begin
        if (!rst_n) begin
            reserve_valid   <= 1'b0;
            free_valid_q    <= 1'b0;
        end else begin
            reserve_valid   <= table_write;
            free_valid_q    <= entry_free_valid;
        end
    end

    always @(posedge clk) begin
        reserve_index   <= first_reorder;
        free_index_q    <= entry_free_index;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reserved <= 256'd0;
        end else begin
            if (reserve_valid) begin
                reserved[reserve_index] <= 1'b1;
            end
            if (free_valid_q) begin
                reserved[free_index_q] <= 1'b0;
            end
        end
    end

    // A beat 16 cycles old that has not been looked up when an open of its
    // tag enters the open queue keeps that open out of the table until the
    // beat has passed its lookup, so that it never finds an open accepted
    // after its wait was over. Such a beat can be in the queue, at the pins
    // or in the slice's spare register, and the open counts the lookups
    // still ahead of it, up to the last such beat. A beat that grows old
    // after the open entered does not hold it, because that open was
    // accepted no later than 13 cycles after the beat. Opens of other tags
    // still flow, which keeps dsp_ready going for the other channels during
    // a long hold.

    // The beats at the pins are compared with the open that the pins take,
    // and the results registered, because the pins arrive too late in the
    // cycle for the compare and the count behind it. A beat at the pins that
    // was not taken is still there in the next cycle, and the spare beat is
    // then still in the spare register or, if the offered beat was taken,
    // at the pins. The slice raises the spare flag a cycle early for this.
    reg        fresh_q;
    reg  [1:0] fresh_index;
    reg  [7:0] fresh_tag;
    reg        pin_match_q;
    reg        spare_match_q;
    reg        taken_q;
    reg  [2:0] open_queue_wait [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            fresh_q       <= 1'b0;
            pin_match_q   <= 1'b0;
            spare_match_q <= 1'b0;
            taken_q       <= 1'b0;
        end else begin
            fresh_q       <= job_valid & ready_q;
            pin_match_q   <= eng_tvalid & ~tready_q & (pin_wait >= 5'd15) & (eng_tid == job_tag);
            spare_match_q <= spare_late & (spare_tid == job_tag);
            taken_q       <= eng_tvalid & tready_q;
        end
    end

    always @(posedge clk) begin
        fresh_index <= open_write;
        if (ready_q) begin
            fresh_tag <= job_tag;
        end
    end

    wire head_old   = head_valid & entry_late[queue_read] & (entry_tid[queue_read] == fresh_tag);
    wire second_old = (queue_count == 2'd2) & entry_late[~queue_read] & (entry_tid[~queue_read] == fresh_tag);
    wire spare_old  = spare_match_q & ~taken_q;
    wire pin_old    = pin_match_q | (spare_match_q & taken_q);

    // Lookups ahead of the open, up to the last old beat of its tag
    wire [2:0] ahead_idle = second_old ? 3'd2 : {2'b00, head_old};
    wire [2:0] ahead      = spare_old ? {1'b0, queue_count} + 3'd2 :
                            (pin_old ? {1'b0, queue_count} + 3'd1 : ahead_idle);
    wire [2:0] ahead_down = (ahead == 3'd0) ? 3'd0 : ahead - 3'd1;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_wait
            wire [2:0] wait_down = (open_queue_wait[e] == 3'd0) ? 3'd0 : open_queue_wait[e] - 3'd1;
            wire       entered   = fresh_q & (fresh_index == e);

            always @(posedge clk) begin
                if (!rst_n) begin
                    open_queue_wait[e] <= 3'd0;
                end else if (entered) begin
                    open_queue_wait[e] <= pop ? ahead_down : ahead;
                end else begin
                    open_queue_wait[e] <= pop ? wait_down : open_queue_wait[e];
                end
            end
        end
    endgenerate

    // Eligibility of the oldest open, one cycle ahead of its write. An open
    // that entered in the last cycle has no count yet and is judged from the
    // beats directly.
    wire first_entered = fresh_q & (fresh_index == open_read);
    wire eligible_base = (open_count != 3'd0) & ~table_write &
                         ~first_opened & ~first_started & ~first_reserved;
    wire entered_free  = eligible_base & first_entered & (ahead == 3'd0);

    assign eligible_held = eligible_base & ~first_entered & (open_queue_wait[open_read] == 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            open_eligible <= 1'b0;
        end else begin
            open_eligible <= eligible_held | entered_free;
        end
    end

    // ------------------------------------------------------------------------
    // Job table
    // ------------------------------------------------------------------------

    // An injection is reported to the register slice a cycle after the
    // table write that made it, because the tag lookups that decide the
    // write leave no time for the wire to the slice. The slice still holds
    // the bits in that cycle, so they are masked here.
    reg  inject_taken;
    wire single_armed = inject_single & ~inject_taken;
    wire double_armed = inject_double & ~inject_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            inject_taken <= 1'b0;
        end else begin
            inject_taken <= table_write & (single_armed | double_armed);
        end
    end

    assign inject_done = inject_taken;

    wire [6:0]  write_check;
    wire [63:0] write_clean = {write_check, first_entry};
    wire [63:0] inject_single_mask = 64'd1 << inject_index;
    wire [63:0] inject_double_mask = inject_single_mask | (inject_single_mask << 1) |
                                     {63'd0, inject_index == 6'd63};
    wire [63:0] inject_mask = double_armed ? inject_double_mask :
                              (single_armed ? inject_single_mask : 64'd0);

    rsr_secded_encode #(
        .DATA_BITS  (57),
        .CHECK_BITS (7)
    ) u_table_encode (
        .data  (first_entry),
        .check (write_check)
    );

    wire [63:0] table_read;

    rsr_sram_256x64 u_table (
        .clk        (clk),
        .enable     (table_write | head_valid),
        .write      (table_write),
        .address    (table_write ? first_tag : head_tid),
        .write_data (write_clean ^ inject_mask),
        .read_data  (table_read)
    );

    // ------------------------------------------------------------------------
    // Beat register, cycle 1
    // ------------------------------------------------------------------------

    // Kept bytes are counted in each entry and then selected, which keeps
    // the queue's select off the adder tree
    reg  [5:0] entry_count [0:1];
    integer b;

    always @(*) begin
        entry_count[0] = 6'd0;
        entry_count[1] = 6'd0;
        for (b = 0; b < 32; b = b + 1) begin
            entry_count[0] = entry_count[0] + {5'd0, entry_keep[0][b]};
            entry_count[1] = entry_count[1] + {5'd0, entry_keep[1][b]};
        end
    end

    wire [5:0] keep_count = entry_count[queue_read];

    reg                    lookup_valid;
    reg                    lookup_limit;
    reg                    lookup_opened;
    reg [7:0]              lookup_tag;
    reg [CONTEXT_BITS-1:0] lookup_context;

    // The timeout event passes a second register on its way to the status
    // register, so that the first can stay beside the tag lookups
    reg                    timeout_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid     <= 1'b0;
            lookup_valid   <= 1'b0;
            timeout_q      <= 1'b0;
            event_unopened <= 1'b0;
            event_limit    <= 1'b0;
        end else begin
            beat_valid     <= with_context | (case_running & (|head_match));
            lookup_valid   <= with_context | limit_record;
            timeout_q      <= timeout;
            event_unopened <= timeout_q;
            event_limit    <= limit_first;
        end
    end

    always @(posedge clk) begin
        beat_data      <= head_data;
        beat_keep      <= head_keep;
        beat_count     <= keep_count;
        beat_last      <= head_last;
        beat_first     <= take_first;
        beat_context   <= take_first ? free_index : match_index;
        lookup_limit   <= limit_record;
        lookup_opened  <= head_opened;
        lookup_tag     <= head_tid;
        lookup_context <= free_index;
    end

    // ------------------------------------------------------------------------
    // Descriptor register, cycle 2: port from the uncorrected core
    // ------------------------------------------------------------------------

    reg                    desc_valid;
    reg [63:0]             desc_word;
    reg [7:0]              desc_route_q;
    reg [31:0]             desc_frame_q;
    reg                    desc_limit;
    reg [7:0]              desc_tag;
    reg [CONTEXT_BITS-1:0] desc_context;

    always @(posedge clk) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
        end else begin
            desc_valid <= lookup_valid & lookup_opened;
        end
    end

    always @(posedge clk) begin
        desc_word    <= table_read;
        desc_route_q <= table_read[7:0];
        desc_frame_q <= table_read[50:19];
        desc_port    <= port_map[{table_read[5:0], 1'b0} +: 2];
        desc_limit   <= lookup_limit;
        desc_tag     <= lookup_tag;
        desc_context <= lookup_context;
    end

    // The fields that leave the unit have registers of their own, so that
    // their buffering across the partition stays off the syndrome path
    assign desc_route = desc_route_q;
    assign desc_frame = desc_frame_q;

    // ------------------------------------------------------------------------
    // Check and correction, cycle 3
    // ------------------------------------------------------------------------

    wire [6:0]  syndrome;
    wire [56:0] corrected;
    wire        single_error;
    wire        double_error;

    rsr_secded_syndrome #(
        .DATA_BITS  (57),
        .CHECK_BITS (7)
    ) u_table_syndrome (
        .data     (desc_word[56:0]),
        .check    (desc_word[63:57]),
        .syndrome (syndrome)
    );

    rsr_secded_correct #(
        .DATA_BITS  (57),
        .CHECK_BITS (7)
    ) u_table_correct (
        .data         (desc_word[56:0]),
        .syndrome     (syndrome),
        .corrected    (corrected),
        .single_error (single_error),
        .double_error (double_error)
    );

    // Core, level and frame are the fields that a REQ carries
    localparam [56:0] REQUEST_FIELDS = {6'd0, 32'hFFFF_FFFF, 8'd0, 3'd0, 2'b11, 6'h3F};

    reg                    check_valid_q;
    reg                    check_limit_q;
    reg [7:0]              check_tag_q;
    reg [CONTEXT_BITS-1:0] check_context_q;
    reg [56:0]             check_entry_q;
    reg [1:0]              check_port_q;
    reg                    check_core_fixed_q;
    reg                    check_hit_q;
    reg                    check_single_q;
    reg                    check_double_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            check_valid_q <= 1'b0;
        end else begin
            check_valid_q <= desc_valid;
        end
    end

    always @(posedge clk) begin
        check_limit_q      <= desc_limit;
        check_tag_q        <= desc_tag;
        check_context_q    <= desc_context;
        check_entry_q      <= corrected;
        check_port_q       <= desc_port;
        check_core_fixed_q <= |(corrected[5:0] ^ desc_word[5:0]);
        check_hit_q        <= |((corrected ^ desc_word[56:0]) & REQUEST_FIELDS);
        check_single_q     <= single_error;
        check_double_q     <= double_error;
    end

    // ------------------------------------------------------------------------
    // Corrected descriptor, cycle 4
    // ------------------------------------------------------------------------

    assign check_valid       = check_valid_q;
    assign check_limit       = check_limit_q;
    assign check_context     = check_context_q;
    assign check_tag         = check_tag_q;
    assign check_entry       = check_entry_q;
    // The port stays the one read with the table word, so a map change never
    // splits a job. Only a corrected core reads the map again, before any
    // REQ of the job has left.
    assign check_port        = check_core_fixed_q ? port_map[{check_entry_q[5:0], 1'b0} +: 2] :
                               check_port_q;
    assign check_request_hit = check_hit_q;
    assign check_fatal       = check_double_q;
    assign event_corrected   = check_valid_q & check_single_q;
    assign event_fatal       = check_valid_q & check_double_q;

endmodule
