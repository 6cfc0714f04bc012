// ============================================================================
// rsr_xbar.v
// Crossbar from eight channels to four mesh ports
// ============================================================================

module rsr_xbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          test_mode,

    input  wire [7:0]    req_valid,
    input  wire [15:0]   req_port,
    input  wire [615:0]  req_flit,
    output wire [7:0]    req_credit,
    input  wire [7:0]    dat_valid,
    input  wire [15:0]   dat_port,
    input  wire [2375:0] dat_flit,
    output wire [7:0]    dat_credit,

    output wire [3:0]    mesh_link_up,
    output wire [3:0]    mesh_req_valid,
    output wire [319:0]  mesh_req_flit,
    input  wire [3:0]    mesh_req_crd,
    output wire [3:0]    mesh_dat_valid,
    output wire [1199:0] mesh_dat_flit,
    input  wire [3:0]    mesh_dat_crd
);

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------

    // One register per port keeps each link_up pin on its own port register.
    reg [1:0] link_delay;
    reg [3:0] link_up_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            link_delay <= 2'd0;
            link_up_q  <= 4'b0000;
        end else begin
            if (link_delay != 2'd3) begin
                link_delay <= link_delay + 2'd1;
            end
            link_up_q <= {4{link_delay == 2'd3}};
        end
    end

    assign mesh_link_up = link_up_q;

    // ------------------------------------------------------------------------
    // REQ lane
    // ------------------------------------------------------------------------

    rsr_xbar_lane #(
        .WIDTH    (77),
        .CHAN_LSB (73)
    ) u_req_lane (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .link_up     (link_up_q),
        .in_valid    (req_valid),
        .in_port     (req_port),
        .in_flit     (req_flit),
        .in_credit   (req_credit),
        .mesh_credit (mesh_req_crd),
        .out_valid   (mesh_req_valid),
        .out_flit    (mesh_req_flit)
    );

    // ------------------------------------------------------------------------
    // DAT lane
    // ------------------------------------------------------------------------

    rsr_xbar_lane #(
        .WIDTH    (297),
        .CHAN_LSB (297)
    ) u_dat_lane (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .link_up     (link_up_q),
        .in_valid    (dat_valid),
        .in_port     (dat_port),
        .in_flit     (dat_flit),
        .in_credit   (dat_credit),
        .mesh_credit (mesh_dat_crd),
        .out_valid   (mesh_dat_valid),
        .out_flit    (mesh_dat_flit)
    );

endmodule
