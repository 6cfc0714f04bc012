// ============================================================================
// rsr_config_master.v
// Main-domain registers and the channel configuration bus
// ============================================================================

module rsr_config_master (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         cross_request,
    input  wire [9:0]   cross_address,
    input  wire         cross_write,
    input  wire [31:0]  cross_wdata,
    output wire         cross_ack,
    output wire         cross_error,
    output wire [31:0]  cross_rdata,
    output wire         main_running,
    output wire         irq_any,

    output wire [7:0]   cfg_valid,
    output wire         cfg_write,
    output wire [7:0]   cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [7:0]   cfg_ack,
    input  wire [31:0]  cfg_rdata,
    input  wire [7:0]   cfg_irq
);

    localparam IDLE    = 2'd0;
    localparam CAPTURE = 2'd1;
    localparam WAIT    = 2'd2;
    localparam DONE    = 2'd3;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // The row reset is registered once more here, at the north end of the
    // crossbar strip, so that these registers leave reset with the rest.
    reg reset_q;

    always @(posedge clk) begin
        reset_q <= rst_n;
    end

    wire reset_n = reset_q | test_mode;

    // ------------------------------------------------------------------------
    // Crossing closed after reset
    // ------------------------------------------------------------------------

    // The crossing stays closed for 6 cycles after the reset ends. A request
    // that the fabric side raised before it saw the reset is decided within
    // 8 cycles of the fall of running_q, so it is refused and never applied,
    // and its answer rises before running_q does.
    localparam SETTLE_CYCLES = 3'd6;

    reg [2:0] settle_count;

    always @(posedge clk) begin
        if (!reset_n) begin
            settle_count <= SETTLE_CYCLES;
        end else if (settle_count != 3'd0) begin
            settle_count <= settle_count - 3'd1;
        end
    end

    wire crossing_open = reset_n && (settle_count == 3'd0);

    reg running_q;

    always @(posedge clk) begin
        running_q <= crossing_open;
    end

    assign main_running = running_q;

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------

    // Kept out of reset so that a request standing in a main reset is
    // answered in it.
    wire request_sync;

    rsr_sync #(
        .RESET_VALUE (1'b0)
    ) u_sync_request (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (cross_request),
        .data_out (request_sync)
    );

    // ------------------------------------------------------------------------
    // Interrupt summary
    // ------------------------------------------------------------------------

    reg [7:0] irq_q;
    reg       irq_any_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            irq_q     <= 8'h00;
            irq_any_q <= 1'b0;
        end else begin
            irq_q     <= cfg_irq;
            irq_any_q <= |irq_q;
        end
    end

    assign irq_any = irq_any_q;

    // ------------------------------------------------------------------------
    // Channel answers
    // ------------------------------------------------------------------------

    // The answers come up the row stages, which merge the read data of the
    // channels that answer. They are registered on arrival because the last
    // row stage stands a row away.
    reg [7:0]  channel_ack;
    reg [31:0] channel_rdata;

    always @(posedge clk) begin
        if (!reset_n) begin
            channel_ack <= 8'h00;
        end else begin
            channel_ack <= cfg_ack;
        end
    end

    always @(posedge clk) begin
        channel_rdata <= cfg_rdata;
    end

    // ------------------------------------------------------------------------
    // Access state
    // ------------------------------------------------------------------------

    reg [1:0]   state;
    reg         ack_q;
    reg         error_q;
    reg [31:0]  rdata_q;
    reg [9:0]   address_q;
    reg         write_q;
    reg [31:0]  wdata_q;
    reg [127:0] port_map;
    reg [7:0]   pending;
    reg [7:0]   valid_q;
    reg         cfg_write_q;
    reg [7:0]   cfg_addr_q;
    reg [31:0]  cfg_wdata_q;

    wire [1:0] map_index   = address_q[1:0];
    wire [7:0] channel_bit = 8'h01 << address_q[8:6];
    wire [7:0] outstanding = pending & ~channel_ack;

    // The fabric side ends every access that it sent with this answer, so
    // the reset answers an access in flight instead of dropping it. A write
    // already sent to the registers gets OKAY, because its effect may have
    // been seen before the reset cleared it. A standing answer is left alone
    // until the request falls, because the fabric side may be taking it at
    // any edge.
    wire write_sent = (state == WAIT) && write_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            port_map    <= 128'd0;
            pending     <= 8'h00;
            valid_q     <= 8'h00;
            cfg_write_q <= 1'b0;
            cfg_addr_q  <= 8'h00;
            cfg_wdata_q <= 32'd0;
            if (!request_sync) begin
                state   <= IDLE;
                ack_q   <= 1'b0;
                error_q <= 1'b0;
                rdata_q <= 32'd0;
            end else if (state != DONE) begin
                ack_q   <= 1'b1;
                error_q <= !write_sent;
                state   <= DONE;
            end
        end else begin
            valid_q <= 8'h00;
            case (state)
                IDLE: begin
                    if (request_sync && !crossing_open) begin
                        ack_q   <= 1'b1;
                        error_q <= 1'b1;
                        state   <= DONE;
                    end else if (request_sync) begin
                        state <= CAPTURE;
                    end
                end
                CAPTURE: begin
                    error_q <= 1'b0;
                    if (address_q[9]) begin
                        valid_q     <= channel_bit;
                        pending     <= channel_bit;
                        cfg_write_q <= write_q;
                        cfg_addr_q  <= {address_q[5:0], 2'b00};
                        cfg_wdata_q <= wdata_q;
                        state       <= WAIT;
                    end else if (!address_q[2] && write_q) begin
                        case (map_index)
                            2'd0:    port_map[31:0]   <= wdata_q;
                            2'd1:    port_map[63:32]  <= wdata_q;
                            2'd2:    port_map[95:64]  <= wdata_q;
                            default: port_map[127:96] <= wdata_q;
                        endcase
                        valid_q     <= 8'hFF;
                        pending     <= 8'hFF;
                        cfg_write_q <= 1'b1;
                        cfg_addr_q  <= {4'hF, map_index, 2'b00};
                        cfg_wdata_q <= wdata_q;
                        state       <= WAIT;
                    end else if (!address_q[2]) begin
                        rdata_q <= port_map[32*map_index +: 32];
                        ack_q   <= 1'b1;
                        state   <= DONE;
                    end else begin
                        rdata_q <= {24'd0, irq_q};
                        ack_q   <= 1'b1;
                        state   <= DONE;
                    end
                end
                WAIT: begin
                    pending <= outstanding;
                    if (|channel_ack) begin
                        rdata_q <= channel_rdata;
                    end
                    if (outstanding == 8'h00) begin
                        ack_q <= 1'b1;
                        state <= DONE;
                    end
                end
                default: begin
                    if (!request_sync) begin
                        ack_q <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // The fabric side holds these stable from its request until the
    // acknowledge has fallen again.
    always @(posedge clk) begin
        if ((state == IDLE) && request_sync && crossing_open) begin
            address_q <= cross_address;
            write_q   <= cross_write;
            wdata_q   <= cross_wdata;
        end
    end

    assign cross_ack   = ack_q;
    assign cross_error = error_q;
    assign cross_rdata = rdata_q;

    assign cfg_valid = valid_q;
    assign cfg_write = cfg_write_q;
    assign cfg_addr  = cfg_addr_q;
    assign cfg_wdata = cfg_wdata_q;

endmodule
