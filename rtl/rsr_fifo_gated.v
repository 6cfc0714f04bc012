// ============================================================================
// rsr_fifo_gated.v
// First-in first-out queue with clock-gated entries
// ============================================================================

module rsr_fifo_gated #(
    parameter WIDTH       = 8,
    parameter DEPTH_BITS  = 2,
    parameter DEPTH       = 1 << DEPTH_BITS
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_mode,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head,
    output wire                  not_empty,
    output reg  [DEPTH_BITS:0]   count
);

    localparam [DEPTH_BITS-1:0] LAST = DEPTH - 1;

    wire [WIDTH-1:0]      entries [0:DEPTH-1];
    reg  [DEPTH_BITS-1:0] read_pointer;
    reg  [DEPTH_BITS-1:0] write_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= {DEPTH_BITS{1'b0}};
            write_pointer <= {DEPTH_BITS{1'b0}};
            count         <= {(DEPTH_BITS + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST) ? {DEPTH_BITS{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST) ? {DEPTH_BITS{1'b0}} : read_pointer + 1'b1;
            end
            count <= count + {{DEPTH_BITS{1'b0}}, push} - {{DEPTH_BITS{1'b0}}, pop};
        end
    end

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] entry_q;

            rsr_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & (write_pointer == e)),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_q <= push_data;
            end

            assign entries[e] = entry_q;
        end
    endgenerate

    assign head      = entries[read_pointer];
    assign not_empty = (count != {(DEPTH_BITS + 1){1'b0}});

endmodule
