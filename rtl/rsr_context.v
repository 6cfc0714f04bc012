// ============================================================================
// rsr_context.v
// Stream context: line fill, half line, byte count, CRC
// ============================================================================

module rsr_context (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // Line control, cycle 2
    input  wire         line_select,
    input  wire         line_first,
    input  wire [5:0]   line_count,
    input  wire         line_open,
    input  wire [7:0]   line_new_slot,
    input  wire         line_kill,
    output wire [5:0]   fill_before,
    output wire [31:0]  bytes_after,
    output wire [7:0]   slot_before,
    output wire [31:0]  lines_before,
    output wire         dead,

    // Descriptor after the check, cycle 4
    input  wire         desc_load,
    input  wire [56:0]  desc_entry_in,
    input  wire [1:0]   desc_port_in,
    input  wire [7:0]   desc_tag_in,
    input  wire         dead_set,
    output reg  [56:0]  desc_entry,
    output reg  [1:0]   desc_port,
    output reg  [7:0]   desc_tag,

    // Half-line merge, cycle 5
    input  wire         merge_select,
    input  wire         merge_job_first,
    input  wire         merge_base_zero,
    input  wire [511:0] merge_window,
    input  wire [31:0]  merge_mask,
    input  wire         merge_complete,
    input  wire         merge_emits,
    output wire [255:0] merged,
    output wire         fresh,

    // CRC fold
    input  wire         fold_select,
    input  wire         fold_first,
    input  wire         fold_has_data,
    input  wire [31:0]  fold_term,
    output wire [31:0]  crc_next
);

    localparam [31:0] CRC_INIT = 32'hFFFF_FFFF;

    wire gated_clk;

    rsr_clock_gate u_gate (
        .clk       (clk),
        .enable    (line_select | desc_load | dead_set | merge_select | fold_select | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Line fill and byte count
    // ------------------------------------------------------------------------

    reg  [5:0]  fill;
    reg  [31:0] bytes;
    reg  [7:0]  slot;
    reg  [31:0] lines;
    reg         dead_q;

    wire [5:0]  fill_after = fill_before + line_count;
    wire [31:0] lines_next = lines_before + 32'd1;

    assign fill_before  = line_first ? 6'd0 : fill;
    assign bytes_after  = (line_first ? 32'd0 : bytes) + {26'd0, line_count};
    assign slot_before  = slot;
    assign lines_before = line_first ? 32'd0 : lines;
    assign dead         = dead_q;

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            fill   <= 6'd0;
            bytes  <= 32'd0;
            lines  <= 32'd0;
            dead_q <= 1'b0;
        end else begin
            if (line_select && !line_kill) begin
                fill  <= fill_after;
                bytes <= bytes_after;
                lines <= line_open ? lines_next : lines_before;
            end
            if (line_select && line_first) begin
                dead_q <= 1'b0;
            end else if (dead_set) begin
                dead_q <= 1'b1;
            end
        end
    end

    always @(posedge gated_clk) begin
        if (line_select && line_open) begin
            slot <= line_new_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor
    // ------------------------------------------------------------------------

    always @(posedge gated_clk) begin
        if (desc_load) begin
            desc_entry <= desc_entry_in;
            desc_port  <= desc_port_in;
            desc_tag   <= desc_tag_in;
        end
    end

    // ------------------------------------------------------------------------
    // Half line
    // ------------------------------------------------------------------------

    reg  [255:0] half;
    reg          fresh_q;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin : g_merge
            wire [7:0] base = merge_base_zero ? 8'd0 : half[8*byte_index +: 8];
            assign merged[8*byte_index +: 8] = merge_mask[byte_index] ?
                                               merge_window[8*byte_index +: 8] : base;
        end
    endgenerate

    // Fresh until the job has sent its first half to the CRC
    assign fresh = merge_job_first | fresh_q;

    always @(posedge gated_clk) begin
        if (merge_select) begin
            half <= merge_complete ? merge_window[511:256] : merged;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            fresh_q <= 1'b0;
        end else if (merge_select) begin
            fresh_q <= fresh & ~merge_emits;
        end
    end

    // ------------------------------------------------------------------------
    // CRC fold
    // ------------------------------------------------------------------------

    reg  [31:0] crc;
    wire [31:0] crc_base = fold_first ? CRC_INIT : crc;
    wire [31:0] crc_advanced;

    rsr_crc_zero #(
        .BYTES (32)
    ) u_advance (
        .crc_in  (crc_base),
        .crc_out (crc_advanced)
    );

    assign crc_next = fold_has_data ? (crc_advanced ^ fold_term) : crc_base;

    always @(posedge gated_clk) begin
        if (fold_select) begin
            crc <= crc_next;
        end
    end

endmodule
