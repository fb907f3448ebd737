# ---------------------------------------------------------------
# lowpower.tcl  layout settings of the low-power product
# ---------------------------------------------------------------

# ===============================================================
# Pins
# ===============================================================

# As in release 1.1, the two response bits that are always 0 leave on
# nets of their own, which the LEF and the chip's LVS can state.
set own_tie_ports {axi_rresp[0]}

# ===============================================================
# Placement
# ===============================================================

# Release 1.2's placed report read stage 1 of the calibration 1.4 ns short,
# on nets of 0.13 pF with slews of 1.3 to 1.7 ns that only the tree stage
# repaired.
set place_max_transition 0.75

# Nothing crosses the second tier's SRAMs, so every net between the channel
# under it and the logic north of it passes the window between u_cal2 and
# u_cal3 or the channel west of u_cal2. Placement filled the window with
# calibration logic at the full density, and global routing ran out of
# vertical tracks at its two mouths on 6 of 8 placement seeds. The window
# and its mouths are kept at 30 % of cells.
set corner_blockages {
    cal2 se {-40.0 -40.0 40.0 15.0} 30
    cal3 sw {-40.0 -40.0 40.0 15.0} 30
}
set window_blockages {
    cal2 cal3 30
}

# ===============================================================
# Clock trees
# ===============================================================

# At 8.680 ns the segment reads keep over 1.4 ns of setup at any advance
# from 0.35 to 0.65 ns. The gated branches take the pins up a tree with
# other levels, so a landing up to 0.15 ns from the 0.50 ns target is
# taken.
set sram_advance_tolerance 0.15

# ===============================================================
# Routing
# ===============================================================

# The first routed layout left five rings of Metal1 on signal nets, which
# the routed report's wiring check faults.
set wiring_repair_rounds 3

# ===============================================================
# Spare cells
# ===============================================================

# One group holds what a fix in metal most often needs: two inverters,
# which also make a buffer, two NAND2, two NOR2, an AND-OR-invert, a MUX2
# and a scan flop with reset like the design's own.
set spare_group {
    inv    sg13g2_inv_2     2
    nand2  sg13g2_nand2_1   2
    nor2   sg13g2_nor2_1    2
    a21oi  sg13g2_a21oi_1   1
    mux2   sg13g2_mux2_1    1
    flop   sg13g2_sdfrbp_1  1
}

# Inputs tied high, by role. All others are tied low, the flop's clock,
# scan input and scan enable among them.
set spare_high_pins {
    nand2  {A B}
    a21oi  {A1 A2 B1}
    flop   {RESET_B}
}
set spare_tie_high      sg13g2_tiehi
set spare_tie_low       sg13g2_tielo
set spare_tie_fanout    8      ;# the cells' Liberty fanout limit

# Of the 45 points of a 200 um lattice, 29 fall on rows outside the
# blockages, and the rest on the SRAMs, their halos and the tier window.
# 29 groups of 161.5 um2 come to 0.97 % of release 1.1's 483,995 um2 of
# standard cells.
set spare_pitch         {200.0 200.0}
set spare_group_count   29
