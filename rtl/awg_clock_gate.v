// ---------------------------------------------------------------
// awg_clock_gate.v  latch-based clock gate on the kit cell
// ---------------------------------------------------------------
module awg_clock_gate (
    input  wire clk,
    input  wire reset_n,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // The gate is held open while the domain is in reset. A reset that is
    // already low at time 0 gives the registers behind it no reset event in
    // simulation, so their first clock edge in reset clears them instead.
    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable | ~reset_n),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
