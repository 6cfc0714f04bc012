// ============================================================================
// rsr_staging.v
// Staging buffer of 256 line slots in two banks
// ============================================================================

module rsr_staging (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,

    // Line writes
    input  wire          write0_valid,
    input  wire [7:0]    write0_slot,
    input  wire [255:0]  write0_data,
    input  wire          write0_empty,
    input  wire          write1_valid,
    input  wire [7:0]    write1_slot,
    input  wire [255:0]  write1_data,

    // Record body writes into either bank
    input  wire          record_valid,
    input  wire [7:0]    record_slot,
    input  wire [255:0]  record_data,
    output wire          record_ready,
    output wire          record_bank,
    output reg  [1:0]    record_bank_closed,

    // Error injection into bank 0
    input  wire          inject_single,
    input  wire          inject_double,
    input  wire          inject_flag,
    input  wire [7:0]    inject_index,
    output wire          inject_done,

    // Reads
    output wire          read_allowed,
    input  wire          read0_valid,
    input  wire [7:0]    read0_line_slot,
    input  wire [7:0]    read0_record_slot,
    input  wire          read0_record,
    input  wire          read1_valid,
    input  wire [7:0]    read1_slot,

    // Corrected read data, two cycles after the read, and the bank 0 error
    // flags three cycles after it
    output wire [255:0]  read0_data,
    output wire          read0_empty,
    output wire          read0_single,
    output wire          read0_double,
    output wire [255:0]  read1_data,
    output wire          read1_single,
    output wire          read1_double
);

    // ------------------------------------------------------------------------
    // Encode
    // ------------------------------------------------------------------------

    wire [1:0] count0;
    wire [1:0] count1;

    // A bank takes at most one write per cycle and is read only while its
    // queue holds one entry or none, so the queue drains in every cycle in
    // which it is full
    assign read_allowed = (count0 <= 2'd1) & (count1 <= 2'd1);

    // Bodies take the banks in turn. A body whose turn falls on a bank with
    // a line write waits one cycle for it when that bank had no line write
    // in the cycle before, because the line halves of two-beat jobs would
    // otherwise lock every body onto one bank. Otherwise it takes the other
    // bank, which keeps one-beat jobs at a body per cycle. The closed flags
    // are registers, since the assembly makes the same test for its queue.
    reg  body_turn;
    wire bank0_open = ~write0_valid & ~record_bank_closed[0];
    wire bank1_open = ~write1_valid & ~record_bank_closed[1];

    assign record_ready = bank0_open | bank1_open;
    assign record_bank  = bank1_open & (~bank0_open | body_turn);

    wire record_write = record_valid & record_ready;
    wire next_turn    = record_write ? ~record_bank : body_turn;

    always @(posedge clk) begin
        if (!rst_n) begin
            body_turn          <= 1'b0;
            record_bank_closed <= 2'b00;
        end else begin
            body_turn          <= next_turn;
            record_bank_closed <= {~next_turn & ~write0_valid, next_turn & ~write1_valid};
        end
    end

    wire         bank0_valid  = write0_valid | (record_write & ~record_bank);
    wire [7:0]   bank0_slot   = write0_valid ? write0_slot : record_slot;
    wire         bank1_valid  = write1_valid | (record_write & record_bank);
    wire [7:0]   bank1_slot   = write1_valid ? write1_slot : record_slot;

    wire [289:0] line0_word;
    wire [289:0] record_word;
    wire [289:0] line1_word;

    rsr_staging_encode u_encode0 (
        .data  (write0_data),
        .empty (write0_empty),
        .word  (line0_word)
    );

    rsr_staging_encode u_encode_record (
        .data  (record_data),
        .empty (1'b0),
        .word  (record_word)
    );

    rsr_staging_encode u_encode1 (
        .data  (write1_data),
        .empty (1'b0),
        .word  (line1_word)
    );

    wire [255:0] inject_single_mask = 256'd1 << inject_index;
    wire [255:0] inject_double_mask = inject_single_mask | (inject_single_mask << 1) |
                                      {255'd0, inject_index == 8'd255};
    wire [255:0] inject_mask = inject_double ? inject_double_mask :
                               (inject_single ? inject_single_mask : 256'd0);

    // Line and record words are encoded apart and chosen last, which keeps
    // the write select off the check trees. Injection arms line writes only.
    wire [289:0] bank0_word = write0_valid ? (line0_word ^ {1'b0, inject_flag, 32'd0, inject_mask}) :
                              record_word;
    wire [289:0] bank1_word = write1_valid ? line1_word : record_word;

    assign inject_done = write0_valid & (inject_single | inject_double | inject_flag);

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [289:0] read0_word;
    wire [289:0] read1_word;

    rsr_staging_bank u_bank0 (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .write_valid      (bank0_valid),
        .write_slot       (bank0_slot),
        .write_word       (bank0_word),
        .write_count      (count0),
        .read_valid       (read0_valid),
        .read_line_slot   (read0_line_slot),
        .read_record_slot (read0_record_slot),
        .read_record      (read0_record),
        .read_word        (read0_word)
    );

    rsr_staging_bank u_bank1 (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .write_valid      (bank1_valid),
        .write_slot       (bank1_slot),
        .write_word       (bank1_word),
        .write_count      (count1),
        .read_valid       (read1_valid),
        .read_line_slot   (read1_slot),
        .read_record_slot (8'd0),
        .read_record      (1'b0),
        .read_word        (read1_word)
    );

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    // Bank 0's flags take one more cycle, because the injector uses the
    // lower half's flags only with the upper half, which is read a cycle
    // later
    rsr_staging_check #(.FLAG_STAGE(1)) u_check0 (
        .clk          (clk),
        .word         (read0_word),
        .data         (read0_data),
        .empty        (read0_empty),
        .single_error (read0_single),
        .double_error (read0_double)
    );

    rsr_staging_check u_check1 (
        .clk          (clk),
        .word         (read1_word),
        .data         (read1_data),
        .empty        (),
        .single_error (read1_single),
        .double_error (read1_double)
    );

endmodule
