// ============================================================================
// reset_state_top_tb.sv
// Four-state check of the top's control outputs in reset
// ============================================================================

`timescale 1ns/1ps

module reset_state_top_tb;

  // clocks
  bit clk = 0;
  bit fab_clk = 0;
  always #0.345 clk = ~clk;
  always #0.625 fab_clk = ~fab_clk;

  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // data inputs stay unknown, valids and credits low
  logic [7:0]   eng_tvalid = '0;
  logic [255:0] eng_tdata = 'x;
  logic [31:0]  eng_tkeep = 'x;
  logic [7:0]   eng_tid = 'x;
  logic         eng_tlast = 'x;
  logic [3:0]   mesh_credit = '0;

  wire  [7:0]   eng_tready;
  wire          dsp_ready;
  wire  [3:0]   link_up;
  wire  [3:0]   req_valid;
  wire  [3:0]   dat_valid;
  wire  [79:0]  req_flit [4];
  wire  [299:0] dat_flit [4];
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          fab_irq;
  wire  [32:0]  scan_out;

  otley_rsr dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .fab_clk        (fab_clk),
      .fab_rst_n      (fab_rst_n),
      .eng0_tvalid    (eng_tvalid[0]), .eng0_tready (eng_tready[0]), .eng0_tdata (eng_tdata), .eng0_tkeep (eng_tkeep), .eng0_tid (eng_tid), .eng0_tlast (eng_tlast),
      .eng1_tvalid    (eng_tvalid[1]), .eng1_tready (eng_tready[1]), .eng1_tdata (eng_tdata), .eng1_tkeep (eng_tkeep), .eng1_tid (eng_tid), .eng1_tlast (eng_tlast),
      .eng2_tvalid    (eng_tvalid[2]), .eng2_tready (eng_tready[2]), .eng2_tdata (eng_tdata), .eng2_tkeep (eng_tkeep), .eng2_tid (eng_tid), .eng2_tlast (eng_tlast),
      .eng3_tvalid    (eng_tvalid[3]), .eng3_tready (eng_tready[3]), .eng3_tdata (eng_tdata), .eng3_tkeep (eng_tkeep), .eng3_tid (eng_tid), .eng3_tlast (eng_tlast),
      .eng4_tvalid    (eng_tvalid[4]), .eng4_tready (eng_tready[4]), .eng4_tdata (eng_tdata), .eng4_tkeep (eng_tkeep), .eng4_tid (eng_tid), .eng4_tlast (eng_tlast),
      .eng5_tvalid    (eng_tvalid[5]), .eng5_tready (eng_tready[5]), .eng5_tdata (eng_tdata), .eng5_tkeep (eng_tkeep), .eng5_tid (eng_tid), .eng5_tlast (eng_tlast),
      .eng6_tvalid    (eng_tvalid[6]), .eng6_tready (eng_tready[6]), .eng6_tdata (eng_tdata), .eng6_tkeep (eng_tkeep), .eng6_tid (eng_tid), .eng6_tlast (eng_tlast),
      .eng7_tvalid    (eng_tvalid[7]), .eng7_tready (eng_tready[7]), .eng7_tdata (eng_tdata), .eng7_tkeep (eng_tkeep), .eng7_tid (eng_tid), .eng7_tlast (eng_tlast),
      .dsp_valid      (1'b0),
      .dsp_ready      (dsp_ready),
      .dsp_data       (96'bx),
      .msh0_link_up   (link_up[0]), .msh0_req_valid (req_valid[0]), .msh0_req_flit (req_flit[0]), .msh0_req_crd (mesh_credit[0]),
      .msh0_dat_valid (dat_valid[0]), .msh0_dat_flit (dat_flit[0]), .msh0_dat_crd (mesh_credit[0]),
      .msh1_link_up   (link_up[1]), .msh1_req_valid (req_valid[1]), .msh1_req_flit (req_flit[1]), .msh1_req_crd (mesh_credit[1]),
      .msh1_dat_valid (dat_valid[1]), .msh1_dat_flit (dat_flit[1]), .msh1_dat_crd (mesh_credit[1]),
      .msh2_link_up   (link_up[2]), .msh2_req_valid (req_valid[2]), .msh2_req_flit (req_flit[2]), .msh2_req_crd (mesh_credit[2]),
      .msh2_dat_valid (dat_valid[2]), .msh2_dat_flit (dat_flit[2]), .msh2_dat_crd (mesh_credit[2]),
      .msh3_link_up   (link_up[3]), .msh3_req_valid (req_valid[3]), .msh3_req_flit (req_flit[3]), .msh3_req_crd (mesh_credit[3]),
      .msh3_dat_valid (dat_valid[3]), .msh3_dat_flit (dat_flit[3]), .msh3_dat_crd (mesh_credit[3]),
      .ahb_hsel       (1'b0),
      .ahb_haddr      (16'bx),
      .ahb_htrans     (2'b00),
      .ahb_hwrite     (1'bx),
      .ahb_hsize      (3'bx),
      .ahb_hburst     (3'bx),
      .ahb_hprot      (4'bx),
      .ahb_hwdata     (32'bx),
      .ahb_hready     (1'b1),
      .ahb_hreadyout  (hreadyout),
      .ahb_hresp      (hresp),
      .ahb_hrdata     (hrdata),
      .fab_irq        (fab_irq),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (33'b0),
      .scan_out       (scan_out)
  );

  int errors = 0;
  int main_edges = 0;
  int fabric_edges = 0;

  // Each reset acts within 6 cycles of its own clock, so from the seventh
  // edge on every control output must be known.
  always @(negedge clk) begin
    main_edges++;
    if (main_edges >= 7 && $isunknown({eng_tready, dsp_ready, link_up, req_valid, dat_valid})) begin
      errors++;
      $error("main-domain control output unknown %0d cycles after rst_n fell: tready %b dsp_ready %b link_up %b req_valid %b dat_valid %b",
             main_edges, eng_tready, dsp_ready, link_up, req_valid, dat_valid);
    end
  end

  always @(negedge fab_clk) begin
    fabric_edges++;
    if (fabric_edges >= 7 && $isunknown({hreadyout, hresp, fab_irq})) begin
      errors++;
      $error("fabric control output unknown %0d cycles after fab_rst_n fell: hreadyout %b hresp %b fab_irq %b",
             fabric_edges, hreadyout, hresp, fab_irq);
    end
  end

  initial begin
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    @(posedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    if (errors != 0)
      $fatal(1, "RESET STATE FAIL %0d unknown control outputs", errors);
    $display("RESET STATE PASS: no control output unknown from 6 cycles into reset to 40 cycles after release");
    $finish;
  end

endmodule
