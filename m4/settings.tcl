# ---------------------------------------------------------------
# settings.tcl  layout settings of the four-mode derivative
# ---------------------------------------------------------------

# ===============================================================
# Floorplan
# ===============================================================

# The die is 1.6:1 and sized for 53 % starting utilization of the
# derivative's own netlist at MODES = 4: 304,797 um2 of cells, 48,205 um2
# more once the flops take their scan twins, and 542,227 um2 of SRAMs
# give a core of 1,689,100 um2. The core is rounded to whole rows and
# sites inside the margins of release 1.0.
set die_size            {1675.20 1047.06}
set core_origin         {12.0 11.34}
set core_size           {1651.20 1024.38}

# ===============================================================
# Macros
# ===============================================================

set macro_roles {
    seg0 {RM_IHPSG13_1P_512x64_c2_bm_bist *u_interp*u_seg0*}
    seg1 {RM_IHPSG13_1P_512x64_c2_bm_bist *u_interp*u_seg1*}
    desc {RM_IHPSG13_1P_256x32_c2_bm_bist *u_seq*u_desc*}
    cal0 {RM_IHPSG13_2P_256x32_c2_bm_bist *u_calib*u_cal0*}
    cal1 {RM_IHPSG13_2P_256x32_c2_bm_bist *u_calib*u_cal1*}
}

# The segment SRAMs stand one over the other in the north-east corner,
# u_seg1 mirrored so that both pin edges face the channel between them.
# u_desc takes the north-west corner, beside the sequencer and the
# timestamp pins, and the calibration SRAMs the south row. With the
# segment SRAMs in the north-west corner instead, global routing left one
# edge over capacity at the sequencer's queue compares (run r15).
set macro_orient {
    seg0 R0
    seg1 MX
    desc R0
    cal0 MX
    cal1 MX
}
set macro_facing {
    seg0 south
    seg1 north
    desc south
    cal0 north
    cal1 north
}
set segment_corner      east   ;# north corner of the segment SRAMs
set segment_channel     100.0  ;# between the pin edges of u_seg0 and u_seg1
set segment_channel_min 80.0

# The pin channel between the segment SRAMs opened only toward the north
# window, beside the AXI pins, while the SRAMs stood flush with the core's
# east edge. On one placement global routing sent 88 nets round their east
# ends through the die's 12 um margin, 54 tracks over capacity. A channel
# to the core's edge gives the pin channel a second mouth.
set segment_edge_gap    40.0
set north_window_min    130.0  ;# between the halos of u_seg0 and u_desc

# The 1.3 blockages name u_cal2 and u_cal3, which the derivative lacks.
set corner_blockages    {}
set window_blockages    {}

# The floorplan check reads the derivative's arrangement from its own script.
set row_check_script    [file join [file dirname [info script]] check_rows.tcl]

# ===============================================================
# Spare cells
# ===============================================================

# The 200 um lattice of 1.3 puts 22 groups on rows outside the SRAMs and
# their halos, 1.0 % of the derivative's 352,900 um2 of cells after scan.
set spare_group_count   22


# ===============================================================
# Reports
# ===============================================================

# The descriptor SRAM and the sequencer may stand far apart, so the placed
# report gives the worst setup slack into u_desc and out of its read
# registers.
set report_path_classes {
    descriptor_inputs  to      u_seq.u_desc.u_macro/A_*
    descriptor_read    from    u_seq.u_desc.read_data*/CLK
    segment_inputs     to      u_interp.u_seg*.u_macro/A_*
    segment_read       from    u_interp.u_seg*.read_data*/CLK
}

# ===============================================================
# Timing repair
# ===============================================================

# The first routed derivative with the stage cut had every calibration
# stage within 0.1 ns, but u_interp stage 1 at 1.604 ns against stage 5 at
# 3.036 ns. Stage 1's worst path ran through weak cells driving long wires
# (0.78 ns on one buffer with 0.11 pF), which repair to a margin of 0.05 ns
# leaves as placed. Repair after the tree aims higher, so that the
# tightest stages are sped up and the spread stays under 1.3 ns.
set tree_setup_margin   1.9

# With the DAC window moved onto a strap pair, stage 1's worst path ran
# through an inv_1 driving 0.243 pF at a slew of 1.52 ns, a net that the
# wires of global routing had made long after the tree's repair. The
# repairs after the tree and at global route hold the placement's slew
# limit too.
set route_max_transition 0.75

# ===============================================================
# Synthesis
# ===============================================================

# With the repair above, u_interp stage 2 became the tightest stage
# (1.841 ns against stage 5 at 3.138 ns): its worst path is the compound
# add alone, some forty cells deep, which repair does not restructure.
# Synthesis gives the compound adds more margin than in 1.0 to 1.4.
set synth_adder_margin  2.0    ;# ns

# ===============================================================
# Placement
# ===============================================================

# The derivative's cells fill 36 % of the free area, but the placer packs
# them to its target density where their nets meet. With the target of 0.60
# the compound adds of the margin above left two gcell edges one track over
# capacity in the band, where the event bus and timestamp cross the block.
set place_density       0.50
