// ============================================================================
// scan_shift_check.sv
// Pattern source and checker for scan shift
// ============================================================================

module scan_shift_check #(
    parameter int CHAINS         = 1,
    parameter int LENGTH [CHAINS] = '{1},
    parameter int PATTERN_BITS   = 64
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

  function automatic int longest_chain();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) begin
        result = LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN_BITS;

  function automatic bit [31:0] next_state(bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  bit [31:0] state       [CHAINS];
  bit        sent        [CHAINS][CYCLES];
  int        checked     [CHAINS];
  int        wrong       [CHAINS];
  int        first_wrong [CHAINS];

  // Shift
  // Each bit goes in on a falling edge and is shifted on the next rising
  // edge. Every SDFH flop inverts, so a chain of N flops returns the bit N
  // cycles later, inverted where N is odd. The flops start unknown, so
  // nothing is judged before the first bit can come back.
  initial begin
    int failures;

    scan_in = '0;
    foreach (state[chain]) begin
      state[chain]       = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      checked[chain]     = 0;
      wrong[chain]       = 0;
      first_wrong[chain] = -1;
    end

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = LENGTH[chain];
        if (length > 0 && cycle >= length && cycle < length + PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length] ^ length[0])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
        if (cycle < CYCLES) begin
          state[chain]       = next_state(state[chain]);
          sent[chain][cycle] = state[chain][0];
          scan_in[chain]     = state[chain][0];
        end
      end
    end

    // Results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] <= 0) begin
        failures++;
        $display("FAIL chain %0d: no complete chain in the netlist", chain);
      end else if (wrong[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        failures++;
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, first at cycle %0d",
                 chain, wrong[chain], checked[chain], LENGTH[chain], first_wrong[chain]);
      end else begin
        $display("PASS chain %0d: %0d bits back after %0d cycles%s", chain, PATTERN_BITS,
                 LENGTH[chain], LENGTH[chain] % 2 ? ", inverted" : "");
      end
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
