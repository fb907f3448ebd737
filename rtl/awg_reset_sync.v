// ---------------------------------------------------------------
// awg_reset_sync.v  two-flop reset synchronizer
// ---------------------------------------------------------------
module awg_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg stage1_reset_n;
    reg stage2_reset_n;

    // Both edges of the reset are resampled, so assertion also waits
    // for two clock edges and the clocks must run during reset.
    always @(posedge clk) begin
        stage1_reset_n <= reset_in_n;
        stage2_reset_n <= stage1_reset_n;
    end

    // Test bypass
    assign reset_out_n = test_mode ? reset_in_n : stage2_reset_n;

endmodule
