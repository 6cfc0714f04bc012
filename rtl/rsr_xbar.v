// ============================================================================
// rsr_xbar.v
// Crossbar from eight channels to four mesh ports
// ============================================================================

module rsr_xbar (
    input  wire          clk,
    input  wire [3:0]    row_rst_n,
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
    // Resets
    // ------------------------------------------------------------------------

    // Each row's reset is registered once more beside that row's queues and
    // port registers, and a copy from row 1 serves the middle of the strip,
    // so that every register of the crossbar leaves reset at the same edge
    // as the partitions, which register theirs inside.
    reg [3:0] row_reset_q;
    reg       middle_reset_q;

    always @(posedge clk) begin
        row_reset_q    <= row_rst_n;
        middle_reset_q <= row_rst_n[1];
    end

    wire [3:0] row_reset_n    = row_reset_q | {4{test_mode}};
    wire       middle_reset_n = middle_reset_q | test_mode;

    // ------------------------------------------------------------------------
    // Link state
    // ------------------------------------------------------------------------

    // One register per port keeps each link_up pin on its own port register.
    reg [1:0] link_delay;
    reg [3:0] link_up_q;

    always @(posedge clk) begin
        if (!middle_reset_n) begin
            link_delay <= 2'd0;
        end else if (link_delay != 2'd3) begin
            link_delay <= link_delay + 2'd1;
        end
    end

    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_link
            always @(posedge clk) begin
                if (!row_reset_n[r]) begin
                    link_up_q[r] <= 1'b0;
                end else begin
                    link_up_q[r] <= (link_delay == 2'd3);
                end
            end
        end
    endgenerate

    assign mesh_link_up = link_up_q;

    // ------------------------------------------------------------------------
    // REQ lane
    // ------------------------------------------------------------------------

    rsr_xbar_lane #(
        .WIDTH    (77),
        .CHAN_LSB (73)
    ) u_req_lane (
        .clk          (clk),
        .row_rst_n    (row_reset_n),
        .middle_rst_n (middle_reset_n),
        .test_mode    (test_mode),
        .link_up      (link_up_q),
        .in_valid     (req_valid),
        .in_port      (req_port),
        .in_flit      (req_flit),
        .in_credit    (req_credit),
        .mesh_credit  (mesh_req_crd),
        .out_valid    (mesh_req_valid),
        .out_flit     (mesh_req_flit)
    );

    // ------------------------------------------------------------------------
    // DAT lane
    // ------------------------------------------------------------------------

    rsr_xbar_lane #(
        .WIDTH    (297),
        .CHAN_LSB (297)
    ) u_dat_lane (
        .clk          (clk),
        .row_rst_n    (row_reset_n),
        .middle_rst_n (middle_reset_n),
        .test_mode    (test_mode),
        .link_up      (link_up_q),
        .in_valid     (dat_valid),
        .in_port      (dat_port),
        .in_flit      (dat_flit),
        .in_credit    (dat_credit),
        .mesh_credit  (mesh_dat_crd),
        .out_valid    (mesh_dat_valid),
        .out_flit     (mesh_dat_flit)
    );

endmodule
