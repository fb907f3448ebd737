# ---------------------------------------------------------------
# grade.tcl  release 1.9 settings of the 144 MHz grade's layout
# ---------------------------------------------------------------

# ===============================================================
# Placement
# ===============================================================

# On the 1.1 floorplan the first layout of the 1.9 sources left one gcell
# edge a track over in the window between u_cal2 and u_cal3. The window
# took two edges over at (158, 576) um once held at 30 %, and no edge with
# the product's corner blockages beside it, as on the product.
set window_blockages {
    cal2 cal3 30
}
set corner_blockages {
    cal2 se {-40.0 -40.0 40.0 15.0} 30
    cal3 sw {-40.0 -40.0 40.0 15.0} 30
    cal2 ne {-40.0 -15.0 80.0 40.0} 30
}

# ===============================================================
# Clock trees
# ===============================================================

# The tree of that placement offered u_cal3's B_CLK no tap nearer than
# 0.175 ns to its target (0.850 against 1.025 ns, 0.175 ns more advance),
# and its calibration reads and their inputs still meet when routed.
set sram_advance_tolerance 0.20

# ===============================================================
# ECO stage
# ===============================================================

# Sign-off read three sequencer endpoints 0.007 ns short at the slow
# corner, where the ECO stage's extraction gave +0.085 ns, since sign-off
# takes the rules' capacitance 12 % up at that corner. The ECO stage's
# setup repair keeps more in hand.
set eco_setup_margin    0.20
