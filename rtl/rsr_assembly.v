// ============================================================================
// rsr_assembly.v
// Beat packing into lines, line requests and CRC
// ============================================================================

module rsr_assembly #(
    parameter STREAM_CONTEXTS = 3
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,

    // Beat, cycle 2
    input  wire          beat_valid,
    input  wire [255:0]  beat_data,
    input  wire [31:0]   beat_keep,
    input  wire [5:0]    beat_count,
    input  wire          beat_last,
    input  wire          beat_first,
    input  wire [1:0]    beat_context,

    // Uncorrected descriptor, cycle 3
    input  wire [7:0]    desc_route,
    input  wire [31:0]   desc_frame,
    input  wire [1:0]    desc_port,

    // Corrected descriptor, cycle 4
    input  wire          check_valid,
    input  wire          check_limit,
    input  wire [1:0]    check_context,
    input  wire [7:0]    check_tag,
    input  wire [56:0]   check_entry,
    input  wire [1:0]    check_port,
    input  wire          check_request_hit,
    input  wire          check_fatal,

    // Line slots
    input  wire          slot_available,
    input  wire [7:0]    slot_offer,
    output wire          slot_take,
    output reg           slot_release_valid,
    output reg  [7:0]    slot_release,

    // Line requests
    output reg           request_valid,
    output reg  [76:0]   request_flit,
    output reg  [1:0]    request_port,
    output wire          request_suppress,
    output reg           fix_valid,
    output reg  [76:0]   fix_flit,
    output reg  [1:0]    fix_port,

    // Staging writes
    output reg           write0_valid,
    output reg  [7:0]    write0_slot,
    output reg  [255:0]  write0_data,
    output reg           write0_empty,
    output reg           write1_valid,
    output reg  [7:0]    write1_slot,
    output reg  [255:0]  write1_data,

    // Complete lines
    output reg           done0_valid,
    output reg  [7:0]    done0_slot,
    output reg  [7:0]    done0_job,
    output reg  [1:0]    done0_port,
    output reg           done0_partial,
    output reg           done1_valid,
    output reg  [7:0]    done1_slot,
    output reg  [7:0]    done1_job,
    output reg  [1:0]    done1_port,
    output reg           done1_partial,

    // Finished records
    output wire          record_valid,
    output wire [127:0]  record_data,
    output wire [5:0]    record_core,
    output wire [1:0]    record_level,
    output wire [1:0]    record_port,
    output wire [7:0]    record_job,
    input  wire          record_slot_ready,
    input  wire          record_release_busy,
    input  wire [1:0]    record_bank_closed,

    output wire          hold
);

    localparam CONTEXTS = STREAM_CONTEXTS;

    // ------------------------------------------------------------------------
    // Stream contexts
    // ------------------------------------------------------------------------

    wire [5:0]   context_fill    [0:3];
    wire [31:0]  context_bytes   [0:3];
    wire [7:0]   context_slot    [0:3];
    wire [31:0]  context_lines   [0:3];
    wire         context_dead    [0:3];
    wire [56:0]  context_entry   [0:3];
    wire [1:0]   context_port    [0:3];
    wire [7:0]   context_tag     [0:3];
    wire [7:0]   context_route   [0:3];
    wire [31:0]  context_frame   [0:3];
    wire [255:0] context_merged  [0:3];
    wire         context_fresh   [0:3];
    wire [31:0]  context_crc     [0:3];

    // Stage registers declared ahead of the contexts that read them
    reg          s3_valid;
    reg          s3_first;
    reg  [1:0]   s3_context;
    reg          s5_valid;
    reg  [1:0]   s5_context;
    reg          s5_first;
    reg          s5_base_zero;
    reg  [511:0] s5_window;
    reg  [31:0]  s5_mask;
    reg          s5_complete;
    reg  [3:0]   s5_complete_word;
    reg          fold_valid;
    reg  [1:0]   fold_context;
    reg          fold_first;
    reg          fold_has_data;
    reg  [31:0]  fold_term;

    wire line_kill;
    wire line_open;
    wire merge_emits;

    genvar g;
    generate
        for (g = 0; g < CONTEXTS; g = g + 1) begin : g_context
            wire line_select  = beat_valid & (beat_context == g);
            wire desc_load    = check_valid & ~check_limit & (check_context == g);
            wire dead_set     = desc_load & check_fatal &
                                ~(s3_valid & s3_first & (s3_context == g));
            wire merge_select = s5_valid & (s5_context == g);
            wire fold_select  = fold_valid & (fold_context == g);

            assign context_route[g] = context_entry[g][7:0];
            assign context_frame[g] = context_entry[g][50:19];

            rsr_context u_context (
                .clk             (clk),
                .rst_n           (rst_n),
                .test_mode       (test_mode),
                .line_select     (line_select),
                .line_first      (beat_valid & beat_first),
                .line_count      (beat_count),
                .line_open       (line_open),
                .line_new_slot   (slot_offer),
                .line_kill       (line_kill),
                .fill_before     (context_fill[g]),
                .bytes_after     (context_bytes[g]),
                .slot_before     (context_slot[g]),
                .lines_before    (context_lines[g]),
                .dead            (context_dead[g]),
                .desc_load       (desc_load),
                .desc_entry_in   (check_entry),
                .desc_port_in    (check_port),
                .desc_tag_in     (check_tag),
                .dead_set        (dead_set),
                .desc_entry      (context_entry[g]),
                .desc_port       (context_port[g]),
                .desc_tag        (context_tag[g]),
                .merge_select    (merge_select),
                .merge_job_first (merge_select & s5_first),
                .merge_base_zero (s5_base_zero),
                .merge_window    (s5_window),
                .merge_mask      (s5_mask),
                .merge_complete  (s5_complete),
                .merge_emits     (merge_emits),
                .merged          (context_merged[g]),
                .fresh           (context_fresh[g]),
                .fold_select     (fold_select),
                .fold_first      (fold_first),
                .fold_has_data   (fold_has_data),
                .fold_term       (fold_term),
                .crc_next        (context_crc[g])
            );
        end

        // Context numbers above the count select zeros
        for (g = CONTEXTS; g < 4; g = g + 1) begin : g_absent
            assign context_fill[g]   = 6'd0;
            assign context_bytes[g]  = 32'd0;
            assign context_slot[g]   = 8'd0;
            assign context_lines[g]  = 32'd0;
            assign context_dead[g]   = 1'b0;
            assign context_entry[g]  = 57'd0;
            assign context_port[g]   = 2'd0;
            assign context_tag[g]    = 8'd0;
            assign context_route[g]  = 8'd0;
            assign context_frame[g]  = 32'd0;
            assign context_merged[g] = 256'd0;
            assign context_fresh[g]  = 1'b0;
            assign context_crc[g]    = 32'd0;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Cycle 2: line control
    // ------------------------------------------------------------------------

    wire [5:0]  fill_in      = context_fill[beat_context];
    wire [31:0] bytes_after  = context_bytes[beat_context];
    wire [7:0]  slot_before  = context_slot[beat_context];
    wire [31:0] lines_before = context_lines[beat_context];

    // The kill and the need for a new line are worked out for every context
    // side by side, and beat_context selects between the results last,
    // because the slot take runs on from here to the injector at the east
    // end. A fatal job-table error of the job's first beat in cycle 4 kills
    // the beats of the same job that follow it.
    wire [3:0] kill_by_context;
    wire [3:0] open_by_context;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_line_control
            wire [6:0] sum = {1'b0, context_fill[g]} + {1'b0, beat_count};

            assign kill_by_context[g] = context_dead[g] |
                                        (check_valid & ~check_limit & check_fatal & (check_context == g) &
                                         ~(s3_valid & s3_first & (s3_context == g)));
            assign open_by_context[g] = (context_fill[g] == 6'd0) | (sum > 7'd64);
        end
    endgenerate

    wire       count_nonzero = (beat_count != 6'd0);
    wire       beat_opens    = beat_valid & count_nonzero & slot_available;

    assign line_kill = beat_valid & ~beat_first & kill_by_context[beat_context];
    assign line_open = beat_opens & ~line_kill & open_by_context[beat_context];
    assign slot_take = line_open;

    wire [6:0] fill_sum = {1'b0, fill_in} + {1'b0, beat_count};
    wire [5:0] fill_out = fill_sum[5:0];

    wire upper_complete = (fill_in != 6'd0) & (fill_sum >= 7'd64);
    wire lower_complete = (fill_in < 6'd32) & (fill_sum >= 7'd32);
    wire final_write    = beat_last & ((fill_out[4:0] != 5'd0) |
                                       ((fill_out == 6'd32) & ~lower_complete));
    wire empty_flag     = beat_last & ((lower_complete & (fill_out == 6'd32)) |
                                       ((fill_out != 6'd0) & (fill_out < 6'd32)));
    wire final_done     = beat_last & (fill_out != 6'd0);
    wire final_partial  = ~((fill_out == 6'd32) & lower_complete);
    wire [7:0] slot_after = line_open ? slot_offer : slot_before;

    // Byte packing, first three levels of a tree of joins
    wire [7:0]   level0 [0:31];
    wire [15:0]  level1 [0:15];
    wire [31:0]  level2 [0:7];
    wire [63:0]  level3 [0:3];
    wire [127:0] level4 [0:1];

    generate
        for (g = 0; g < 32; g = g + 1) begin : g_level0
            assign level0[g] = beat_data[8*g +: 8] & {8{beat_keep[g]}};
        end
        for (g = 0; g < 16; g = g + 1) begin : g_level1
            rsr_compact_merge #(.BYTES(1), .COUNT_BITS(1)) u_join (
                .lower       (level0[2*g]),
                .lower_count (beat_keep[2*g]),
                .upper       (level0[2*g+1]),
                .joined      (level1[g])
            );
        end
        for (g = 0; g < 8; g = g + 1) begin : g_level2
            wire [1:0] count = {1'b0, beat_keep[4*g]} + {1'b0, beat_keep[4*g+1]};
            rsr_compact_merge #(.BYTES(2), .COUNT_BITS(2)) u_join (
                .lower       (level1[2*g]),
                .lower_count (count),
                .upper       (level1[2*g+1]),
                .joined      (level2[g])
            );
        end
        for (g = 0; g < 4; g = g + 1) begin : g_level3
            wire [3:0] bits = beat_keep[8*g +: 4];
            wire [2:0] count = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
            rsr_compact_merge #(.BYTES(4), .COUNT_BITS(3)) u_join (
                .lower       (level2[2*g]),
                .lower_count (count),
                .upper       (level2[2*g+1]),
                .joined      (level3[g])
            );
        end
        for (g = 0; g < 2; g = g + 1) begin : g_level4
            reg [3:0] count;
            integer k;
            always @(*) begin
                count = 4'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    count = count + {3'd0, beat_keep[16*g + k]};
                end
            end
            rsr_compact_merge #(.BYTES(8), .COUNT_BITS(4)) u_join (
                .lower       (level3[2*g]),
                .lower_count (count),
                .upper       (level3[2*g+1]),
                .joined      (level4[g])
            );
        end
    endgenerate

    reg [4:0] lower_sixteen_count;
    integer k;

    always @(*) begin
        lower_sixteen_count = 5'd0;
        for (k = 0; k < 16; k = k + 1) begin
            lower_sixteen_count = lower_sixteen_count + {4'd0, beat_keep[k]};
        end
    end

    // Cycle 2 to 3 register
    reg  [127:0] s3_packed_lower;
    reg  [127:0] s3_packed_upper;
    reg  [4:0]   s3_lower_count;
    reg  [5:0]   s3_count;
    reg  [5:0]   s3_fill_in;
    reg  [5:0]   s3_fill_out;
    reg          s3_last;
    reg          s3_kill;
    reg          s3_open;
    reg          s3_upper_complete;
    reg          s3_lower_complete;
    reg          s3_final_write;
    reg          s3_empty;
    reg          s3_final_done;
    reg          s3_final_partial;
    reg  [7:0]   s3_slot_before;
    reg  [7:0]   s3_slot_after;
    reg  [31:0]  s3_lines_before;
    reg  [31:0]  s3_bytes;

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= beat_valid;
        end
    end

    always @(posedge clk) begin
        s3_first          <= beat_first;
        s3_context        <= beat_context;
        s3_packed_lower   <= level4[0];
        s3_packed_upper   <= level4[1];
        s3_lower_count    <= lower_sixteen_count;
        s3_count          <= beat_count;
        s3_fill_in        <= fill_in;
        s3_fill_out       <= fill_out;
        s3_last           <= beat_last;
        s3_kill           <= line_kill;
        s3_open           <= line_open;
        s3_upper_complete <= upper_complete;
        s3_lower_complete <= lower_complete & count_nonzero;
        s3_final_write    <= final_write;
        s3_empty          <= empty_flag;
        s3_final_done     <= final_done;
        s3_final_partial  <= final_partial;
        s3_slot_before    <= slot_before;
        s3_slot_after     <= slot_after;
        s3_lines_before   <= lines_before;
        s3_bytes          <= bytes_after;
    end

    // ------------------------------------------------------------------------
    // Cycle 3: last join and the line request
    // ------------------------------------------------------------------------

    wire [255:0] packed_beat;

    rsr_compact_merge #(.BYTES(16), .COUNT_BITS(5)) u_join_last (
        .lower       (s3_packed_lower),
        .lower_count (s3_lower_count),
        .upper       (s3_packed_upper),
        .joined      (packed_beat)
    );

    wire kill3 = s3_kill |
                 (check_valid & ~check_limit & check_fatal & (check_context == s3_context) & ~s3_first);

    // The second beat of a job reads the descriptor that cycle 4 corrects
    // in the same cycle
    wire bypass3 = check_valid & ~check_limit & (check_context == s3_context) & ~s3_first;

    wire [31:0] stored_frame  = context_frame[s3_context];
    wire [7:0]  request_route = s3_first ? desc_route :
                                (bypass3 ? check_entry[7:0] : context_route[s3_context]);
    wire [31:0] request_frame = s3_first ? desc_frame :
                                (bypass3 ? check_entry[50:19] : stored_frame);
    wire [1:0]  request_port_3 = s3_first ? desc_port :
                                 (bypass3 ? check_port : context_port[s3_context]);
    wire [31:0] line_frame    = (s3_lines_before == 32'd0) ? request_frame :
                                (stored_frame + s3_lines_before);

    function [76:0] stash_request;
        input [7:0]  slot;
        input [5:0]  core;
        input [1:0]  level;
        input [31:0] frame;
        begin
            stash_request = {4'd1, 1'b0, slot, core, level, 8'd0, 10'd0, frame, 6'd0};
        end
    endfunction

    reg       request_first;
    reg [7:0] request_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= s3_valid & s3_open;
        end
    end

    always @(posedge clk) begin
        request_flit  <= stash_request(s3_slot_after, request_route[5:0], request_route[7:6], line_frame);
        request_port  <= request_port_3;
        request_slot  <= s3_slot_after;
        request_first <= s3_first;
    end

    // Cycle 3 to 4 register
    reg          s4_valid;
    reg          s4_first;
    reg  [1:0]   s4_context;
    reg  [255:0] s4_packed;
    reg  [5:0]   s4_count;
    reg  [5:0]   s4_fill_in;
    reg  [5:0]   s4_fill_out;
    reg          s4_last;
    reg          s4_kill;
    reg          s4_upper_complete;
    reg          s4_lower_complete;
    reg          s4_final_write;
    reg          s4_empty;
    reg          s4_final_done;
    reg          s4_final_partial;
    reg  [7:0]   s4_slot_before;
    reg  [7:0]   s4_slot_after;
    reg  [31:0]  s4_bytes;

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    always @(posedge clk) begin
        s4_first          <= s3_first;
        s4_context        <= s3_context;
        s4_packed         <= packed_beat;
        s4_count          <= s3_count;
        s4_fill_in        <= s3_fill_in;
        s4_fill_out       <= s3_fill_out;
        s4_last           <= s3_last;
        s4_kill           <= kill3;
        s4_upper_complete <= s3_upper_complete;
        s4_lower_complete <= s3_lower_complete;
        s4_final_write    <= s3_final_write;
        s4_empty          <= s3_empty;
        s4_final_done     <= s3_final_done;
        s4_final_partial  <= s3_final_partial;
        s4_slot_before    <= s3_slot_before;
        s4_slot_after     <= s3_slot_after;
        s4_bytes          <= s3_bytes;
    end

    // ------------------------------------------------------------------------
    // Cycle 4: request check, rotation into the half-line window
    // ------------------------------------------------------------------------

    wire kill4 = s4_kill | (s4_first & check_valid & check_fatal);

    assign request_suppress = kill4 | (request_first & check_valid & check_request_hit);

    always @(posedge clk) begin
        if (!rst_n) begin
            fix_valid          <= 1'b0;
            slot_release_valid <= 1'b0;
        end else begin
            fix_valid          <= request_valid & ~kill4 & request_first & check_valid & check_request_hit;
            slot_release_valid <= request_valid & kill4;
        end
    end

    always @(posedge clk) begin
        fix_flit     <= stash_request(request_slot, check_entry[5:0], check_entry[7:6], check_entry[50:19]);
        fix_port     <= check_port;
        slot_release <= request_slot;
    end

    wire [4:0]   rotation = s4_fill_in[4:0];
    wire [511:0] window   = {256'd0, s4_packed} << {rotation, 3'b000};
    wire [5:0]   mask_end = {1'b0, rotation} + s4_count;
    reg  [31:0]  mask;

    always @(*) begin
        for (k = 0; k < 32; k = k + 1) begin
            mask[k] = (k >= rotation) & (k < mask_end);
        end
    end

    // Records of jobs over the interleave limit skip the CRC
    wire limit_token = check_valid & check_limit & ~check_fatal;

    // Cycle 4 to 5 register
    reg          s5_last;
    reg          s5_kill;
    reg  [5:0]   s5_fill_out;
    reg          s5_upper_complete;
    reg          s5_lower_complete;
    reg          s5_final_write;
    reg          s5_empty;
    reg          s5_final_done;
    reg          s5_final_partial;
    reg  [7:0]   s5_slot_before;
    reg  [7:0]   s5_slot_after;
    reg  [31:0]  s5_bytes;
    reg          s5_limit;
    reg  [7:0]   s5_limit_tag;
    reg  [56:0]  s5_limit_entry;
    reg  [1:0]   s5_limit_port;

    always @(posedge clk) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s5_limit <= 1'b0;
        end else begin
            s5_valid <= s4_valid & ~kill4;
            s5_limit <= limit_token;
        end
    end

    always @(posedge clk) begin
        s5_context        <= s4_context;
        s5_first          <= s4_first;
        s5_base_zero      <= (s4_fill_in == 6'd0);
        s5_window         <= window;
        s5_mask           <= mask;
        s5_complete       <= s4_upper_complete | s4_lower_complete;
        s5_complete_word  <= {4{s4_upper_complete | s4_lower_complete}};
        s5_last           <= s4_last;
        s5_kill           <= kill4;
        s5_fill_out       <= s4_fill_out;
        s5_upper_complete <= s4_upper_complete;
        s5_lower_complete <= s4_lower_complete;
        s5_final_write    <= s4_final_write;
        s5_empty          <= s4_empty;
        s5_final_done     <= s4_final_done;
        s5_final_partial  <= s4_final_partial;
        s5_slot_before    <= s4_slot_before;
        s5_slot_after     <= s4_slot_after;
        s5_bytes          <= s4_bytes;
        s5_limit_tag      <= check_tag;
        s5_limit_entry    <= check_entry;
        s5_limit_port     <= check_port;
    end

    // ------------------------------------------------------------------------
    // Cycle 5: merge, staging writes, complete lines
    // ------------------------------------------------------------------------

    // The final half takes its select from a copy of s5_complete for each
    // 64-bit word, because the one register that also serves every context
    // could not reach all those selects and the write data in time
    wire [255:0] merged = context_merged[s5_context];
    wire [255:0] final_half;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_final_word
            assign final_half[64*g +: 64] = s5_complete_word[g] ? s5_window[256 + 64*g +: 64] :
                                                                  merged[64*g +: 64];
        end
    endgenerate

    wire [255:0] final_data = {3'b000, s5_fill_out[4:0], final_half[247:0]};
    wire [56:0]  job_entry  = context_entry[s5_context];
    wire [7:0]   job_index  = {job_entry[10:8], job_entry[15:11]};
    wire [1:0]   job_port   = context_port[s5_context];

    always @(posedge clk) begin
        if (!rst_n) begin
            write0_valid <= 1'b0;
            write1_valid <= 1'b0;
            done0_valid  <= 1'b0;
            done1_valid  <= 1'b0;
        end else begin
            write0_valid <= s5_valid & (s5_lower_complete | (s5_final_write & ~s5_fill_out[5]));
            write1_valid <= s5_valid & (s5_upper_complete | (s5_final_write & s5_fill_out[5]));
            done0_valid  <= s5_valid & s5_upper_complete;
            done1_valid  <= s5_valid & s5_final_done;
        end
    end

    always @(posedge clk) begin
        write0_slot   <= s5_slot_after;
        write0_data   <= s5_lower_complete ? merged : final_data;
        write0_empty  <= s5_empty;
        write1_slot   <= s5_upper_complete ? s5_slot_before : s5_slot_after;
        write1_data   <= s5_upper_complete ? merged : final_data;
        done0_slot    <= s5_slot_before;
        done0_job     <= job_index;
        done0_port    <= job_port;
        done0_partial <= 1'b0;
        done1_slot    <= s5_slot_after;
        done1_job     <= job_index;
        done1_port    <= job_port;
        done1_partial <= s5_final_partial;
    end

    // ------------------------------------------------------------------------
    // CRC queue: halves in job order, end and limit tokens
    // ------------------------------------------------------------------------

    wire fresh = context_fresh[s5_context];

    wire entry_a_valid = s5_valid & s5_complete;
    wire entry_b_valid = s5_valid & s5_final_write & (s5_fill_out[4:0] != 5'd0);
    wire job_end       = s5_valid & s5_last;
    wire entry_c_valid = job_end & ~entry_a_valid & ~entry_b_valid;

    assign merge_emits = entry_a_valid | entry_b_valid;

    // Entry fields: has data, data, context, first, end, pad, limit
    localparam ENTRY_BITS = 1 + 256 + 2 + 1 + 1 + 5 + 1;

    wire [ENTRY_BITS-1:0] entry_a = {1'b1, merged, s5_context, fresh,
                                     job_end & ~entry_b_valid, 5'd0, 1'b0};
    wire [ENTRY_BITS-1:0] entry_b = {1'b1, final_half, s5_context,
                                     fresh & ~entry_a_valid, job_end,
                                     5'd0 - s5_fill_out[4:0], 1'b0};
    wire [ENTRY_BITS-1:0] entry_c = {1'b0, 256'd0, s5_context, fresh, 1'b1, 5'd0, 1'b0};
    wire [ENTRY_BITS-1:0] entry_l = {1'b0, 256'd0, 2'd0, 1'b1, 1'b1, 5'd0, 1'b1};
    wire [ENTRY_BITS-1:0] entry_valid_bc = entry_b_valid ? entry_b : entry_c;

    wire [ENTRY_BITS-1:0] crc_queue [0:7];
    reg  [2:0]            crc_read;
    reg  [2:0]            crc_write;
    reg  [3:0]            crc_count;

    wire [1:0] pushes_first  = {1'b0, entry_a_valid};
    wire [1:0] pushes_second = pushes_first + {1'b0, entry_b_valid | entry_c_valid};
    wire [1:0] pushes_total  = pushes_second + {1'b0, s5_limit};
    wire       crc_pop       = (crc_count != 4'd0);

    wire [2:0] slot_a = crc_write;
    wire [2:0] slot_b = crc_write + {2'b00, pushes_first[0]};
    wire [2:0] slot_l = crc_write + {1'b0, pushes_second};

    // Entries load through their own clock gates
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_crc_entry
            wire                  take_a = entry_a_valid & (slot_a == g);
            wire                  take_b = (entry_b_valid | entry_c_valid) & (slot_b == g);
            wire                  take_l = s5_limit & (slot_l == g);
            wire                  entry_clk;
            reg  [ENTRY_BITS-1:0] entry_q;

            rsr_clock_gate u_gate (
                .clk       (clk),
                .enable    (take_a | take_b | take_l),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (take_a) begin
                    entry_q <= entry_a;
                end else if (take_b) begin
                    entry_q <= entry_valid_bc;
                end else begin
                    entry_q <= entry_l;
                end
            end

            assign crc_queue[g] = entry_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            crc_read  <= 3'd0;
            crc_write <= 3'd0;
            crc_count <= 4'd0;
        end else begin
            crc_write <= crc_write + {1'b0, pushes_total};
            crc_read  <= crc_read + {2'b00, crc_pop};
            crc_count <= crc_count + {2'b00, pushes_total} - {3'd0, crc_pop};
        end
    end

    // The queue is not held. It passes on an entry in every cycle, a job
    // writes no more entries than it has beats, and only the jobs in
    // progress when a busy run starts, one to a context, can write one more
    // at their last beat. A limit token takes the cycle of its job's last
    // beat. At most STREAM_CONTEXTS + 1 of the eight entries are in use.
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
            assert (crc_count <= STREAM_CONTEXTS + 1);
        end
    end
`endif

    // Records wait in job-end order, first for their CRC, then for the
    // publisher
    localparam INFO_BITS = 8 + 57 + 2 + 32 + 4;

    wire [INFO_BITS-1:0] info_end   = {context_tag[s5_context], job_entry, job_port, s5_bytes, 4'd0};
    wire [INFO_BITS-1:0] info_limit = {s5_limit_tag, s5_limit_entry, s5_limit_port, 32'd0, 4'd1};
    wire                 info_push_end = job_end & ~s5_kill;

    wire [INFO_BITS-1:0] info_queue [0:15];
    wire [31:0]          info_crc   [0:15];
    reg  [3:0]           head_read;
    reg  [3:0]           next_read;
    reg  [3:0]           info_write;
    reg  [3:0]           info_filled;
    reg  [4:0]           info_count;
    reg  [4:0]           info_ready;
    wire                 crc_done;
    wire [31:0]          job_crc;

    wire [3:0] info_slot_limit = info_write + {3'd0, info_push_end};

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_info_entry
            wire                 take_end   = info_push_end & (info_write == g);
            wire                 take_limit = s5_limit & (info_slot_limit == g);
            wire                 take_crc   = crc_done & (info_filled == g);
            wire                 info_clk;
            wire                 crc_clk;
            reg  [INFO_BITS-1:0] info_q;
            reg  [31:0]          crc_q;

            rsr_clock_gate u_info_gate (
                .clk       (clk),
                .enable    (take_end | take_limit),
                .test_mode (test_mode),
                .gated_clk (info_clk)
            );

            rsr_clock_gate u_crc_gate (
                .clk       (clk),
                .enable    (take_crc),
                .test_mode (test_mode),
                .gated_clk (crc_clk)
            );

            always @(posedge info_clk) begin
                info_q <= take_end ? info_end : info_limit;
            end

            always @(posedge crc_clk) begin
                crc_q <= job_crc;
            end

            assign info_queue[g] = info_q;
            assign info_crc[g]   = crc_q;
        end
    endgenerate

    wire [1:0] info_pushes = {1'b0, info_push_end} + {1'b0, s5_limit};

    // The publisher takes a record when it has a slot, a staging bank is
    // open to its body and no release read is made. The same test is made
    // here from the registers that it reads, because the round trip through
    // the publisher at the east end could not reach the head copy in time.
    wire       body_open   = (~write0_valid & ~record_bank_closed[0]) |
                             (~write1_valid & ~record_bank_closed[1]);
    wire       info_pop    = record_valid & record_slot_ready & body_open & ~record_release_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_read   <= 4'd0;
            next_read   <= 4'd1;
            info_write  <= 4'd0;
            info_filled <= 4'd0;
            info_count  <= 5'd0;
            info_ready  <= 5'd0;
        end else begin
            info_write  <= info_write + {2'b00, info_pushes};
            info_filled <= info_filled + {3'd0, crc_done};
            head_read   <= head_read + {3'd0, info_pop};
            next_read   <= next_read + {3'd0, info_pop};
            info_count  <= info_count + {3'd0, info_pushes} - {4'd0, info_pop};
            info_ready  <= info_ready + {4'd0, crc_done} - {4'd0, info_pop};
        end
    end

    // Head copy, from the entry after the head when the head leaves. The
    // 16-way selects then end at a register instead of running on into the
    // staging check bits. A CRC written in the same cycle is taken as it
    // arrives, so a record is offered in the cycle after its CRC is written.
    // The other fields are written with the job's CRC queue entry, at least
    // six cycles earlier.
    reg [INFO_BITS-1:0] head_info;
    reg [31:0]          head_crc;

    wire crc_to_head = crc_done & (info_filled == head_read);
    wire crc_to_next = crc_done & (info_filled == next_read);

    always @(posedge clk) begin
        if (info_pop) begin
            head_info <= info_queue[next_read];
            head_crc  <= crc_to_next ? job_crc : info_crc[next_read];
        end else begin
            head_info <= info_queue[head_read];
            head_crc  <= crc_to_head ? job_crc : info_crc[head_read];
        end
    end

    // Up to eight slots follow the count past the threshold, four in the
    // beat registers and four through the ingress queue while this register
    // and tready's pass the hold on. Each writes at most one record, so a
    // hold at eight of the sixteen entries never lets the queue overflow.
    reg info_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            info_hold <= 1'b0;
        end else begin
            info_hold <= (info_count >= 5'd8);
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (info_count <= 5'd16);
        end
    end
`endif

    assign hold = info_hold;

    // ------------------------------------------------------------------------
    // CRC pipeline: two half terms, joined term, fold, trim of the padding
    // ------------------------------------------------------------------------

    // The head is registered before the terms, to keep the queue's select
    // off the XOR trees
    reg                   head_valid;
    reg  [ENTRY_BITS-1:0] head_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= crc_pop;
        end
    end

    always @(posedge clk) begin
        head_entry <= crc_queue[crc_read];
    end

    wire [255:0] head_data = head_entry[ENTRY_BITS-2 -: 256];
    wire [31:0]  lower_term;
    wire [31:0]  upper_term;

    rsr_crc_data #(.BYTES(16)) u_lower_term (
        .data (head_data[127:0]),
        .crc  (lower_term)
    );

    rsr_crc_data #(.BYTES(16)) u_upper_term (
        .data (head_data[255:128]),
        .crc  (upper_term)
    );

    reg         term_valid;
    reg         term_has_data;
    reg  [1:0]  term_context;
    reg         term_first;
    reg         term_end;
    reg  [4:0]  term_pad;
    reg         term_limit;
    reg  [31:0] term_lower;
    reg  [31:0] term_upper;

    always @(posedge clk) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= head_valid;
        end
    end

    always @(posedge clk) begin
        term_has_data <= head_entry[ENTRY_BITS-1];
        term_context  <= head_entry[9:8];
        term_first    <= head_entry[7];
        term_end      <= head_entry[6];
        term_pad      <= head_entry[5:1];
        term_limit    <= head_entry[0];
        term_lower    <= lower_term;
        term_upper    <= upper_term;
    end

    wire [31:0] lower_advanced;

    rsr_crc_zero #(.BYTES(16)) u_lower_advance (
        .crc_in  (term_lower),
        .crc_out (lower_advanced)
    );

    reg         fold_end;
    reg  [4:0]  fold_pad;
    reg         fold_limit;

    always @(posedge clk) begin
        if (!rst_n) begin
            fold_valid <= 1'b0;
        end else begin
            fold_valid <= term_valid & ~term_limit;
        end
    end

    reg         trim_limit_skip;

    always @(posedge clk) begin
        fold_context    <= term_context;
        fold_first      <= term_first;
        fold_has_data   <= term_has_data;
        fold_term       <= lower_advanced ^ term_upper;
        fold_end        <= term_end;
        fold_pad        <= term_pad;
        fold_limit      <= term_limit;
        trim_limit_skip <= term_valid & term_limit;
    end

    // Fold in the context, then take back the zero padding of the last half
    reg         trim1_valid;
    reg         trim1_limit;
    reg  [4:0]  trim1_pad;
    reg  [31:0] trim1_crc;

    always @(posedge clk) begin
        if (!rst_n) begin
            trim1_valid <= 1'b0;
        end else begin
            trim1_valid <= (fold_valid & fold_end) | trim_limit_skip;
        end
    end

    always @(posedge clk) begin
        trim1_limit <= fold_limit;
        trim1_pad   <= fold_pad;
        trim1_crc   <= context_crc[fold_context];
    end

    wire [31:0] back1;
    wire [31:0] back2;
    wire [31:0] back3;

    rsr_crc_unzero #(.BYTES(1)) u_back1 (.crc_in(trim1_crc), .crc_out(back1));
    rsr_crc_unzero #(.BYTES(2)) u_back2 (.crc_in(trim1_crc), .crc_out(back2));
    rsr_crc_unzero #(.BYTES(3)) u_back3 (.crc_in(trim1_crc), .crc_out(back3));

    reg         trim2_valid;
    reg         trim2_limit;
    reg  [4:2]  trim2_pad;
    reg  [31:0] trim2_crc;

    always @(posedge clk) begin
        if (!rst_n) begin
            trim2_valid <= 1'b0;
        end else begin
            trim2_valid <= trim1_valid;
        end
    end

    always @(posedge clk) begin
        trim2_limit <= trim1_limit;
        trim2_pad   <= trim1_pad[4:2];
        case (trim1_pad[1:0])
            2'd1:    trim2_crc <= back1;
            2'd2:    trim2_crc <= back2;
            2'd3:    trim2_crc <= back3;
            default: trim2_crc <= trim1_crc;
        endcase
    end

    wire [31:0] back4;
    wire [31:0] back8;
    wire [31:0] back12;

    rsr_crc_unzero #(.BYTES(4))  u_back4  (.crc_in(trim2_crc), .crc_out(back4));
    rsr_crc_unzero #(.BYTES(8))  u_back8  (.crc_in(trim2_crc), .crc_out(back8));
    rsr_crc_unzero #(.BYTES(12)) u_back12 (.crc_in(trim2_crc), .crc_out(back12));

    reg         trim3_valid;
    reg         trim3_limit;
    reg         trim3_pad;
    reg  [31:0] trim3_crc;

    always @(posedge clk) begin
        if (!rst_n) begin
            trim3_valid <= 1'b0;
        end else begin
            trim3_valid <= trim2_valid;
        end
    end

    always @(posedge clk) begin
        trim3_limit <= trim2_limit;
        trim3_pad   <= trim2_pad[4];
        case (trim2_pad[3:2])
            2'd1:    trim3_crc <= back4;
            2'd2:    trim3_crc <= back8;
            2'd3:    trim3_crc <= back12;
            default: trim3_crc <= trim2_crc;
        endcase
    end

    wire [31:0] back16;

    rsr_crc_unzero #(.BYTES(16)) u_back16 (.crc_in(trim3_crc), .crc_out(back16));

    assign job_crc  = trim3_limit ? 32'd0 : ~(trim3_pad ? back16 : trim3_crc);
    assign crc_done = trim3_valid;

    // ------------------------------------------------------------------------
    // Record
    // ------------------------------------------------------------------------

    // A queue word holds the tag (102:95), the entry (94:38), the port
    // (37:36), the byte count (35:4) and the status (3:0)
    wire [56:0] data_upper   = head_info[102:46];
    wire [35:0] data_lower   = head_info[35:0];
    wire [17:0] route_fields = head_info[53:36];
    wire [7:0]  info_tag     = data_upper[56:49];
    wire [48:0] info_entry   = data_upper[48:0];
    wire [31:0] info_bytes   = data_lower[35:4];
    wire [3:0]  info_status  = data_lower[3:0];

    assign record_valid = (info_ready != 5'd0);
    assign record_data  = {info_entry[42:11], 1'b0, 2'b00, info_entry[48:43], info_status,
                           info_entry[2:0], info_entry[10:3], info_tag, info_bytes,
                           head_crc};
    assign record_core  = route_fields[7:2];
    assign record_level = route_fields[9:8];
    assign record_port  = route_fields[1:0];
    assign record_job   = {route_fields[12:10], route_fields[17:13]};

endmodule
