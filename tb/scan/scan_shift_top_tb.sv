// ============================================================================
// scan_shift_top_tb.sv
// Scan shift through the placed top and partition netlists
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

`include "scan_lengths.svh"

  // Both clocks run at the shift rate, in phase
  bit clk = 0;
  always #5 clk = ~clk;

  logic [32:0] scan_in;
  wire  [32:0] scan_out;

  // Functional inputs are left open, because with scan_en high no flop
  // loads them.
  otley_rsr dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .fab_clk   (clk),
      .fab_rst_n (1'b1),
      .test_mode (1'b1),
      .scan_en   (1'b1),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
  );

  scan_shift_check #(
      .CHAINS (SCAN_CHAINS),
      .LENGTH (SCAN_LENGTH)
  ) check (
      .clk      (clk),
      .scan_in  (scan_in),
      .scan_out (scan_out)
  );

endmodule
