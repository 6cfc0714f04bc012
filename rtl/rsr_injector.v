// ============================================================================
// rsr_injector.v
// Header-first injector: slots, REQ and DAT lanes
// ============================================================================

module rsr_injector (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,

    // Line slots
    output wire          slot_available,
    output wire [7:0]    slot_offer,
    input  wire          slot_take,
    input  wire          slot_release_valid,
    input  wire [7:0]    slot_release,
    output wire          record_slot_available,
    output wire [7:0]    record_slot,
    input  wire          record_slot_take,

    // Line requests
    input  wire          request_valid,
    input  wire [76:0]   request_flit,
    input  wire [1:0]    request_port,
    input  wire          request_suppress,
    input  wire          fix_valid,
    input  wire [76:0]   fix_flit,
    input  wire [1:0]    fix_port,

    // Complete lines and record markers
    input  wire          done0_valid,
    input  wire [7:0]    done0_slot,
    input  wire [7:0]    done0_job,
    input  wire [1:0]    done0_port,
    input  wire          done0_partial,
    input  wire          done1_valid,
    input  wire [7:0]    done1_slot,
    input  wire [7:0]    done1_job,
    input  wire [1:0]    done1_port,
    input  wire          done1_partial,
    input  wire          marker_valid,
    input  wire [7:0]    marker_slot,
    input  wire [7:0]    marker_job,

    // Records whose lines have all left
    output wire          drained_valid,
    output wire [7:0]    drained_job,

    // Completion writes
    input  wire          completion_valid,
    input  wire [76:0]   completion_flit,
    input  wire [1:0]    completion_port,
    input  wire [7:0]    completion_slot,
    input  wire          completion_bank,
    input  wire [1:0]    completion_lane,
    input  wire          completion_phase,
    input  wire          completion_error,
    input  wire [2:0]    completion_queue,
    output wire          completion_taken,
    output reg           completion_done_valid,
    output reg  [2:0]    completion_done_queue,
    output reg           completion_done_interrupt,

    // Staging reads
    input  wire          read_allowed,
    output wire          read0_valid,
    output wire [7:0]    read0_line_slot,
    output wire [7:0]    read0_record_slot,
    output wire          read0_record,
    output reg           read1_valid,
    output reg  [7:0]    read1_slot,
    input  wire [255:0]  read0_data,
    input  wire          read0_empty,
    input  wire          read0_single,
    input  wire          read0_double,
    input  wire [255:0]  read1_data,
    input  wire          read1_single,
    input  wire          read1_double,

    // Jobs with a lost line
    output reg           job_error_valid,
    output reg  [7:0]    job_error_job,

    // Crossbar lanes
    output reg           out_req_valid,
    output reg  [1:0]    out_req_port,
    output reg  [76:0]   out_req_flit,
    input  wire          out_req_crd,
    output reg           out_dat_valid,
    output reg  [1:0]    out_dat_port,
    output reg  [296:0]  out_dat_flit,
    input  wire          out_dat_crd,

    // Status and room
    output reg           event_corrected,
    output reg           event_fatal,
    output reg           hold
);

    integer i;

    // Credit pulses are registered at the partition edge
    reg request_credit_in;
    reg data_credit_in;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_credit_in <= 1'b0;
            data_credit_in    <= 1'b0;
        end else begin
            request_credit_in <= out_req_crd;
            data_credit_in    <= out_dat_crd;
        end
    end

    // ------------------------------------------------------------------------
    // Free slots: bitmap, two pickers that visit the four quarters in turn,
    // a short queue of line slots and a register of one body slot
    // ------------------------------------------------------------------------

    // The line picker and the body picker visit opposite quarters, so that
    // lines and bodies can each take a slot in every cycle. A quarter is
    // searched again by the same picker only after its last pick has been
    // taken out of the bitmap. The other picker reaches it two cycles after
    // a pick, in the same edge that takes the pick out, so each copy masks
    // the other picker's candidate and a slot is never picked twice.
    reg  [255:0] free_map;
    reg  [1:0]   pick_quarter;
    reg          candidate_valid;
    reg  [7:0]   candidate_slot;
    reg          body_candidate_valid;
    reg  [7:0]   body_candidate_slot;
    reg  [8:0]   free_total;
    reg          taken_line;
    reg          taken_record;

    wire [3:0] offer_count;
    wire       offer_push = candidate_valid & (offer_count <= 4'd6);
    wire       record_take = record_slot_take & record_slot_available;

    reg        record_slot_valid;
    reg  [7:0] record_slot_q;
    wire       record_refill = (~record_slot_valid | record_take) & body_candidate_valid;

    rsr_fifo #(
        .WIDTH      (8),
        .DEPTH_BITS (3)
    ) u_offer (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (offer_push),
        .push_data (candidate_slot),
        .pop       (slot_take),
        .head      (slot_offer),
        .not_empty (slot_available),
        .count     (offer_count)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            record_slot_valid <= 1'b0;
        end else begin
            record_slot_valid <= record_refill | (record_slot_valid & ~record_take);
        end
    end

    always @(posedge clk) begin
        if (record_refill) begin
            record_slot_q <= body_candidate_slot;
        end
    end

    assign record_slot_available = record_slot_valid;
    assign record_slot           = record_slot_q;

    // The quarter to be searched is copied out of the bitmap one cycle
    // ahead, which takes its select off the search. A slot freed in that
    // cycle waits for the next visit.
    reg  [63:0] quarter_map;
    reg  [63:0] body_quarter_map;
    wire [1:0]  next_quarter      = pick_quarter + 2'd1;
    wire [1:0]  next_body_quarter = pick_quarter + 2'd3;
    wire [6:0]  quarter_pick;
    wire [6:0]  body_quarter_pick;

    // Lowest free slot of a quarter, searched within every octet and across
    // the octets side by side, because synthesis built a search over all 64
    // bits as one long chain
    function [6:0] lowest_free;
        input [63:0] map;
        reg   [7:0]  octet_found;
        reg   [23:0] octet_lowest;
        reg   [2:0]  octet_pick;
        integer      octet;
        integer      position;
        begin
            octet_pick = 3'd0;
            for (octet = 0; octet < 8; octet = octet + 1) begin
                octet_found[octet] = |map[8*octet +: 8];
                octet_lowest[3*octet +: 3] = 3'd0;
                for (position = 7; position >= 0; position = position - 1) begin
                    if (map[8*octet + position]) begin
                        octet_lowest[3*octet +: 3] = position[2:0];
                    end
                end
            end
            for (octet = 7; octet >= 0; octet = octet - 1) begin
                if (octet_found[octet]) begin
                    octet_pick = octet[2:0];
                end
            end
            lowest_free = {|octet_found, octet_pick, octet_lowest[3*octet_pick +: 3]};
        end
    endfunction

    assign quarter_pick      = lowest_free(quarter_map);
    assign body_quarter_pick = lowest_free(body_quarter_map);

    wire [63:0] line_mask = candidate_valid ? (64'd1 << candidate_slot[5:0]) : 64'd0;
    wire [63:0] body_mask = body_candidate_valid ? (64'd1 << body_candidate_slot[5:0]) : 64'd0;

    wire       free_line_slot;
    wire [7:0] freed_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            free_map             <= {256{1'b1}};
            quarter_map          <= {64{1'b1}};
            body_quarter_map     <= {64{1'b1}};
            pick_quarter         <= 2'd0;
            candidate_valid      <= 1'b0;
            body_candidate_valid <= 1'b0;
            free_total           <= 9'd256;
            taken_line           <= 1'b0;
            taken_record         <= 1'b0;
        end else begin
            quarter_map          <= free_map[64*next_quarter +: 64] & ~body_mask;
            body_quarter_map     <= free_map[64*next_body_quarter +: 64] & ~line_mask;
            pick_quarter         <= next_quarter;
            candidate_valid      <= quarter_pick[6];
            body_candidate_valid <= body_quarter_pick[6];
            if (offer_push) begin
                free_map[candidate_slot] <= 1'b0;
            end
            if (record_refill) begin
                free_map[body_candidate_slot] <= 1'b0;
            end
            if (slot_release_valid) begin
                free_map[slot_release] <= 1'b1;
            end
            if (free_line_slot) begin
                free_map[freed_slot] <= 1'b1;
            end
            taken_line   <= slot_take;
            taken_record <= record_take;
            free_total   <= free_total + {8'd0, slot_release_valid} + {8'd0, free_line_slot}
                                       - {8'd0, taken_line} - {8'd0, taken_record};
        end
    end

    always @(posedge clk) begin
        candidate_slot      <= {pick_quarter, quarter_pick[5:0]};
        body_candidate_slot <= {pick_quarter + 2'd2, body_quarter_pick[5:0]};
    end

    // ------------------------------------------------------------------------
    // REQ lane
    // ------------------------------------------------------------------------

    // Entry: port and flit. tready is held at three of the ten entries,
    // which leaves seven for the line requests still in flight
    // (specification, section 5.6). The pointers count modulo ten.
    wire [78:0] request_queue [0:15];
    reg  [3:0]  request_read;
    reg  [3:0]  request_write;
    reg  [3:0]  request_count;
    reg  [2:0]  request_credits;

    function [3:0] request_wrap;
        input [4:0] pointer;
        begin
            request_wrap = (pointer >= 5'd10) ? pointer[3:0] - 4'd10 : pointer[3:0];
        end
    endfunction

    wire        line_request_valid = request_valid & ~request_suppress;
    wire        queue_has_request  = (request_count != 4'd0);
    wire [78:0] queue_head         = request_queue[request_read];
    wire        request_credit     = (request_credits != 3'd0);

    // Completion REQs, oldest unsent entry of the completion queue
    wire        completion_request_ready;
    wire [76:0] completion_request_flit;
    wire [1:0]  completion_request_port;

    wire send_queued     = request_credit & queue_has_request;
    wire send_fix        = request_credit & ~queue_has_request & fix_valid;
    wire send_line       = request_credit & ~queue_has_request & ~fix_valid & line_request_valid;
    wire send_completion = request_credit & ~queue_has_request & ~fix_valid & ~line_request_valid &
                           completion_request_ready;
    wire send_request    = send_queued | send_fix | send_line | send_completion;

    wire push_fix  = fix_valid & ~send_fix;
    wire push_line = line_request_valid & ~send_line;

    // A rebuilt REQ goes ahead of the line request of the same cycle, which
    // belongs to a later line. Entries load through their own clock gates.
    wire [3:0] line_write = request_wrap({1'b0, request_write} + {4'd0, push_fix});

    genvar r;
    generate
        for (r = 0; r < 10; r = r + 1) begin : g_request
            wire        take_fix  = push_fix & (request_write == r);
            wire        take_line = push_line & (line_write == r);
            wire        entry_clk;
            reg  [78:0] entry_q;

            rsr_clock_gate u_gate (
                .clk       (clk),
                .enable    (take_fix | take_line),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= take_fix ? {fix_port, fix_flit} : {request_port, request_flit};
            end

            assign request_queue[r] = entry_q;
        end

        for (r = 10; r < 16; r = r + 1) begin : g_request_absent
            assign request_queue[r] = 79'd0;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            request_read    <= 4'd0;
            request_write   <= 4'd0;
            request_count   <= 4'd0;
            request_credits <= 3'd4;
            out_req_valid   <= 1'b0;
        end else begin
            request_write   <= request_wrap({1'b0, request_write} + {4'd0, push_fix} + {4'd0, push_line});
            request_read    <= request_wrap({1'b0, request_read} + {4'd0, send_queued});
            request_count   <= request_count + {3'd0, push_fix} + {3'd0, push_line} - {3'd0, send_queued};
            request_credits <= request_credits + {2'b00, request_credit_in} - {2'b00, send_request};
            out_req_valid   <= send_request;
        end
    end

    always @(posedge clk) begin
        if (send_queued) begin
            out_req_port <= queue_head[78:77];
            out_req_flit <= queue_head[76:0];
        end else if (send_fix) begin
            out_req_port <= fix_port;
            out_req_flit <= fix_flit;
        end else if (send_line) begin
            out_req_port <= request_port;
            out_req_flit <= request_flit;
        end else begin
            out_req_port <= completion_request_port;
            out_req_flit <= completion_request_flit;
        end
    end

    // REQs in flight, credited back in the order they were sent
    wire [8:0] sent_request_id = send_queued ? queue_head[72:64] :
                                 (send_fix ? fix_flit[72:64] :
                                  (send_line ? request_flit[72:64] : completion_request_flit[72:64]));
    wire [8:0] credited_request;

    rsr_fifo #(
        .WIDTH      (9),
        .DEPTH_BITS (2)
    ) u_request_flight (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (send_request),
        .push_data (sent_request_id),
        .pop       (request_credit_in),
        .head      (credited_request),
        .not_empty (),
        .count     ()
    );

    wire line_request_credited       = request_credit_in & ~credited_request[8];
    wire completion_request_credited = request_credit_in & credited_request[8];

    reg [255:0] request_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_done <= 256'd0;
        end else begin
            if (line_request_credited) begin
                request_done[credited_request[7:0]] <= 1'b1;
            end
            if (free_line_slot) begin
                request_done[freed_slot] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ready queue of complete lines and record markers, in completion order
    // ------------------------------------------------------------------------

    // Entry: kind (1 record), slot, job, port, partial. tready is held at
    // eleven of the sixteen entries, which leaves five for the lines and
    // markers of the beats still in flight. Two entries move on in a cycle,
    // because a one-beat job brings a line and a marker in every cycle.
    reg  [19:0] arrival [0:15];
    reg  [3:0]  arrival_read;
    reg  [3:0]  arrival_write;
    reg  [4:0]  arrival_count;

    wire [19:0] entry0 = {1'b0, done0_slot, done0_job, done0_port, done0_partial};
    wire [19:0] entry1 = {1'b0, done1_slot, done1_job, done1_port, done1_partial};
    wire [19:0] entry2 = {1'b1, marker_slot, marker_job, 3'b000};

    wire [1:0] arrivals_first  = {1'b0, done0_valid};
    wire [1:0] arrivals_second = arrivals_first + {1'b0, done1_valid};
    wire [1:0] arrivals_total  = arrivals_second + {1'b0, marker_valid};

    wire        ready_push        = (arrival_count != 5'd0);
    wire        ready_push_second = (arrival_count >= 5'd2);
    wire [1:0]  ready_pushes      = {1'b0, ready_push} + {1'b0, ready_push_second};
    wire [19:0] ready_in_first    = arrival[arrival_read];
    wire [19:0] ready_in_second   = arrival[arrival_read + 4'd1];

    always @(posedge clk) begin
        if (done0_valid) begin
            arrival[arrival_write] <= entry0;
        end
        if (done1_valid) begin
            arrival[arrival_write + {3'b000, arrivals_first[0]}] <= entry1;
        end
        if (marker_valid) begin
            arrival[arrival_write + {2'b00, arrivals_second}] <= entry2;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            arrival_read  <= 4'd0;
            arrival_write <= 4'd0;
            arrival_count <= 5'd0;
        end else begin
            arrival_write <= arrival_write + {2'b00, arrivals_total};
            arrival_read  <= arrival_read + {2'b00, ready_pushes};
            arrival_count <= arrival_count + {3'b000, arrivals_total} - {3'd0, ready_pushes};
        end
    end

`ifndef SYNTHESIS
    // Simulation only: the bounds below are judged once reset has acted, so
    // that a run from a random start state does not read the counters
    // before their first reset.
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (arrival_count <= 5'd16);
            assert (request_count <= 4'd10);
        end
    end
`endif

    // Every entry holds its own slot, so 256 entries never overflow. The
    // first of two pushes lands on the write pointer and the second on the
    // entry after it, so each entry takes its word by the parity of the
    // pointer rather than through a selection of its own.
    wire [19:0]  ready_entry [0:255];
    reg  [7:0]   ready_write;
    reg  [8:0]   ready_count;
    wire         ready_pop;
    wire [255:0] ready_match;

    wire [19:0] ready_in_even = ready_write[0] ? ready_in_second : ready_in_first;
    wire [19:0] ready_in_odd  = ready_write[0] ? ready_in_first : ready_in_second;

    genvar e;
    generate
        for (e = 0; e < 256; e = e + 1) begin : g_ready
            wire        entry_clk;
            reg  [19:0] entry_q;

            assign ready_match[e] = (ready_write == e);

            rsr_clock_gate u_gate (
                .clk       (clk),
                .enable    ((ready_push & ready_match[e]) |
                            (ready_push_second & ready_match[(e + 255) % 256])),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= (e % 2 == 0) ? ready_in_even : ready_in_odd;
            end

            assign ready_entry[e] = entry_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_write <= 8'd0;
            ready_count <= 9'd0;
        end else begin
            ready_write <= ready_write + {6'd0, ready_pushes};
            ready_count <= ready_count + {7'd0, ready_pushes} - {8'd0, ready_pop};
        end
    end

    // The head is copied into a register and its REQ credit looked up one
    // cycle later, which keeps both 256-way selections off the issue path
    reg  [19:0] head_entry;
    reg         head_valid;
    reg         head_done;
    reg         head_done_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid      <= 1'b0;
            head_done_valid <= 1'b0;
        end else begin
            head_valid      <= (ready_count != 9'd0) & ~ready_pop;
            head_done_valid <= head_valid & ~ready_pop;
        end
    end

    wire       head_marker  = head_entry[19];
    wire [7:0] head_slot    = head_entry[18:11];
    wire [7:0] head_job     = head_entry[10:3];
    wire [1:0] head_port    = head_entry[2:1];
    wire       head_partial = head_entry[0];

    // The read pointer is held once for every five bits of the head,
    // because one register could not reach the 256-way selects of all 20
    // bits in time
    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : g_head
            reg [7:0] ready_read;

            always @(posedge clk) begin
                if (!rst_n) begin
                    ready_read <= 8'd0;
                end else begin
                    ready_read <= ready_read + {7'd0, ready_pop};
                end
            end

            always @(posedge clk) begin
                head_entry[5*part +: 5] <= ready_entry[ready_read][5*part +: 5];
            end
        end
    endgenerate

    always @(posedge clk) begin
        head_done <= request_done[head_slot];
    end

    // ------------------------------------------------------------------------
    // Drain marks: a record waits until every DAT flit issued before its
    // marker has been credited back
    // ------------------------------------------------------------------------

    reg  [15:0] dat_issued;
    reg  [15:0] dat_returned;
    wire [23:0] drain_head;
    wire [2:0]  drain_count;
    wire        drain_not_empty;

    wire [15:0] drain_distance = dat_returned - drain_head[15:0];
    wire        drain_ready    = drain_not_empty & (drain_distance < 16'h8000);
    wire        marker_pop     = head_valid & head_marker & (drain_count <= 3'd3);

    rsr_fifo #(
        .WIDTH      (24),
        .DEPTH_BITS (2)
    ) u_drain (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (marker_pop),
        .push_data ({head_job, dat_issued}),
        .pop       (drain_ready),
        .head      (drain_head),
        .not_empty (drain_not_empty),
        .count     (drain_count)
    );

    assign drained_valid = drain_ready;
    assign drained_job   = drain_head[23:16];

    // ------------------------------------------------------------------------
    // Completion queue
    // ------------------------------------------------------------------------

    // Request part: port and flit; issue part: body bank, port, transaction
    // index, slot, lane, phase, error, queue
    reg  [78:0] completion_request [0:3];
    reg  [26:0] completion_issue_entry [0:3];
    reg  [1:0]  completion_read;
    reg  [1:0]  completion_write;
    reg  [2:0]  completion_count;
    reg  [2:0]  completion_sent;
    reg  [2:0]  completion_credited;
    wire        completion_issue;

    // The publisher counts the free entries, so every push finds one
    wire completion_push = completion_valid;

    always @(posedge clk) begin
        if (completion_push) begin
            completion_request[completion_write]     <= {completion_port, completion_flit};
            completion_issue_entry[completion_write] <= {completion_bank, completion_port, completion_flit[72:64],
                                                         completion_slot, completion_lane,
                                                         completion_phase, completion_error,
                                                         completion_queue};
        end
    end

    wire [78:0] unsent_request = completion_request[completion_read + completion_sent[1:0]];
    wire [26:0] oldest_entry   = completion_issue_entry[completion_read];
    wire        oldest_upper   = oldest_entry[26];

    assign completion_request_ready = (completion_sent < completion_count);
    assign completion_request_flit  = unsent_request[76:0];
    assign completion_request_port  = unsent_request[78:77];

    always @(posedge clk) begin
        if (!rst_n) begin
            completion_read     <= 2'd0;
            completion_write    <= 2'd0;
            completion_count    <= 3'd0;
            completion_sent     <= 3'd0;
            completion_credited <= 3'd0;
        end else begin
            completion_write    <= completion_write + {1'b0, completion_push};
            completion_read     <= completion_read + {1'b0, completion_issue};
            completion_count    <= completion_count + {2'b00, completion_push} - {2'b00, completion_issue};
            completion_sent     <= completion_sent + {2'b00, send_completion} - {2'b00, completion_issue};
            completion_credited <= completion_credited + {2'b00, completion_request_credited} -
                                   {2'b00, completion_issue};
        end
    end

    // ------------------------------------------------------------------------
    // Read issue, one line or completion every two cycles
    // ------------------------------------------------------------------------

    reg  [2:0] dat_credits;
    reg        issue_gap;
    wire       flit_ready;
    reg  [2:0] dat_pending;
    wire [3:0] dat_queued;

    // A read is issued only when the DAT queue has room for both flits of
    // everything still in the read pipeline
    wire issue_room = read_allowed & ~issue_gap &
                      ({1'b0, dat_pending} + dat_queued <= 4'd4);

    assign completion_issue = issue_room & (completion_credited != 3'd0);
    assign completion_taken = completion_issue;

    wire line_issue = issue_room & ~completion_issue & head_valid & ~head_marker &
                      head_done_valid & head_done;

    // A body in bank 1 is read in the cycle after the issue, where a line
    // reads its upper half, and bank 0 is left idle
    wire upper_completion = completion_issue & oldest_upper;
    wire read_issue       = line_issue | completion_issue;

    assign ready_pop   = line_issue | marker_pop;
    assign read0_valid = line_issue | (completion_issue & ~oldest_upper);

    // The staging bank chooses between the two slots itself, after it has
    // searched its write queue for both
    assign read0_line_slot   = head_slot;
    assign read0_record_slot = oldest_entry[14:7];
    assign read0_record      = completion_issue;

    always @(posedge clk) begin
        if (!rst_n) begin
            dat_pending  <= 3'd0;
            issue_gap    <= 1'b0;
            read1_valid  <= 1'b0;
            dat_issued   <= 16'd0;
            dat_returned <= 16'd0;
        end else begin
            dat_pending  <= dat_pending + {1'b0, read_issue, 1'b0} - {2'b00, flit_ready};
            issue_gap    <= read_issue;
            read1_valid  <= line_issue | upper_completion;
            dat_issued   <= dat_issued + {14'd0, read_issue, 1'b0};
            dat_returned <= dat_returned + {15'd0, data_credit_in};
        end
    end

    always @(posedge clk) begin
        read1_slot <= upper_completion ? oldest_entry[14:7] : head_slot;
    end

    // Tag of an issued read: completion, slot, job, port, partial, body
    // bank, lane, phase, error, queue, transaction index
    localparam TAG_BITS = 1 + 8 + 8 + 2 + 1 + 1 + 2 + 1 + 1 + 3 + 9;

    wire [TAG_BITS-1:0] issue_tag = completion_issue ?
        {1'b1, oldest_entry[14:7], 8'd0, oldest_entry[25:24], 1'b0, oldest_upper,
         oldest_entry[6:5], oldest_entry[4], oldest_entry[3], oldest_entry[2:0],
         oldest_entry[23:15]} :
        {1'b0, head_slot, head_job, head_port, head_partial, 1'b0, 2'd0, 1'b0, 1'b0, 3'd0,
         1'b0, head_slot};

    reg                 tag1_valid;
    reg  [TAG_BITS-1:0] tag1;
    reg                 tag2_valid;
    reg  [TAG_BITS-1:0] tag2;
    reg                 tag3_valid;
    reg  [TAG_BITS-1:0] tag3;
    reg                 tag4_valid;
    reg  [TAG_BITS-1:0] tag4;

    always @(posedge clk) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
            tag3_valid <= 1'b0;
            tag4_valid <= 1'b0;
        end else begin
            tag1_valid <= read_issue;
            tag2_valid <= tag1_valid;
            tag3_valid <= tag2_valid;
            tag4_valid <= tag3_valid;
        end
    end

    always @(posedge clk) begin
        tag1 <= issue_tag;
        tag2 <= tag1;
        tag3 <= tag2;
        tag4 <= tag3;
    end

    // ------------------------------------------------------------------------
    // DAT formatting, after both halves of a line are checked
    // ------------------------------------------------------------------------

    // Halves registered as they leave the check and held until formatted
    reg  [255:0] lower_data;
    reg          lower_empty;
    reg          lower_double;
    reg          lower_single;
    reg  [255:0] upper_data;
    reg          upper_double;
    reg          upper_single;

    // The lower half's error flags come from the staging buffer one cycle
    // after its data, with the upper half. A body read from bank 1 arrives
    // with the upper half and takes the lower half's place, of which the
    // record uses only the low 128 bits.
    wire tag3_upper = tag3_valid & tag3[16];

    always @(posedge clk) begin
        if (tag2_valid) begin
            lower_data[255:128] <= read0_data[255:128];
            lower_empty         <= read0_empty;
        end
        if (tag2_valid | tag3_upper) begin
            lower_data[127:0] <= tag3_upper ? read1_data[127:0] : read0_data[127:0];
        end
        if (tag3_valid) begin
            lower_double <= tag3[16] ? read1_double : read0_double;
            lower_single <= tag3[16] ? read1_single : read0_single;
            upper_data   <= read1_data;
            upper_double <= read1_double;
            upper_single <= read1_single;
        end
    end

    wire       tag4_completion = tag4[TAG_BITS-1];
    wire [7:0] tag4_slot       = tag4[TAG_BITS-2 -: 8];
    wire [7:0] tag4_job        = tag4[TAG_BITS-10 -: 8];
    wire [1:0] tag4_port       = tag4[TAG_BITS-18 -: 2];
    wire       tag4_partial    = tag4[TAG_BITS-20];
    wire [1:0] tag4_lane       = tag4[15:14];
    wire       tag4_phase      = tag4[13];
    wire       tag4_error      = tag4[12];
    wire [2:0] tag4_queue      = tag4[11:9];
    wire [8:0] tag4_txnid      = tag4[8:0];

    function [31:0] enables_below;
        input [4:0] count;
        begin
            enables_below = (32'd1 << count) - 32'd1;
        end
    endfunction

    function [255:0] keep_bytes;
        input [255:0] data;
        input [31:0]  enables;
        integer b;
        begin
            for (b = 0; b < 32; b = b + 1) begin
                keep_bytes[8*b +: 8] = data[8*b +: 8] & {8{enables[b]}};
            end
        end
    endfunction

    // The upper half of a line whose lower half carries the empty flag was
    // never written, so its word and check bits are not looked at
    wire upper_written = ~lower_empty;
    wire line_fatal    = lower_double | (upper_double & upper_written);

    // Record as written: phase and a lost-line status go in here
    wire [127:0] record = {lower_data[127:96], tag4_phase, lower_data[94:87],
                           tag4_error ? 4'd2 : lower_data[86:83], lower_data[82:0]};

    wire [31:0]  line_enables0 = line_fatal ? 32'd0 :
                                 ((tag4_partial & lower_empty) ? enables_below(lower_data[252:248]) :
                                  32'hFFFF_FFFF);
    wire [31:0]  record_enables0 = (tag4_lane[1] | lower_double) ? 32'd0 :
                                   (tag4_lane[0] ? 32'hFFFF_0000 : 32'h0000_FFFF);
    wire [255:0] record_data0 = tag4_lane[0] ? {record, 128'd0} : {128'd0, record};

    wire [31:0]  enables0 = tag4_completion ? record_enables0 : line_enables0;
    wire [255:0] data0    = keep_bytes(tag4_completion ? record_data0 : lower_data, enables0);

    // Second flit, one cycle later
    reg          second_valid;
    reg          second_completion;
    reg  [7:0]   second_slot;
    reg  [1:0]   second_port;
    reg  [8:0]   second_txnid;
    reg  [2:0]   second_queue;
    reg          second_interrupt;
    reg  [31:0]  second_enables;
    reg  [255:0] second_data;

    wire [31:0]  upper_enables = (line_fatal | lower_empty) ? 32'd0 :
                                 (tag4_partial ? enables_below(upper_data[252:248]) : 32'hFFFF_FFFF);
    wire [31:0]  record_enables1 = (~tag4_lane[1] | lower_double) ? 32'd0 :
                                   (tag4_lane[0] ? 32'hFFFF_0000 : 32'h0000_FFFF);

    always @(posedge clk) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= tag4_valid;
        end
    end

    always @(posedge clk) begin
        second_completion <= tag4_completion;
        second_slot       <= tag4_slot;
        second_port       <= tag4_port;
        second_txnid      <= tag4_txnid;
        second_queue      <= tag4_queue;
        second_interrupt  <= lower_data[87];
        second_enables    <= tag4_completion ? record_enables1 : upper_enables;
        second_data       <= tag4_completion ? record_data0 : upper_data;
    end

    // ------------------------------------------------------------------------
    // DAT queue ahead of the lane, so that credits are not held while a read
    // is in the pipeline
    // ------------------------------------------------------------------------

    assign       flit_ready = tag4_valid | second_valid;
    wire [1:0]   flit_port  = tag4_valid ? tag4_port : second_port;
    wire [296:0] flit_data  = tag4_valid ? {tag4_txnid, enables0, data0} :
                              {second_txnid, second_enables, keep_bytes(second_data, second_enables)};

    // Flight entry: second, completion, slot, queue, interrupt request
    wire [13:0]  flit_flight = tag4_valid ? {1'b0, tag4_completion, tag4_slot, tag4_queue, 1'b0} :
                               {1'b1, second_completion, second_slot, second_queue, second_interrupt};

    wire [312:0] dat_head;
    wire         dat_not_empty;
    wire         dat_send = dat_not_empty & (dat_credits != 3'd0);

    // A read is issued only while at most four flits are pending or queued,
    // so the queue never holds more than six
    rsr_fifo_gated #(
        .WIDTH      (313),
        .DEPTH_BITS (3),
        .DEPTH      (6)
    ) u_dat_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .push      (flit_ready),
        .push_data ({flit_flight, flit_port, flit_data}),
        .pop       (dat_send),
        .head      (dat_head),
        .not_empty (dat_not_empty),
        .count     (dat_queued)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            out_dat_valid <= 1'b0;
            dat_credits   <= 3'd4;
        end else begin
            out_dat_valid <= dat_send;
            dat_credits   <= dat_credits + {2'b00, data_credit_in} - {2'b00, dat_send};
        end
    end

    always @(posedge clk) begin
        out_dat_port <= dat_head[298:297];
        out_dat_flit <= dat_head[296:0];
    end

    // ------------------------------------------------------------------------
    // DAT flits in flight: the second flit's credit frees the slot
    // ------------------------------------------------------------------------

    wire [13:0] flight_head;
    wire        flight_second     = flight_head[13];
    wire        flight_completion = flight_head[12];

    rsr_fifo #(
        .WIDTH      (14),
        .DEPTH_BITS (2)
    ) u_dat_flight (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (dat_send),
        .push_data (dat_head[312:299]),
        .pop       (data_credit_in),
        .head      (flight_head),
        .not_empty (),
        .count     ()
    );

    assign free_line_slot = data_credit_in & flight_second;
    assign freed_slot     = flight_head[11:4];

    always @(posedge clk) begin
        if (!rst_n) begin
            completion_done_valid <= 1'b0;
        end else begin
            completion_done_valid <= data_credit_in & flight_second & flight_completion;
        end
    end

    always @(posedge clk) begin
        completion_done_queue     <= flight_head[3:1];
        completion_done_interrupt <= flight_head[0];
    end

    // ------------------------------------------------------------------------
    // Status, lost lines and room
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            event_corrected <= 1'b0;
            event_fatal     <= 1'b0;
            job_error_valid <= 1'b0;
        end else begin
            event_corrected <= tag4_valid & (lower_single | (~tag4_completion & upper_written & upper_single));
            event_fatal     <= tag4_valid & (lower_double | (~tag4_completion & upper_written & upper_double));
            job_error_valid <= tag4_valid & ~tag4_completion & line_fatal;
        end
    end

    always @(posedge clk) begin
        job_error_job <= tag4_job;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hold <= 1'b1;
        end else begin
            hold <= (free_total < 9'd16) | (offer_count < 4'd4) |
                    (request_count >= 4'd3) | (arrival_count >= 5'd11);
        end
    end

endmodule
