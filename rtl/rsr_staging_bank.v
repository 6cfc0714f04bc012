// ============================================================================
// rsr_staging_bank.v
// One staging bank with its write queue
// ============================================================================

module rsr_staging_bank (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,

    // Encoded writes
    input  wire          write_valid,
    input  wire [7:0]    write_slot,
    input  wire [289:0]  write_word,
    output wire [1:0]    write_count,

    // Reads, data one cycle later, of a line slot or a record slot
    input  wire          read_valid,
    input  wire [7:0]    read_line_slot,
    input  wire [7:0]    read_record_slot,
    input  wire          read_record,
    output wire [289:0]  read_word
);

    // ------------------------------------------------------------------------
    // Write queue, two entries, each loaded through its own clock gate
    // ------------------------------------------------------------------------

    wire [7:0]   queue_slot  [0:1];
    wire [289:0] queue_word  [0:1];
    reg  [1:0]   queue_valid;
    reg          queue_read;
    reg          queue_write;
    reg  [1:0]   queue_count;

    wire drain = (queue_count != 2'd0) & ~read_valid;

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
            wire         entry_clk;
            reg  [7:0]   entry_slot;
            reg  [289:0] entry_word;

            rsr_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_valid & (queue_write == e)),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_slot <= write_slot;
                entry_word <= write_word;
            end

            assign queue_slot[e] = entry_slot;
            assign queue_word[e] = entry_word;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_read  <= 1'b0;
            queue_write <= 1'b0;
            queue_count <= 2'd0;
            queue_valid <= 2'd0;
        end else begin
            if (write_valid) begin
                queue_write <= ~queue_write;
            end
            if (drain) begin
                queue_read <= ~queue_read;
            end
            queue_count <= queue_count + {1'b0, write_valid} - {1'b0, drain};
            if (drain) begin
                queue_valid[queue_read] <= 1'b0;
            end
            if (write_valid) begin
                queue_valid[queue_write] <= 1'b1;
            end
        end
    end

    assign write_count = queue_count;

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    wire [7:0]   read_slot = read_record ? read_record_slot : read_line_slot;
    wire [7:0]   address   = read_valid ? read_slot : queue_slot[queue_read];
    wire [289:0] drain_word = queue_word[queue_read];
    wire [289:0] macro_word;

    rsr_sram_256x128 u_lower (
        .clk        (clk),
        .enable     (read_valid | drain),
        .write      (drain),
        .address    (address),
        .write_data (drain_word[127:0]),
        .read_data  (macro_word[127:0])
    );

    rsr_sram_256x128 u_upper (
        .clk        (clk),
        .enable     (read_valid | drain),
        .write      (drain),
        .address    (address),
        .write_data (drain_word[255:128]),
        .read_data  (macro_word[255:128])
    );

    rsr_sram_256x34 u_check (
        .clk        (clk),
        .enable     (read_valid | drain),
        .write      (drain),
        .address    (address),
        .write_data (drain_word[289:256]),
        .read_data  (macro_word[289:256])
    );

    // ------------------------------------------------------------------------
    // Read search of the write queue, youngest entry first
    // ------------------------------------------------------------------------

    // Both slots that a read may take are searched side by side, and the
    // choice between them comes last, because it is decided late at the
    // far end of the partition
    wire [7:0] candidate_slot [0:1];
    reg  [1:0] candidate_hit;
    reg  [1:0] candidate_entry;
    reg  [4:0] forward_hit;
    reg  [4:0] forward_entry;
    reg        age;
    integer c;
    integer i;

    assign candidate_slot[0] = read_line_slot;
    assign candidate_slot[1] = read_record_slot;

    always @(*) begin
        for (c = 0; c < 2; c = c + 1) begin
            candidate_hit[c]   = 1'b0;
            candidate_entry[c] = queue_read;
            for (i = 0; i < 2; i = i + 1) begin
                age = queue_read ^ i[0];
                if (queue_valid[age] && queue_slot[age] == candidate_slot[c]) begin
                    candidate_hit[c]   = 1'b1;
                    candidate_entry[c] = age;
                end
            end
        end
    end

    wire search_hit   = candidate_hit[read_record];
    wire search_entry = candidate_entry[read_record];

    // Only the hit and the entry that holds it are registered, and the word
    // is taken from the entry a cycle later. A read is issued only while the
    // queue holds one entry or none, so no write lands on the valid entry
    // at that edge and it still holds the word that was searched. The hit
    // and the entry are held once for each 64-bit word and once for the
    // check bits, because a single register cannot reach the 290 read
    // multiplexers along the three macros within the cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            forward_hit <= 5'd0;
        end else begin
            forward_hit <= {5{read_valid & search_hit}};
        end
    end

    always @(posedge clk) begin
        forward_entry <= {5{search_entry}};
    end

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_word
            wire [63:0] forward_word = forward_entry[w] ? queue_word[1][64*w +: 64] :
                                                          queue_word[0][64*w +: 64];

            assign read_word[64*w +: 64] = forward_hit[w] ? forward_word : macro_word[64*w +: 64];
        end
    endgenerate

    wire [33:0] forward_check = forward_entry[4] ? queue_word[1][289:256] : queue_word[0][289:256];

    assign read_word[289:256] = forward_hit[4] ? forward_check : macro_word[289:256];

endmodule
