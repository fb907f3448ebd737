# ---------------------------------------------------------------
# grade144.tcl  layout settings of the 144 MHz speed grade
# ---------------------------------------------------------------

# ===============================================================
# Synthesis
# ===============================================================

# The compound adds keep the share of the cycle that 1.5 ns was of 8.680.
set synth_adder_margin  1.2    ;# ns

# At medium effort synthesis missed the clock by 0.02 ns on its layout
# estimate, on the segment read that the tree advance takes up, with
# -0.61 ns at ideal clocks on Horner stage 5.
set synth_effort        high

# ===============================================================
# Clock trees
# ===============================================================

# The segment reads need their clock 0.41 ns ahead of the capture flops
# with OCV, and the calibration B-port reads miss by 0.08 ns with their
# clock 0.12 ns behind (awg specification, section 11.2).
set advanced_sram_pins {
    seg0 A_CLK clk_core 0.75
    seg1 A_CLK clk_core 0.75
    cal0 B_CLK clk_core 0.35
    cal1 B_CLK clk_core 0.35
    cal2 B_CLK clk_core 0.35
    cal3 B_CLK clk_core 0.35
}
