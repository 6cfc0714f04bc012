// ============================================================================
// reset_state_channel_tb.sv
// Four-state check of the partition's control outputs in reset
// ============================================================================

`timescale 1ns/1ps

module reset_state_channel_tb;

  bit clk = 0;
  always #0.345 clk = ~clk;

  logic rst_n = 1'b0;

  wire          eng_tready;
  wire          job_ready;
  wire          out_req_valid;
  wire  [1:0]   out_req_port;
  wire  [76:0]  out_req_flit;
  wire          out_dat_valid;
  wire  [1:0]   out_dat_port;
  wire  [296:0] out_dat_flit;
  wire  [379:0] thru_fwd_out;
  wire  [1:0]   thru_bwd_out;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire          cfg_irq;
  wire  [3:0]   scan_out;

  // data inputs stay unknown, valids and credits low
  rsr_channel dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (4'b0),
      .scan_out      (scan_out),
      .eng_tvalid    (1'b0),
      .eng_tready    (eng_tready),
      .eng_tdata     (256'bx),
      .eng_tkeep     (32'bx),
      .eng_tid       (8'bx),
      .eng_tlast     (1'bx),
      .eng_tuser     (14'd0),
      .job_valid     (1'b0),
      .job_tag       (8'bx),
      .job_entry     (57'bx),
      .job_ready     (job_ready),
      .out_req_valid (out_req_valid),
      .out_req_port  (out_req_port),
      .out_req_flit  (out_req_flit),
      .out_req_crd   (1'b0),
      .out_dat_valid (out_dat_valid),
      .out_dat_port  (out_dat_port),
      .out_dat_flit  (out_dat_flit),
      .out_dat_crd   (1'b0),
      .thru_fwd_in   (380'b0),
      .thru_fwd_out  (thru_fwd_out),
      .thru_bwd_in   (2'b0),
      .thru_bwd_out  (thru_bwd_out),
      .cfg_valid     (1'b0),
      .cfg_write     (1'bx),
      .cfg_addr      (8'bx),
      .cfg_wdata     (32'bx),
      .cfg_ack       (cfg_ack),
      .cfg_rdata     (cfg_rdata),
      .cfg_irq       (cfg_irq)
  );

  int errors = 0;
  int edges = 0;

  // The partition's reset acts within 6 cycles, so from the seventh edge on
  // every control output must be known.
  always @(negedge clk) begin
    edges++;
    if (edges >= 7 && $isunknown({eng_tready, job_ready, out_req_valid, out_dat_valid, cfg_ack, cfg_irq})) begin
      errors++;
      $error("control output unknown %0d cycles after rst_n fell: tready %b job_ready %b req_valid %b dat_valid %b cfg_ack %b cfg_irq %b",
             edges, eng_tready, job_ready, out_req_valid, out_dat_valid, cfg_ack, cfg_irq);
    end
  end

  initial begin
    repeat (12) @(posedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    if (errors != 0)
      $fatal(1, "RESET STATE FAIL %0d unknown control outputs", errors);
    $display("RESET STATE PASS: no control output unknown from 6 cycles into reset to 40 cycles after release");
    $finish;
  end

endmodule
