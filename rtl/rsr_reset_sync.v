// ============================================================================
// rsr_reset_sync.v
// Reset synchronizer taking both edges as data
// ============================================================================

module rsr_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    // Both edges pass through the stages as data, so every flip-flop that
    // uses the output sees assertion and release at the same clock edge.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign rst_out_n = stage2 | test_mode;

endmodule
