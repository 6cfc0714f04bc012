// ============================================================================
// rsr_ahb_subordinate.v
// AHB-Lite subordinate and fabric side of the register crossing
// ============================================================================

module rsr_ahb_subordinate (
    input  wire        fab_clk,
    input  wire        fab_rst_n,

    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    output wire        fab_irq,

    output wire        cross_request,
    output wire [9:0]  cross_address,
    output wire        cross_write,
    output wire [31:0] cross_wdata,
    input  wire        cross_ack,
    input  wire        cross_error,
    input  wire [31:0] cross_rdata,
    input  wire        main_running,
    input  wire        irq_any
);

    localparam IDLE  = 2'd0;
    localparam WAIT  = 2'd1;
    localparam BUSY  = 2'd2;
    localparam ERROR = 2'd3;

    // ------------------------------------------------------------------------
    // Synchronizers from the main domain
    // ------------------------------------------------------------------------

    // The reset state and the acknowledge are synchronized without the
    // fabric reset, because a crossing in flight finishes across it.
    wire running_sync;
    wire ack_sync;
    wire irq_sync;

    rsr_sync #(
        .RESET_VALUE (1'b0)
    ) u_sync_running (
        .clk      (fab_clk),
        .rst_n    (1'b1),
        .data_in  (main_running),
        .data_out (running_sync)
    );

    rsr_sync #(
        .RESET_VALUE (1'b0)
    ) u_sync_ack (
        .clk      (fab_clk),
        .rst_n    (1'b1),
        .data_in  (cross_ack),
        .data_out (ack_sync)
    );

    rsr_sync #(
        .RESET_VALUE (1'b0)
    ) u_sync_irq (
        .clk      (fab_clk),
        .rst_n    (fab_rst_n),
        .data_in  (irq_any),
        .data_out (irq_sync)
    );

    wire main_reset = !running_sync;

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------

    wire address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
    wire size_ok       = (ahb_hsize == 3'b010);

    wire is_id         = (ahb_haddr[15:2] == 14'h0000);
    wire is_status     = (ahb_haddr[15:2] == 14'h0001);
    wire global_main   = (ahb_haddr[15:8] == 8'h01) && (ahb_haddr[7:2] <= 6'd4);
    wire channel_space = (ahb_haddr[15:11] == 5'b00010);
    wire channel_reg   = (ahb_haddr[7:2] <= 6'd4) || (ahb_haddr[7:6] == 2'b01) || (ahb_haddr[7:6] == 2'b10);
    wire is_main       = global_main || (channel_space && channel_reg);

    reg fab_irq_q;

    wire [31:0] id_value     = {16'h5253, 8'd8, 8'd0};
    wire [31:0] status_value = {30'd0, fab_irq_q, main_reset};
    wire [31:0] fabric_value = is_id ? id_value : (is_status ? status_value : 32'd0);

    // ------------------------------------------------------------------------
    // Transfer state
    // ------------------------------------------------------------------------

    // Read data of the fabric registers is loaded in every idle cycle, so
    // that the address decode drives no load enable.

    reg [1:0]  state;
    reg        ready_q;
    reg        resp_q;
    reg [31:0] rdata_q;
    reg [9:0]  pending_address;
    reg        pending_write;
    reg        request_q;

    wire crossing_idle = !request_q && !ack_sync;
    wire start         = fab_rst_n && (state == WAIT) && !main_reset && crossing_idle;

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            state   <= IDLE;
            ready_q <= 1'b1;
            resp_q  <= 1'b0;
            rdata_q <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    ready_q <= 1'b1;
                    resp_q  <= 1'b0;
                    rdata_q <= fabric_value;
                    if (address_phase) begin
                        if (!size_ok || (is_main && main_reset)) begin
                            ready_q <= 1'b0;
                            resp_q  <= 1'b1;
                            state   <= ERROR;
                        end else if (is_main) begin
                            ready_q <= 1'b0;
                            state   <= WAIT;
                        end
                    end
                end
                WAIT: begin
                    if (main_reset) begin
                        resp_q <= 1'b1;
                        state  <= ERROR;
                    end else if (crossing_idle) begin
                        state <= BUSY;
                    end
                end
                BUSY: begin
                    // The main side answers every request, in its reset too,
                    // so an access sent to it ends with that answer alone.
                    if (ack_sync && cross_error) begin
                        resp_q <= 1'b1;
                        state  <= ERROR;
                    end else if (ack_sync) begin
                        ready_q <= 1'b1;
                        rdata_q <= cross_rdata;
                        state   <= IDLE;
                    end
                end
                default: begin
                    ready_q <= 1'b1;
                    resp_q  <= 1'b1;
                    state   <= IDLE;
                end
            endcase
        end
    end

    always @(posedge fab_clk) begin
        if (address_phase) begin
            pending_address <= {ahb_haddr[12], ahb_haddr[10:2]};
            pending_write   <= ahb_hwrite;
        end
    end

    assign ahb_hreadyout = ready_q;
    assign ahb_hresp     = resp_q;
    assign ahb_hrdata    = rdata_q;

    // ------------------------------------------------------------------------
    // Crossing request
    // ------------------------------------------------------------------------

    // The request is a four-phase handshake that always runs to its
    // acknowledge, so an access in flight at a fabric reset is applied
    // whole. It is dropped without an acknowledge only when both domains
    // are in reset, which also clears the request at power-up.
    reg [9:0]  address_q;
    reg        write_q;
    reg [31:0] wdata_q;

    always @(posedge fab_clk) begin
        if (start) begin
            request_q <= 1'b1;
        end else if ((request_q && ack_sync) || (!fab_rst_n && main_reset)) begin
            request_q <= 1'b0;
        end
    end

    // Held from the start until the next start, which waits for the
    // acknowledge to fall.
    always @(posedge fab_clk) begin
        if (start) begin
            address_q <= pending_address;
            write_q   <= pending_write;
            wdata_q   <= ahb_hwdata;
        end
    end

    assign cross_request = request_q;
    assign cross_address = address_q;
    assign cross_write   = write_q;
    assign cross_wdata   = wdata_q;

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    always @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            fab_irq_q <= 1'b0;
        end else begin
            fab_irq_q <= irq_sync;
        end
    end

    assign fab_irq = fab_irq_q;

endmodule
