// ============================================================================
// rsr_regs.v
// Register unit between AHB-Lite and the channels
// ============================================================================

module rsr_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         fab_clk,
    input  wire         fab_rst_n,
    input  wire         test_mode,

    input  wire         ahb_hsel,
    input  wire [15:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         fab_irq,

    output wire [7:0]   cfg_valid,
    output wire         cfg_write,
    output wire [7:0]   cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [7:0]   cfg_ack,
    input  wire [31:0]  cfg_rdata,
    input  wire [7:0]   cfg_irq
);

    // ------------------------------------------------------------------------
    // Crossing signals
    // ------------------------------------------------------------------------

    wire        cross_request;
    wire [9:0]  cross_address;
    wire        cross_write;
    wire [31:0] cross_wdata;
    wire        cross_ack;
    wire        cross_error;
    wire [31:0] cross_rdata;
    wire        main_running;
    wire        irq_any;

    // ------------------------------------------------------------------------
    // Fabric domain
    // ------------------------------------------------------------------------

    rsr_ahb_subordinate u_subordinate (
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .fab_irq       (fab_irq),
        .cross_request (cross_request),
        .cross_address (cross_address),
        .cross_write   (cross_write),
        .cross_wdata   (cross_wdata),
        .cross_ack     (cross_ack),
        .cross_error   (cross_error),
        .cross_rdata   (cross_rdata),
        .main_running  (main_running),
        .irq_any       (irq_any)
    );

    // ------------------------------------------------------------------------
    // Main domain
    // ------------------------------------------------------------------------

    rsr_config_master u_config (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .cross_request (cross_request),
        .cross_address (cross_address),
        .cross_write   (cross_write),
        .cross_wdata   (cross_wdata),
        .cross_ack     (cross_ack),
        .cross_error   (cross_error),
        .cross_rdata   (cross_rdata),
        .main_running  (main_running),
        .irq_any       (irq_any),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .cfg_irq       (cfg_irq)
    );

endmodule
