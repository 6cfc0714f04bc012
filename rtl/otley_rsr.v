// ============================================================================
// otley_rsr.v
// Otley-RSR top level
// ============================================================================

module otley_rsr (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           fab_clk,
    input  wire           fab_rst_n,

    input  wire           eng0_tvalid,
    output wire           eng0_tready,
    input  wire [255:0]   eng0_tdata,
    input  wire [31:0]    eng0_tkeep,
    input  wire [7:0]     eng0_tid,
    input  wire           eng0_tlast,

    input  wire           eng1_tvalid,
    output wire           eng1_tready,
    input  wire [255:0]   eng1_tdata,
    input  wire [31:0]    eng1_tkeep,
    input  wire [7:0]     eng1_tid,
    input  wire           eng1_tlast,

    input  wire           eng2_tvalid,
    output wire           eng2_tready,
    input  wire [255:0]   eng2_tdata,
    input  wire [31:0]    eng2_tkeep,
    input  wire [7:0]     eng2_tid,
    input  wire           eng2_tlast,

    input  wire           eng3_tvalid,
    output wire           eng3_tready,
    input  wire [255:0]   eng3_tdata,
    input  wire [31:0]    eng3_tkeep,
    input  wire [7:0]     eng3_tid,
    input  wire           eng3_tlast,

    input  wire           eng4_tvalid,
    output wire           eng4_tready,
    input  wire [255:0]   eng4_tdata,
    input  wire [31:0]    eng4_tkeep,
    input  wire [7:0]     eng4_tid,
    input  wire           eng4_tlast,

    input  wire           eng5_tvalid,
    output wire           eng5_tready,
    input  wire [255:0]   eng5_tdata,
    input  wire [31:0]    eng5_tkeep,
    input  wire [7:0]     eng5_tid,
    input  wire           eng5_tlast,

    input  wire           eng6_tvalid,
    output wire           eng6_tready,
    input  wire [255:0]   eng6_tdata,
    input  wire [31:0]    eng6_tkeep,
    input  wire [7:0]     eng6_tid,
    input  wire           eng6_tlast,

    input  wire           eng7_tvalid,
    output wire           eng7_tready,
    input  wire [255:0]   eng7_tdata,
    input  wire [31:0]    eng7_tkeep,
    input  wire [7:0]     eng7_tid,
    input  wire           eng7_tlast,

    input  wire           dsp_valid,
    output wire           dsp_ready,
    input  wire [95:0]    dsp_data,

    output wire           msh0_link_up,
    output wire           msh0_req_valid,
    output wire [79:0]    msh0_req_flit,
    input  wire           msh0_req_crd,
    output wire           msh0_dat_valid,
    output wire [299:0]   msh0_dat_flit,
    input  wire           msh0_dat_crd,

    output wire           msh1_link_up,
    output wire           msh1_req_valid,
    output wire [79:0]    msh1_req_flit,
    input  wire           msh1_req_crd,
    output wire           msh1_dat_valid,
    output wire [299:0]   msh1_dat_flit,
    input  wire           msh1_dat_crd,

    output wire           msh2_link_up,
    output wire           msh2_req_valid,
    output wire [79:0]    msh2_req_flit,
    input  wire           msh2_req_crd,
    output wire           msh2_dat_valid,
    output wire [299:0]   msh2_dat_flit,
    input  wire           msh2_dat_crd,

    output wire           msh3_link_up,
    output wire           msh3_req_valid,
    output wire [79:0]    msh3_req_flit,
    input  wire           msh3_req_crd,
    output wire           msh3_dat_valid,
    output wire [299:0]   msh3_dat_flit,
    input  wire           msh3_dat_crd,

    input  wire           ahb_hsel,
    input  wire [15:0]    ahb_haddr,
    input  wire [1:0]     ahb_htrans,
    input  wire           ahb_hwrite,
    input  wire [2:0]     ahb_hsize,
    input  wire [2:0]     ahb_hburst,
    input  wire [3:0]     ahb_hprot,
    input  wire [31:0]    ahb_hwdata,
    input  wire           ahb_hready,
    output wire           ahb_hreadyout,
    output wire           ahb_hresp,
    output wire [31:0]    ahb_hrdata,

    output wire           fab_irq,

    input  wire           test_mode,
    input  wire           scan_en,
    input  wire [32:0]    scan_in,
    output wire [32:0]    scan_out
);

    // ------------------------------------------------------------------------
    // Main reset
    // ------------------------------------------------------------------------

    wire rst_sync_n;

    rsr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_sync_n)
    );

    // One register per row carries the synchronized reset from the south
    // centre to its row. Every user registers it once more beside its own
    // logic (the partitions inside), so all main-domain registers see the
    // reset at the same edge, two cycles after the synchronizer. These are
    // plain pipeline stages, not synchronizer stages, and each user holds
    // its reset inactive in test mode.
    reg [3:0] row_reset_q;

    always @(posedge clk) begin
        row_reset_q <= {4{rst_sync_n}};
    end

    // ------------------------------------------------------------------------
    // Unit and partition connections
    // ------------------------------------------------------------------------

    wire [7:0]    job_valid;
    wire [63:0]   job_tag;
    wire [455:0]  job_entry;
    wire [7:0]    job_ready;

    wire [7:0]    xbar_req_valid;
    wire [15:0]   xbar_req_port;
    wire [615:0]  xbar_req_flit;
    wire [7:0]    xbar_req_credit;
    wire [7:0]    xbar_dat_valid;
    wire [15:0]   xbar_dat_port;
    wire [2375:0] xbar_dat_flit;
    wire [7:0]    xbar_dat_credit;

    wire [3:0]    mesh_link_up;
    wire [3:0]    mesh_req_valid;
    wire [319:0]  mesh_req_flit;
    wire [3:0]    mesh_req_crd;
    wire [3:0]    mesh_dat_valid;
    wire [1199:0] mesh_dat_flit;
    wire [3:0]    mesh_dat_crd;

    wire [7:0]    cfg_valid;
    wire [7:0]    cfg_ack;
    wire [255:0]  cfg_rdata;
    wire [7:0]    cfg_irq;

    reg  [7:0]    row3_cfg_valid;
    reg  [5:0]    row2_cfg_valid;
    reg  [3:0]    row1_cfg_valid;
    reg  [1:0]    row0_cfg_valid;
    reg           row3_cfg_write;
    reg           row2_cfg_write;
    reg           row1_cfg_write;
    reg           row0_cfg_write;
    reg  [7:0]    row3_cfg_addr;
    reg  [7:0]    row2_cfg_addr;
    reg  [7:0]    row1_cfg_addr;
    reg  [7:0]    row0_cfg_addr;
    reg  [31:0]   row3_cfg_wdata;
    reg  [31:0]   row2_cfg_wdata;
    reg  [31:0]   row1_cfg_wdata;
    reg  [31:0]   row0_cfg_wdata;

    wire [7:0]    regs_cfg_valid;
    wire          regs_cfg_write;
    wire [7:0]    regs_cfg_addr;
    wire [31:0]   regs_cfg_wdata;
    wire [7:0]    regs_cfg_ack;
    wire [31:0]   regs_cfg_rdata;
    wire [7:0]    regs_cfg_irq;

    wire [31:0]   chan_scan_out;

    // ------------------------------------------------------------------------
    // Engine input slices
    // ------------------------------------------------------------------------

    // One slice per channel in the west strip, beside its pins. Each drives
    // its own partition's inputs, or for column B the column-A feedthrough.
    wire [7:0]    pin_tvalid = {eng7_tvalid, eng6_tvalid, eng5_tvalid, eng4_tvalid,
                                eng3_tvalid, eng2_tvalid, eng1_tvalid, eng0_tvalid};
    wire [7:0]    pin_tlast  = {eng7_tlast, eng6_tlast, eng5_tlast, eng4_tlast,
                                eng3_tlast, eng2_tlast, eng1_tlast, eng0_tlast};
    wire [63:0]   pin_tid    = {eng7_tid, eng6_tid, eng5_tid, eng4_tid,
                                eng3_tid, eng2_tid, eng1_tid, eng0_tid};
    wire [255:0]  pin_tkeep  = {eng7_tkeep, eng6_tkeep, eng5_tkeep, eng4_tkeep,
                                eng3_tkeep, eng2_tkeep, eng1_tkeep, eng0_tkeep};
    wire [2047:0] pin_tdata  = {eng7_tdata, eng6_tdata, eng5_tdata, eng4_tdata,
                                eng3_tdata, eng2_tdata, eng1_tdata, eng0_tdata};
    wire [7:0]    pin_tready;

    wire [7:0]    slice_tvalid;
    wire [7:0]    slice_tlast;
    wire [63:0]   slice_tid;
    wire [255:0]  slice_tkeep;
    wire [2047:0] slice_tdata;
    wire [111:0]  slice_tuser;
    wire [7:0]    chan_tready;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice
            rsr_engine_slice u_slice (
                .clk         (clk),
                .rst_n       (row_reset_q[s/2]),
                .test_mode   (test_mode),
                .eng_tvalid  (pin_tvalid[s]),
                .eng_tready  (pin_tready[s]),
                .eng_tdata   (pin_tdata[256*s +: 256]),
                .eng_tkeep   (pin_tkeep[32*s +: 32]),
                .eng_tid     (pin_tid[8*s +: 8]),
                .eng_tlast   (pin_tlast[s]),
                .chan_tvalid (slice_tvalid[s]),
                .chan_tready (chan_tready[s]),
                .chan_tdata  (slice_tdata[256*s +: 256]),
                .chan_tkeep  (slice_tkeep[32*s +: 32]),
                .chan_tid    (slice_tid[8*s +: 8]),
                .chan_tlast  (slice_tlast[s]),
                .chan_tuser  (slice_tuser[14*s +: 14])
            );
        end
    endgenerate

    assign eng0_tready = pin_tready[0];
    assign eng1_tready = pin_tready[1];
    assign eng2_tready = pin_tready[2];
    assign eng3_tready = pin_tready[3];
    assign eng4_tready = pin_tready[4];
    assign eng5_tready = pin_tready[5];
    assign eng6_tready = pin_tready[6];
    assign eng7_tready = pin_tready[7];

    // ------------------------------------------------------------------------
    // Row 0, channels 0 and 1
    // ------------------------------------------------------------------------

    // Channel 1's inputs cross channel 0, and channel 0's outputs cross
    // channel 1, as plain wires in the feedthrough bit order.
    wire          row0_a_req_valid;
    wire [1:0]    row0_a_req_port;
    wire [76:0]   row0_a_req_flit;
    wire          row0_a_dat_valid;
    wire [1:0]    row0_a_dat_port;
    wire [296:0]  row0_a_dat_flit;
    wire [379:0]  row0_a_thru_fwd;
    wire [1:0]    row0_a_thru_bwd;
    wire          row0_b_eng_tready;
    wire          row0_b_job_ready;
    wire [379:0]  row0_b_thru_fwd;
    wire [1:0]    row0_b_thru_bwd;

    assign chan_tready[1]       = row0_a_thru_bwd[0];
    assign job_ready[1]         = row0_a_thru_bwd[1];
    assign xbar_req_valid[0]    = row0_b_thru_fwd[0];
    assign xbar_req_port[1:0]   = row0_b_thru_fwd[2:1];
    assign xbar_req_flit[76:0]  = row0_b_thru_fwd[79:3];
    assign xbar_dat_valid[0]    = row0_b_thru_fwd[80];
    assign xbar_dat_port[1:0]   = row0_b_thru_fwd[82:81];
    assign xbar_dat_flit[296:0] = row0_b_thru_fwd[379:83];

    rsr_channel u_chan0 (
        .clk           (clk),
        .rst_n         (row_reset_q[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (chan_scan_out[3:0]),
        .eng_tvalid    (slice_tvalid[0]),
        .eng_tready    (chan_tready[0]),
        .eng_tdata     (slice_tdata[255:0]),
        .eng_tkeep     (slice_tkeep[31:0]),
        .eng_tid       (slice_tid[7:0]),
        .eng_tlast     (slice_tlast[0]),
        .eng_tuser     (slice_tuser[13:0]),
        .job_valid     (job_valid[0]),
        .job_tag       (job_tag[7:0]),
        .job_entry     (job_entry[56:0]),
        .job_ready     (job_ready[0]),
        .out_req_valid (row0_a_req_valid),
        .out_req_port  (row0_a_req_port),
        .out_req_flit  (row0_a_req_flit),
        .out_req_crd   (row0_b_thru_bwd[0]),
        .out_dat_valid (row0_a_dat_valid),
        .out_dat_port  (row0_a_dat_port),
        .out_dat_flit  (row0_a_dat_flit),
        .out_dat_crd   (row0_b_thru_bwd[1]),
        .thru_fwd_in   ({2'd0, slice_tuser[27:14], job_entry[113:57], job_tag[15:8], job_valid[1], slice_tlast[1], slice_tid[15:8], slice_tkeep[63:32], slice_tdata[511:256], slice_tvalid[1]}),
        .thru_fwd_out  (row0_a_thru_fwd),
        .thru_bwd_in   ({row0_b_job_ready, row0_b_eng_tready}),
        .thru_bwd_out  (row0_a_thru_bwd),
        .cfg_valid     (cfg_valid[0]),
        .cfg_write     (row0_cfg_write),
        .cfg_addr      (row0_cfg_addr),
        .cfg_wdata     (row0_cfg_wdata),
        .cfg_ack       (cfg_ack[0]),
        .cfg_rdata     (cfg_rdata[31:0]),
        .cfg_irq       (cfg_irq[0])
    );

    rsr_channel u_chan1 (
        .clk           (clk),
        .rst_n         (row_reset_q[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (chan_scan_out[7:4]),
        .eng_tvalid    (row0_a_thru_fwd[0]),
        .eng_tready    (row0_b_eng_tready),
        .eng_tdata     (row0_a_thru_fwd[256:1]),
        .eng_tkeep     (row0_a_thru_fwd[288:257]),
        .eng_tid       (row0_a_thru_fwd[296:289]),
        .eng_tlast     (row0_a_thru_fwd[297]),
        .eng_tuser     (row0_a_thru_fwd[377:364]),
        .job_valid     (row0_a_thru_fwd[298]),
        .job_tag       (row0_a_thru_fwd[306:299]),
        .job_entry     (row0_a_thru_fwd[363:307]),
        .job_ready     (row0_b_job_ready),
        .out_req_valid (xbar_req_valid[1]),
        .out_req_port  (xbar_req_port[3:2]),
        .out_req_flit  (xbar_req_flit[153:77]),
        .out_req_crd   (xbar_req_credit[1]),
        .out_dat_valid (xbar_dat_valid[1]),
        .out_dat_port  (xbar_dat_port[3:2]),
        .out_dat_flit  (xbar_dat_flit[593:297]),
        .out_dat_crd   (xbar_dat_credit[1]),
        .thru_fwd_in   ({row0_a_dat_flit, row0_a_dat_port, row0_a_dat_valid, row0_a_req_flit, row0_a_req_port, row0_a_req_valid}),
        .thru_fwd_out  (row0_b_thru_fwd),
        .thru_bwd_in   ({xbar_dat_credit[0], xbar_req_credit[0]}),
        .thru_bwd_out  (row0_b_thru_bwd),
        .cfg_valid     (cfg_valid[1]),
        .cfg_write     (row0_cfg_write),
        .cfg_addr      (row0_cfg_addr),
        .cfg_wdata     (row0_cfg_wdata),
        .cfg_ack       (cfg_ack[1]),
        .cfg_rdata     (cfg_rdata[63:32]),
        .cfg_irq       (cfg_irq[1])
    );

    // ------------------------------------------------------------------------
    // Row 1, channels 2 and 3
    // ------------------------------------------------------------------------

    // Channel 3's inputs cross channel 2, and channel 2's outputs cross
    // channel 3, as plain wires in the feedthrough bit order.
    wire          row1_a_req_valid;
    wire [1:0]    row1_a_req_port;
    wire [76:0]   row1_a_req_flit;
    wire          row1_a_dat_valid;
    wire [1:0]    row1_a_dat_port;
    wire [296:0]  row1_a_dat_flit;
    wire [379:0]  row1_a_thru_fwd;
    wire [1:0]    row1_a_thru_bwd;
    wire          row1_b_eng_tready;
    wire          row1_b_job_ready;
    wire [379:0]  row1_b_thru_fwd;
    wire [1:0]    row1_b_thru_bwd;

    assign chan_tready[3]         = row1_a_thru_bwd[0];
    assign job_ready[3]           = row1_a_thru_bwd[1];
    assign xbar_req_valid[2]      = row1_b_thru_fwd[0];
    assign xbar_req_port[5:4]     = row1_b_thru_fwd[2:1];
    assign xbar_req_flit[230:154] = row1_b_thru_fwd[79:3];
    assign xbar_dat_valid[2]      = row1_b_thru_fwd[80];
    assign xbar_dat_port[5:4]     = row1_b_thru_fwd[82:81];
    assign xbar_dat_flit[890:594] = row1_b_thru_fwd[379:83];

    rsr_channel u_chan2 (
        .clk           (clk),
        .rst_n         (row_reset_q[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (chan_scan_out[11:8]),
        .eng_tvalid    (slice_tvalid[2]),
        .eng_tready    (chan_tready[2]),
        .eng_tdata     (slice_tdata[767:512]),
        .eng_tkeep     (slice_tkeep[95:64]),
        .eng_tid       (slice_tid[23:16]),
        .eng_tlast     (slice_tlast[2]),
        .eng_tuser     (slice_tuser[41:28]),
        .job_valid     (job_valid[2]),
        .job_tag       (job_tag[23:16]),
        .job_entry     (job_entry[170:114]),
        .job_ready     (job_ready[2]),
        .out_req_valid (row1_a_req_valid),
        .out_req_port  (row1_a_req_port),
        .out_req_flit  (row1_a_req_flit),
        .out_req_crd   (row1_b_thru_bwd[0]),
        .out_dat_valid (row1_a_dat_valid),
        .out_dat_port  (row1_a_dat_port),
        .out_dat_flit  (row1_a_dat_flit),
        .out_dat_crd   (row1_b_thru_bwd[1]),
        .thru_fwd_in   ({2'd0, slice_tuser[55:42], job_entry[227:171], job_tag[31:24], job_valid[3], slice_tlast[3], slice_tid[31:24], slice_tkeep[127:96], slice_tdata[1023:768], slice_tvalid[3]}),
        .thru_fwd_out  (row1_a_thru_fwd),
        .thru_bwd_in   ({row1_b_job_ready, row1_b_eng_tready}),
        .thru_bwd_out  (row1_a_thru_bwd),
        .cfg_valid     (cfg_valid[2]),
        .cfg_write     (row1_cfg_write),
        .cfg_addr      (row1_cfg_addr),
        .cfg_wdata     (row1_cfg_wdata),
        .cfg_ack       (cfg_ack[2]),
        .cfg_rdata     (cfg_rdata[95:64]),
        .cfg_irq       (cfg_irq[2])
    );

    rsr_channel u_chan3 (
        .clk           (clk),
        .rst_n         (row_reset_q[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (chan_scan_out[15:12]),
        .eng_tvalid    (row1_a_thru_fwd[0]),
        .eng_tready    (row1_b_eng_tready),
        .eng_tdata     (row1_a_thru_fwd[256:1]),
        .eng_tkeep     (row1_a_thru_fwd[288:257]),
        .eng_tid       (row1_a_thru_fwd[296:289]),
        .eng_tlast     (row1_a_thru_fwd[297]),
        .eng_tuser     (row1_a_thru_fwd[377:364]),
        .job_valid     (row1_a_thru_fwd[298]),
        .job_tag       (row1_a_thru_fwd[306:299]),
        .job_entry     (row1_a_thru_fwd[363:307]),
        .job_ready     (row1_b_job_ready),
        .out_req_valid (xbar_req_valid[3]),
        .out_req_port  (xbar_req_port[7:6]),
        .out_req_flit  (xbar_req_flit[307:231]),
        .out_req_crd   (xbar_req_credit[3]),
        .out_dat_valid (xbar_dat_valid[3]),
        .out_dat_port  (xbar_dat_port[7:6]),
        .out_dat_flit  (xbar_dat_flit[1187:891]),
        .out_dat_crd   (xbar_dat_credit[3]),
        .thru_fwd_in   ({row1_a_dat_flit, row1_a_dat_port, row1_a_dat_valid, row1_a_req_flit, row1_a_req_port, row1_a_req_valid}),
        .thru_fwd_out  (row1_b_thru_fwd),
        .thru_bwd_in   ({xbar_dat_credit[2], xbar_req_credit[2]}),
        .thru_bwd_out  (row1_b_thru_bwd),
        .cfg_valid     (cfg_valid[3]),
        .cfg_write     (row1_cfg_write),
        .cfg_addr      (row1_cfg_addr),
        .cfg_wdata     (row1_cfg_wdata),
        .cfg_ack       (cfg_ack[3]),
        .cfg_rdata     (cfg_rdata[127:96]),
        .cfg_irq       (cfg_irq[3])
    );

    // ------------------------------------------------------------------------
    // Row 2, channels 4 and 5
    // ------------------------------------------------------------------------

    // Channel 5's inputs cross channel 4, and channel 4's outputs cross
    // channel 5, as plain wires in the feedthrough bit order.
    wire          row2_a_req_valid;
    wire [1:0]    row2_a_req_port;
    wire [76:0]   row2_a_req_flit;
    wire          row2_a_dat_valid;
    wire [1:0]    row2_a_dat_port;
    wire [296:0]  row2_a_dat_flit;
    wire [379:0]  row2_a_thru_fwd;
    wire [1:0]    row2_a_thru_bwd;
    wire          row2_b_eng_tready;
    wire          row2_b_job_ready;
    wire [379:0]  row2_b_thru_fwd;
    wire [1:0]    row2_b_thru_bwd;

    assign chan_tready[5]           = row2_a_thru_bwd[0];
    assign job_ready[5]             = row2_a_thru_bwd[1];
    assign xbar_req_valid[4]        = row2_b_thru_fwd[0];
    assign xbar_req_port[9:8]       = row2_b_thru_fwd[2:1];
    assign xbar_req_flit[384:308]   = row2_b_thru_fwd[79:3];
    assign xbar_dat_valid[4]        = row2_b_thru_fwd[80];
    assign xbar_dat_port[9:8]       = row2_b_thru_fwd[82:81];
    assign xbar_dat_flit[1484:1188] = row2_b_thru_fwd[379:83];

    rsr_channel u_chan4 (
        .clk           (clk),
        .rst_n         (row_reset_q[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[19:16]),
        .scan_out      (chan_scan_out[19:16]),
        .eng_tvalid    (slice_tvalid[4]),
        .eng_tready    (chan_tready[4]),
        .eng_tdata     (slice_tdata[1279:1024]),
        .eng_tkeep     (slice_tkeep[159:128]),
        .eng_tid       (slice_tid[39:32]),
        .eng_tlast     (slice_tlast[4]),
        .eng_tuser     (slice_tuser[69:56]),
        .job_valid     (job_valid[4]),
        .job_tag       (job_tag[39:32]),
        .job_entry     (job_entry[284:228]),
        .job_ready     (job_ready[4]),
        .out_req_valid (row2_a_req_valid),
        .out_req_port  (row2_a_req_port),
        .out_req_flit  (row2_a_req_flit),
        .out_req_crd   (row2_b_thru_bwd[0]),
        .out_dat_valid (row2_a_dat_valid),
        .out_dat_port  (row2_a_dat_port),
        .out_dat_flit  (row2_a_dat_flit),
        .out_dat_crd   (row2_b_thru_bwd[1]),
        .thru_fwd_in   ({2'd0, slice_tuser[83:70], job_entry[341:285], job_tag[47:40], job_valid[5], slice_tlast[5], slice_tid[47:40], slice_tkeep[191:160], slice_tdata[1535:1280], slice_tvalid[5]}),
        .thru_fwd_out  (row2_a_thru_fwd),
        .thru_bwd_in   ({row2_b_job_ready, row2_b_eng_tready}),
        .thru_bwd_out  (row2_a_thru_bwd),
        .cfg_valid     (cfg_valid[4]),
        .cfg_write     (row2_cfg_write),
        .cfg_addr      (row2_cfg_addr),
        .cfg_wdata     (row2_cfg_wdata),
        .cfg_ack       (cfg_ack[4]),
        .cfg_rdata     (cfg_rdata[159:128]),
        .cfg_irq       (cfg_irq[4])
    );

    rsr_channel u_chan5 (
        .clk           (clk),
        .rst_n         (row_reset_q[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[23:20]),
        .scan_out      (chan_scan_out[23:20]),
        .eng_tvalid    (row2_a_thru_fwd[0]),
        .eng_tready    (row2_b_eng_tready),
        .eng_tdata     (row2_a_thru_fwd[256:1]),
        .eng_tkeep     (row2_a_thru_fwd[288:257]),
        .eng_tid       (row2_a_thru_fwd[296:289]),
        .eng_tlast     (row2_a_thru_fwd[297]),
        .eng_tuser     (row2_a_thru_fwd[377:364]),
        .job_valid     (row2_a_thru_fwd[298]),
        .job_tag       (row2_a_thru_fwd[306:299]),
        .job_entry     (row2_a_thru_fwd[363:307]),
        .job_ready     (row2_b_job_ready),
        .out_req_valid (xbar_req_valid[5]),
        .out_req_port  (xbar_req_port[11:10]),
        .out_req_flit  (xbar_req_flit[461:385]),
        .out_req_crd   (xbar_req_credit[5]),
        .out_dat_valid (xbar_dat_valid[5]),
        .out_dat_port  (xbar_dat_port[11:10]),
        .out_dat_flit  (xbar_dat_flit[1781:1485]),
        .out_dat_crd   (xbar_dat_credit[5]),
        .thru_fwd_in   ({row2_a_dat_flit, row2_a_dat_port, row2_a_dat_valid, row2_a_req_flit, row2_a_req_port, row2_a_req_valid}),
        .thru_fwd_out  (row2_b_thru_fwd),
        .thru_bwd_in   ({xbar_dat_credit[4], xbar_req_credit[4]}),
        .thru_bwd_out  (row2_b_thru_bwd),
        .cfg_valid     (cfg_valid[5]),
        .cfg_write     (row2_cfg_write),
        .cfg_addr      (row2_cfg_addr),
        .cfg_wdata     (row2_cfg_wdata),
        .cfg_ack       (cfg_ack[5]),
        .cfg_rdata     (cfg_rdata[191:160]),
        .cfg_irq       (cfg_irq[5])
    );

    // ------------------------------------------------------------------------
    // Row 3, channels 6 and 7
    // ------------------------------------------------------------------------

    // Channel 7's inputs cross channel 6, and channel 6's outputs cross
    // channel 7, as plain wires in the feedthrough bit order.
    wire          row3_a_req_valid;
    wire [1:0]    row3_a_req_port;
    wire [76:0]   row3_a_req_flit;
    wire          row3_a_dat_valid;
    wire [1:0]    row3_a_dat_port;
    wire [296:0]  row3_a_dat_flit;
    wire [379:0]  row3_a_thru_fwd;
    wire [1:0]    row3_a_thru_bwd;
    wire          row3_b_eng_tready;
    wire          row3_b_job_ready;
    wire [379:0]  row3_b_thru_fwd;
    wire [1:0]    row3_b_thru_bwd;

    assign chan_tready[7]           = row3_a_thru_bwd[0];
    assign job_ready[7]             = row3_a_thru_bwd[1];
    assign xbar_req_valid[6]        = row3_b_thru_fwd[0];
    assign xbar_req_port[13:12]     = row3_b_thru_fwd[2:1];
    assign xbar_req_flit[538:462]   = row3_b_thru_fwd[79:3];
    assign xbar_dat_valid[6]        = row3_b_thru_fwd[80];
    assign xbar_dat_port[13:12]     = row3_b_thru_fwd[82:81];
    assign xbar_dat_flit[2078:1782] = row3_b_thru_fwd[379:83];

    rsr_channel u_chan6 (
        .clk           (clk),
        .rst_n         (row_reset_q[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[27:24]),
        .scan_out      (chan_scan_out[27:24]),
        .eng_tvalid    (slice_tvalid[6]),
        .eng_tready    (chan_tready[6]),
        .eng_tdata     (slice_tdata[1791:1536]),
        .eng_tkeep     (slice_tkeep[223:192]),
        .eng_tid       (slice_tid[55:48]),
        .eng_tlast     (slice_tlast[6]),
        .eng_tuser     (slice_tuser[97:84]),
        .job_valid     (job_valid[6]),
        .job_tag       (job_tag[55:48]),
        .job_entry     (job_entry[398:342]),
        .job_ready     (job_ready[6]),
        .out_req_valid (row3_a_req_valid),
        .out_req_port  (row3_a_req_port),
        .out_req_flit  (row3_a_req_flit),
        .out_req_crd   (row3_b_thru_bwd[0]),
        .out_dat_valid (row3_a_dat_valid),
        .out_dat_port  (row3_a_dat_port),
        .out_dat_flit  (row3_a_dat_flit),
        .out_dat_crd   (row3_b_thru_bwd[1]),
        .thru_fwd_in   ({2'd0, slice_tuser[111:98], job_entry[455:399], job_tag[63:56], job_valid[7], slice_tlast[7], slice_tid[63:56], slice_tkeep[255:224], slice_tdata[2047:1792], slice_tvalid[7]}),
        .thru_fwd_out  (row3_a_thru_fwd),
        .thru_bwd_in   ({row3_b_job_ready, row3_b_eng_tready}),
        .thru_bwd_out  (row3_a_thru_bwd),
        .cfg_valid     (cfg_valid[6]),
        .cfg_write     (row3_cfg_write),
        .cfg_addr      (row3_cfg_addr),
        .cfg_wdata     (row3_cfg_wdata),
        .cfg_ack       (cfg_ack[6]),
        .cfg_rdata     (cfg_rdata[223:192]),
        .cfg_irq       (cfg_irq[6])
    );

    rsr_channel u_chan7 (
        .clk           (clk),
        .rst_n         (row_reset_q[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[31:28]),
        .scan_out      (chan_scan_out[31:28]),
        .eng_tvalid    (row3_a_thru_fwd[0]),
        .eng_tready    (row3_b_eng_tready),
        .eng_tdata     (row3_a_thru_fwd[256:1]),
        .eng_tkeep     (row3_a_thru_fwd[288:257]),
        .eng_tid       (row3_a_thru_fwd[296:289]),
        .eng_tlast     (row3_a_thru_fwd[297]),
        .eng_tuser     (row3_a_thru_fwd[377:364]),
        .job_valid     (row3_a_thru_fwd[298]),
        .job_tag       (row3_a_thru_fwd[306:299]),
        .job_entry     (row3_a_thru_fwd[363:307]),
        .job_ready     (row3_b_job_ready),
        .out_req_valid (xbar_req_valid[7]),
        .out_req_port  (xbar_req_port[15:14]),
        .out_req_flit  (xbar_req_flit[615:539]),
        .out_req_crd   (xbar_req_credit[7]),
        .out_dat_valid (xbar_dat_valid[7]),
        .out_dat_port  (xbar_dat_port[15:14]),
        .out_dat_flit  (xbar_dat_flit[2375:2079]),
        .out_dat_crd   (xbar_dat_credit[7]),
        .thru_fwd_in   ({row3_a_dat_flit, row3_a_dat_port, row3_a_dat_valid, row3_a_req_flit, row3_a_req_port, row3_a_req_valid}),
        .thru_fwd_out  (row3_b_thru_fwd),
        .thru_bwd_in   ({xbar_dat_credit[6], xbar_req_credit[6]}),
        .thru_bwd_out  (row3_b_thru_bwd),
        .cfg_valid     (cfg_valid[7]),
        .cfg_write     (row3_cfg_write),
        .cfg_addr      (row3_cfg_addr),
        .cfg_wdata     (row3_cfg_wdata),
        .cfg_ack       (cfg_ack[7]),
        .cfg_rdata     (cfg_rdata[255:224]),
        .cfg_irq       (cfg_irq[7])
    );

    // ------------------------------------------------------------------------
    // Dispatcher
    // ------------------------------------------------------------------------

    rsr_dispatch u_dispatch (
        .clk       (clk),
        .row_rst_n (row_reset_q),
        .test_mode (test_mode),
        .dsp_valid (dsp_valid),
        .dsp_ready (dsp_ready),
        .dsp_data  (dsp_data),
        .job_valid (job_valid),
        .job_tag   (job_tag),
        .job_entry (job_entry),
        .job_ready (job_ready)
    );

    // ------------------------------------------------------------------------
    // Crossbar
    // ------------------------------------------------------------------------

    rsr_xbar u_xbar (
        .clk            (clk),
        .row_rst_n      (row_reset_q),
        .test_mode      (test_mode),
        .req_valid      (xbar_req_valid),
        .req_port       (xbar_req_port),
        .req_flit       (xbar_req_flit),
        .req_credit     (xbar_req_credit),
        .dat_valid      (xbar_dat_valid),
        .dat_port       (xbar_dat_port),
        .dat_flit       (xbar_dat_flit),
        .dat_credit     (xbar_dat_credit),
        .mesh_link_up   (mesh_link_up),
        .mesh_req_valid (mesh_req_valid),
        .mesh_req_flit  (mesh_req_flit),
        .mesh_req_crd   (mesh_req_crd),
        .mesh_dat_valid (mesh_dat_valid),
        .mesh_dat_flit  (mesh_dat_flit),
        .mesh_dat_crd   (mesh_dat_crd)
    );

    assign msh0_link_up   = mesh_link_up[0];
    assign msh0_req_valid = mesh_req_valid[0];
    assign msh0_req_flit  = mesh_req_flit[79:0];
    assign msh0_dat_valid = mesh_dat_valid[0];
    assign msh0_dat_flit  = mesh_dat_flit[299:0];

    assign msh1_link_up   = mesh_link_up[1];
    assign msh1_req_valid = mesh_req_valid[1];
    assign msh1_req_flit  = mesh_req_flit[159:80];
    assign msh1_dat_valid = mesh_dat_valid[1];
    assign msh1_dat_flit  = mesh_dat_flit[599:300];

    assign msh2_link_up   = mesh_link_up[2];
    assign msh2_req_valid = mesh_req_valid[2];
    assign msh2_req_flit  = mesh_req_flit[239:160];
    assign msh2_dat_valid = mesh_dat_valid[2];
    assign msh2_dat_flit  = mesh_dat_flit[899:600];

    assign msh3_link_up   = mesh_link_up[3];
    assign msh3_req_valid = mesh_req_valid[3];
    assign msh3_req_flit  = mesh_req_flit[319:240];
    assign msh3_dat_valid = mesh_dat_valid[3];
    assign msh3_dat_flit  = mesh_dat_flit[1199:900];

    assign mesh_req_crd = {msh3_req_crd, msh2_req_crd, msh1_req_crd, msh0_req_crd};
    assign mesh_dat_crd = {msh3_dat_crd, msh2_dat_crd, msh1_dat_crd, msh0_dat_crd};

    // ------------------------------------------------------------------------
    // Configuration row stages
    // ------------------------------------------------------------------------

    // The configuration bus runs from the registers at the north end of the
    // crossbar strip down through one register stage per row, between the
    // row's two partitions, and the answers come back up the same way. Each
    // stage carries the requests of its own row and the rows below it. AHB
    // waits for the answer, so the extra cycles are free.
    reg [3:0] stage_reset_q;

    always @(posedge clk) begin
        stage_reset_q <= row_reset_q;
    end

    wire [3:0] stage_reset_n = stage_reset_q | {4{test_mode}};

    always @(posedge clk) begin
        if (!stage_reset_n[3]) begin
            row3_cfg_valid <= 8'h00;
        end else begin
            row3_cfg_valid <= regs_cfg_valid;
        end
        if (!stage_reset_n[2]) begin
            row2_cfg_valid <= 6'h00;
        end else begin
            row2_cfg_valid <= row3_cfg_valid[5:0];
        end
        if (!stage_reset_n[1]) begin
            row1_cfg_valid <= 4'h0;
        end else begin
            row1_cfg_valid <= row2_cfg_valid[3:0];
        end
        if (!stage_reset_n[0]) begin
            row0_cfg_valid <= 2'b00;
        end else begin
            row0_cfg_valid <= row1_cfg_valid[1:0];
        end
    end

    always @(posedge clk) begin
        row3_cfg_write <= regs_cfg_write;
        row3_cfg_addr  <= regs_cfg_addr;
        row3_cfg_wdata <= regs_cfg_wdata;
        row2_cfg_write <= row3_cfg_write;
        row2_cfg_addr  <= row3_cfg_addr;
        row2_cfg_wdata <= row3_cfg_wdata;
        row1_cfg_write <= row2_cfg_write;
        row1_cfg_addr  <= row2_cfg_addr;
        row1_cfg_wdata <= row2_cfg_wdata;
        row0_cfg_write <= row1_cfg_write;
        row0_cfg_addr  <= row1_cfg_addr;
        row0_cfg_wdata <= row1_cfg_wdata;
    end

    assign cfg_valid = {row3_cfg_valid[7:6], row2_cfg_valid[5:4], row1_cfg_valid[3:2], row0_cfg_valid[1:0]};

    // Answers, merged on the way up
    reg  [1:0]  row0_cfg_ack;
    reg  [3:0]  row1_cfg_ack;
    reg  [5:0]  row2_cfg_ack;
    reg  [7:0]  row3_cfg_ack;
    reg  [1:0]  row0_cfg_irq;
    reg  [3:0]  row1_cfg_irq;
    reg  [5:0]  row2_cfg_irq;
    reg  [7:0]  row3_cfg_irq;
    reg  [31:0] row0_cfg_rdata;
    reg  [31:0] row1_cfg_rdata;
    reg  [31:0] row2_cfg_rdata;
    reg  [31:0] row3_cfg_rdata;

    wire [31:0] row0_answer = ({32{cfg_ack[0]}} & cfg_rdata[31:0]) | ({32{cfg_ack[1]}} & cfg_rdata[63:32]);
    wire [31:0] row1_answer = ({32{cfg_ack[2]}} & cfg_rdata[95:64]) | ({32{cfg_ack[3]}} & cfg_rdata[127:96]);
    wire [31:0] row2_answer = ({32{cfg_ack[4]}} & cfg_rdata[159:128]) | ({32{cfg_ack[5]}} & cfg_rdata[191:160]);
    wire [31:0] row3_answer = ({32{cfg_ack[6]}} & cfg_rdata[223:192]) | ({32{cfg_ack[7]}} & cfg_rdata[255:224]);

    always @(posedge clk) begin
        if (!stage_reset_n[0]) begin
            row0_cfg_ack <= 2'b00;
            row0_cfg_irq <= 2'b00;
        end else begin
            row0_cfg_ack <= cfg_ack[1:0];
            row0_cfg_irq <= cfg_irq[1:0];
        end
        if (!stage_reset_n[1]) begin
            row1_cfg_ack <= 4'h0;
            row1_cfg_irq <= 4'h0;
        end else begin
            row1_cfg_ack <= {cfg_ack[3:2], row0_cfg_ack};
            row1_cfg_irq <= {cfg_irq[3:2], row0_cfg_irq};
        end
        if (!stage_reset_n[2]) begin
            row2_cfg_ack <= 6'h00;
            row2_cfg_irq <= 6'h00;
        end else begin
            row2_cfg_ack <= {cfg_ack[5:4], row1_cfg_ack};
            row2_cfg_irq <= {cfg_irq[5:4], row1_cfg_irq};
        end
        if (!stage_reset_n[3]) begin
            row3_cfg_ack <= 8'h00;
            row3_cfg_irq <= 8'h00;
        end else begin
            row3_cfg_ack <= {cfg_ack[7:6], row2_cfg_ack};
            row3_cfg_irq <= {cfg_irq[7:6], row2_cfg_irq};
        end
    end

    always @(posedge clk) begin
        row0_cfg_rdata <= row0_answer;
        row1_cfg_rdata <= row0_cfg_rdata | row1_answer;
        row2_cfg_rdata <= row1_cfg_rdata | row2_answer;
        row3_cfg_rdata <= row2_cfg_rdata | row3_answer;
    end

    assign regs_cfg_ack   = row3_cfg_ack;
    assign regs_cfg_rdata = row3_cfg_rdata;
    assign regs_cfg_irq   = row3_cfg_irq;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    rsr_regs u_regs (
        .clk           (clk),
        .rst_n         (row_reset_q[3]),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .test_mode     (test_mode),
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
        .cfg_valid     (regs_cfg_valid),
        .cfg_write     (regs_cfg_write),
        .cfg_addr      (regs_cfg_addr),
        .cfg_wdata     (regs_cfg_wdata),
        .cfg_ack       (regs_cfg_ack),
        .cfg_rdata     (regs_cfg_rdata),
        .cfg_irq       (regs_cfg_irq)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched in the layout, where the top's own segments
    // and the fabric chain on scan_in[32] are added.
    assign scan_out = 33'd0;

endmodule
