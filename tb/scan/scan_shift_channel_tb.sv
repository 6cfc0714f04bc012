// ============================================================================
// scan_shift_channel_tb.sv
// Scan shift through the placed partition netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_channel_tb;

`include "scan_lengths.svh"

  // Shift clock, 100 MHz
  bit clk = 0;
  always #5 clk = ~clk;

  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  // Functional inputs are left open, because with scan_en high no flop
  // loads them.
  rsr_channel dut (
      .clk       (clk),
      .rst_n     (1'b1),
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
