// ============================================================================
// rsr_channel_regs.v
// Channel registers behind the configuration bus slice
// ============================================================================

module rsr_channel_regs #(
    parameter STREAM_CONTEXTS = 3
) (
    input  wire          clk,
    input  wire          rst_n,

    // Configuration bus
    input  wire          cfg_valid,
    input  wire          cfg_write,
    input  wire [7:0]    cfg_addr,
    input  wire [31:0]   cfg_wdata,
    output reg           cfg_ack,
    output reg  [31:0]   cfg_rdata,
    output reg           cfg_irq,

    // Status events
    input  wire [7:0]    event_done,
    input  wire          event_unopened,
    input  wire          event_limit,
    input  wire          event_table_corrected,
    input  wire          event_table_fatal,
    input  wire          event_staging_corrected,
    input  wire          event_staging_fatal,
    input  wire          event_reorder_corrected,
    input  wire          event_reorder_fatal,

    // Counters and tails
    input  wire [31:0]   jobs_written,
    input  wire [127:0]  queue_tail,

    // Settings
    output reg  [127:0]  port_map,
    output wire [255:0]  queue_base,
    output wire [31:0]   queue_size,
    output wire [127:0]  queue_head,

    // Error injection
    output wire [7:0]    inject_index,
    output wire          inject_table_single,
    output wire          inject_table_double,
    output wire          inject_staging_single,
    output wire          inject_staging_double,
    output wire          inject_staging_flag,
    output wire          inject_reorder_single,
    output wire          inject_reorder_double,
    input  wire          inject_table_done,
    input  wire          inject_staging_done,
    input  wire          inject_reorder_done
);

    localparam [15:0] IDENTITY = 16'h5253;

    integer q;

    // ------------------------------------------------------------------------
    // Request slice
    // ------------------------------------------------------------------------

    reg        request_valid;
    reg        request_write;
    reg [7:0]  request_addr;
    reg [31:0] request_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
        end
    end

    always @(posedge clk) begin
        request_write <= cfg_write;
        request_addr  <= cfg_addr;
        request_data  <= cfg_wdata;
    end

    wire       write_strobe = request_valid & request_write;
    // Queue q answers at 0x40 + 0x10 q, so queues take 0x40 to 0xBF
    wire       queue_region = (request_addr[7:4] >= 4'h4) & (request_addr[7:4] <= 4'hB);
    wire [2:0] queue_select = request_addr[6:4] - 3'd4;
    wire       map_region   = (request_addr[7:4] == 4'hF);

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    reg [15:0] status;
    reg [15:0] enable;
    reg [14:0] inject;
    reg [31:0] base   [0:7];
    reg [3:0]  size   [0:7];
    reg [15:0] head   [0:7];
    reg        inject_written;

    wire [15:0] status_events = {event_reorder_fatal, event_reorder_corrected,
                                 event_staging_fatal, event_staging_corrected,
                                 event_table_fatal, event_table_corrected,
                                 event_limit, event_unopened, event_done};

    always @(posedge clk) begin
        if (!rst_n) begin
            status         <= 16'd0;
            enable         <= 16'd0;
            inject         <= 15'd0;
            inject_written <= 1'b0;
            port_map       <= 128'd0;
            for (q = 0; q < 8; q = q + 1) begin
                base[q] <= 32'd0;
                size[q] <= 4'd4;
                head[q] <= 16'd0;
            end
        end else begin
            // A set event wins over a clearing write in the same cycle
            if (write_strobe && request_addr == 8'h00) begin
                status <= (status & ~request_data[15:0]) | status_events;
            end else begin
                status <= status | status_events;
            end

            if (write_strobe && request_addr == 8'h04) begin
                enable <= request_data[15:0];
            end

            // The job table reports its injection a cycle late, so a report
            // in the cycle after a write of the register belongs to the old
            // value and leaves the new one armed
            inject_written <= write_strobe && request_addr == 8'h0C;

            if (write_strobe && request_addr == 8'h0C) begin
                inject <= request_data[14:0];
            end else begin
                if (inject_table_done && !inject_written) begin
                    inject[9:8] <= 2'b00;
                end
                if (inject_staging_done) begin
                    inject[12:10] <= 3'b000;
                end
                if (inject_reorder_done) begin
                    inject[14:13] <= 2'b00;
                end
            end

            if (write_strobe && queue_region) begin
                case (request_addr[3:2])
                    2'd0:    base[queue_select] <= request_data;
                    2'd1:    size[queue_select] <= request_data[3:0];
                    2'd2:    head[queue_select] <= request_data[15:0];
                    default: ;
                endcase
            end

            if (write_strobe && map_region) begin
                case (request_addr[3:2])
                    2'd0:    port_map[31:0]   <= request_data;
                    2'd1:    port_map[63:32]  <= request_data;
                    2'd2:    port_map[95:64]  <= request_data;
                    default: port_map[127:96] <= request_data;
                endcase
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_queue
            assign queue_base[32*g +: 32] = base[g];
            assign queue_size[4*g +: 4]   = size[g];
            assign queue_head[16*g +: 16] = head[g];
        end
    endgenerate

    assign inject_index          = inject[7:0];
    assign inject_table_single   = inject[8];
    assign inject_table_double   = inject[9];
    assign inject_staging_single = inject[10];
    assign inject_staging_double = inject[11];
    assign inject_staging_flag   = inject[12];
    assign inject_reorder_single = inject[13];
    assign inject_reorder_double = inject[14];

    // ------------------------------------------------------------------------
    // Read data and answer
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (queue_region) begin
            case (request_addr[3:2])
                2'd0:    read_value = base[queue_select];
                2'd1:    read_value = {28'd0, size[queue_select]};
                2'd2:    read_value = {16'd0, head[queue_select]};
                default: read_value = {16'd0, queue_tail[16*queue_select +: 16]};
            endcase
        end else if (map_region) begin
            read_value = port_map[32*request_addr[3:2] +: 32];
        end else begin
            case (request_addr)
                8'h00:   read_value = {16'd0, status};
                8'h04:   read_value = {16'd0, enable};
                8'h08:   read_value = jobs_written;
                8'h0C:   read_value = {17'd0, inject};
                8'h10:   read_value = {IDENTITY, 8'd0, STREAM_CONTEXTS[7:0]};
                default: read_value = 32'd0;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_irq <= 1'b0;
        end else begin
            cfg_ack <= request_valid;
            cfg_irq <= |(status & enable);
        end
    end

    always @(posedge clk) begin
        cfg_rdata <= request_write ? 32'd0 : read_value;
    end

endmodule
