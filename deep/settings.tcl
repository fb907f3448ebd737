# ---------------------------------------------------------------
# settings.tcl  layout settings of the deep-memory derivative
# ---------------------------------------------------------------

# ===============================================================
# Libraries
# ===============================================================

# The segment and descriptor SRAMs are twice as deep as the product's.
# Synthesis reads this list too, through the settings.
set sram_masters {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# ===============================================================
# Synthesis
# ===============================================================

# At the first global route u_interp stages 2 and 4, the compound adds,
# were the tightest (1.544 and 1.601 ns) against stage 5 at 2.768 ns, a
# spread of 1.224 ns. Repair to a higher margin alone lifted the
# carry-save stages and left stage 4 at 1.603 ns (spread 1.183 ns, run
# r22), since repair does not restructure the forty-cell add. Synthesis
# gives the compound adds the four-mode derivative's margin instead.
set synth_adder_margin  2.0    ;# ns

# With that margin and the repair below, the first routed layout had its
# stages from 1.984 to 3.299 ns, a spread of 1.315 ns. The tightest was
# calibration stage 2, whose 14-bit low add had been built as a ripple
# chain of twenty cells, since synthesis saw slack there. Repair to 2.3
# and 2.6 ns left it at 2.19 and 1.98 ns (run r22). Its carry and tie
# registers take the adder margin too, and the routed spread is 0.758 ns.
set synth_margin_stages {u_calib.stage2_low_carry* u_calib.stage2_tie*}

# ===============================================================
# Floorplan
# ===============================================================

# The die is 1.6:1 and sized for 53 % starting utilization of the
# derivative's own netlist at MODES = 7: 365,034 um2 of cells, 54,316 um2
# more once its 3,742 flops take their scan twins, and 992,679 um2 of
# SRAMs give a core of 2,664,204 um2. The core is rounded to whole rows
# and sites (340 rows of 4,310) inside the margins of release 1.0, and
# starts at 53.11 %.
set die_size            {2092.80 1307.88}
set core_origin         {12.0 11.34}
set core_size           {2068.80 1285.20}

# ===============================================================
# Macros
# ===============================================================

set macro_roles {
    seg0 {RM_IHPSG13_1P_1024x64_c2_bm_bist *u_interp*u_seg0*}
    seg1 {RM_IHPSG13_1P_1024x64_c2_bm_bist *u_interp*u_seg1*}
    desc {RM_IHPSG13_1P_512x32_c2_bm_bist  *u_seq*u_desc*}
    cal0 {RM_IHPSG13_2P_256x32_c2_bm_bist  *u_calib*u_cal0*}
    cal1 {RM_IHPSG13_2P_256x32_c2_bm_bist  *u_calib*u_cal1*}
    cal2 {RM_IHPSG13_2P_256x32_c2_bm_bist  *u_calib*u_cal2*}
    cal3 {RM_IHPSG13_2P_256x32_c2_bm_bist  *u_calib*u_cal3*}
}

# The product's arrangement on the larger die: the segment SRAMs in the
# north corners, pins facing south onto the Horner stages, the calibration
# SRAMs in two facing tiers, and u_desc turned in the south-west corner
# with its pins facing east toward the sequencer. With u_desc at the west
# end of the second tier instead, its pins facing the sequencer in the
# band (trial_tier.tcl), the tier window narrowed from 341 to 216 um and
# the stage spread after global routing grew from 1.07 to 1.77 ns.
set desc_place          corner
set macro_orient {
    seg0 R0
    seg1 R0
    desc R90
    cal0 MX
    cal1 MX
    cal2 R0
    cal3 R0
}
set macro_facing {
    seg0 south
    seg1 south
    desc east
    cal0 north
    cal1 north
    cal2 south
    cal3 south
}

# Channels, from the wires that cross them. The north window takes the
# 121 north pins at 0.96 um and both keep-outs, 146 um, and below them the
# AXI slave with 189 wires to the sequencer, its requests, counters and
# status, 83 to the segment SRAMs and 184 to the calibration. The band
# carries the event bus (97 wires across the die), the timestamp (49) and
# the sequencer's 189 west from the AXI slave, and the zone state (37)
# from the sequencer to the interpolator, about 370 of its 1,070 Metal3
# tracks. The tier window takes the mode values (24 wires) and the
# calibration's 184. The second tier's gap and window and the rows beside
# u_desc keep the product's least sizes, which its layout routed.
set north_window_min    146.0  ;# between u_seg0 and u_seg1
set event_band_min      285.0  ;# 97 event pins at release 1.5's pitch of 2.94 um

# ===============================================================
# Spare cells
# ===============================================================

# A lattice of 230 um puts 27 groups of 161.5 um2 on rows outside the
# SRAMs, their halos and the blockages, 4,361 um2 or 1.04 % of the
# derivative's 419,350 um2 of cells after scan. The 200 um lattice of 1.3
# gives 33 groups, 1.27 %.
set spare_pitch         {230.0 230.0}
set spare_group_count   27

# ===============================================================
# Reports
# ===============================================================

# The deeper SRAMs' reads are the tightest paths of the derivative, so the
# placed report gives the worst setup slack of each SRAM's read and inputs.
set report_path_classes {
    segment_read        to      u_interp.u_seg*.read_data*/D
    segment_inputs      to      u_interp.u_seg*.u_macro/A_*
    descriptor_read     to      u_seq.u_desc.read_data*/D
    descriptor_inputs   to      u_seq.u_desc.u_macro/A_*
    calibration_read    to      u_calib.*.b_read_data*/D
    calibration_inputs  to      u_calib.*.u_macro/B_*
}

# ===============================================================
# Clock trees
# ===============================================================

# The 1024x64 SRAMs' reads are the block's tightest paths. At the first
# placement with the product's advance of 0.50 ns they kept 0.739 ns of
# setup after the tree, against 1.147 ns on their inputs and 2.319 ns of
# read hold at the fast corner. At 0.65 ns the two setup classes draw
# level (1.003 and 1.199 ns) for 0.13 ns of that hold. A larger advance
# finds only trunk nets up the tree: at 0.80 ns u_seg1's clock pin hung
# on 0.78 pF with a slew of 0.26 ns.
set advanced_sram_pins {
    seg0 A_CLK clk_core 0.65
    seg1 A_CLK clk_core 0.65
}

# ===============================================================
# Timing repair
# ===============================================================

# Repair after the tree aims higher, as in the four-mode derivative, so
# that the weak cells on long wires of the carry-save stages are sped up
# with the adds.
set tree_setup_margin   1.9

# The repairs after the tree and at global route hold the placement's
# slew limit too.
set route_max_transition 0.75
