# ---------------------------------------------------------------
# grade144.tcl  layout settings of the 144 MHz speed grade
# ---------------------------------------------------------------

# ===============================================================
# Synthesis
# ===============================================================

# On 1.1 at the grade's clock the compound adds end 0.3 to 0.6 ns behind
# the carry-save stages, and 1.1's margin would put them over 1 ns ahead.
set synth_adder_margin  0.5    ;# ns

# At medium effort synthesis missed the clock by 0.02 ns on its layout
# estimate, on the segment read that the tree advance takes up, with
# -0.61 ns at ideal clocks on Horner stage 5.
set synth_effort        high

# ===============================================================
# Pins
# ===============================================================

# As in release 1.1, the two response bits that are always 0 leave on
# nets of their own, which the LEF and the chip's LVS can state.
set own_tie_ports {axi_rresp[0]}

# ===============================================================
# Clock trees
# ===============================================================

# The segment reads need their clock 0.37 to 0.56 ns ahead of the capture
# flops with OCV, and their inputs lose what the reads gain. The
# calibration B-port reads miss by 0.08 ns with their clock 0.12 ns behind
# (awg specification, section 11.2).
set advanced_sram_pins {
    seg0 A_CLK clk_core 0.65
    seg1 A_CLK clk_core 0.65
    cal0 B_CLK clk_core 0.35
    cal1 B_CLK clk_core 0.35
    cal2 B_CLK clk_core 0.35
    cal3 B_CLK clk_core 0.35
}
