# ---------------------------------------------------------------
# product.tcl  release 1.9 settings of the product's layout
# ---------------------------------------------------------------

# ===============================================================
# Synthesis
# ===============================================================

# The first layout of the 1.9 sources on the product's settings routed
# with its stages from 1.294 to 3.119 ns, a spread of 1.825 ns, calibration
# stage 2 the tightest. The deep-memory derivative's margins, proven on
# the same stages at MODES = 7, took the spread to 1.090 ns.
set synth_adder_margin  2.0    ;# ns
set synth_margin_stages {u_calib.stage2_low_carry* u_calib.stage2_tie*}

# ===============================================================
# Placement
# ===============================================================

# Global routing left one gcell edge a track over at the north mouth of
# the tier window, 50 um east of u_cal2's north-east corner, which release
# 1.3 left open as the tightest area. A third corner blockage covers it.
set corner_blockages {
    cal2 se {-40.0 -40.0 40.0 15.0} 30
    cal3 sw {-40.0 -40.0 40.0 15.0} 30
    cal2 ne {-40.0 -15.0 80.0 40.0} 30
}

# ===============================================================
# Clock tree and global route
# ===============================================================

# Repair after the tree aims higher, and the repairs hold the placement's
# slew limit, as on the derivatives.
set tree_setup_margin   1.9
set route_max_transition 0.75

# The tree of the 1.9 placement offered u_seg0's A_CLK no tap nearer than
# 0.169 ns to its advance, and the segment reads still meet when routed.
set sram_advance_tolerance 0.20
