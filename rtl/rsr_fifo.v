// ============================================================================
// rsr_fifo.v
// Small first-in first-out queue of flip-flops
// ============================================================================

module rsr_fifo #(
    parameter WIDTH       = 8,
    parameter DEPTH_BITS  = 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  push,
    input  wire [WIDTH-1:0]      push_data,
    input  wire                  pop,
    output wire [WIDTH-1:0]      head,
    output wire                  not_empty,
    output reg  [DEPTH_BITS:0]   count
);

    localparam DEPTH = 1 << DEPTH_BITS;

    reg [WIDTH-1:0]      entries [0:DEPTH-1];
    reg [DEPTH_BITS-1:0] read_pointer;
    reg [DEPTH_BITS-1:0] write_pointer;

    // Both neighbours of the count are formed ahead, so that a late push or
    // pop only selects one of them
    wire [DEPTH_BITS:0] count_up   = count + 1'b1;
    wire [DEPTH_BITS:0] count_down = count - 1'b1;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer  <= {DEPTH_BITS{1'b0}};
            write_pointer <= {DEPTH_BITS{1'b0}};
            count         <= {(DEPTH_BITS + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            case ({push, pop})
                2'b10:   count <= count_up;
                2'b01:   count <= count_down;
                default: count <= count;
            endcase
        end
    end

    always @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= push_data;
        end
    end

    assign head      = entries[read_pointer];
    assign not_empty = (count != {(DEPTH_BITS + 1){1'b0}});

endmodule
