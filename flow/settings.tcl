# ---------------------------------------------------------------
# settings.tcl  layout settings of awg by stage
# ---------------------------------------------------------------

# ===============================================================
# Libraries
# ===============================================================

# The platform's copies of the kit's technology LEF, cells and Liberty. The
# SRAMs take the kit's own views, since the platform's copy of the 512x64
# slow Liberty gives its outputs a capacitance limit in farads, which reads
# as zero.
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner     slow_1p08V_125C
set cell_lib        $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
set layer_rc_file   $platform_dir/setRC.tcl
set rcx_rules       $platform_dir/rcx_patterns.rules
set sram_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Fast corner of the stages after placement
set fast_corner      fast_1p32V_m40C
set sram_fast_corner fast_1p32V_m55C
set cell_lib_fast    $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib

# Clock gates, the bus keeper and the flop that the platform bars are
# kept out of repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

proc sram_view {master kind} {
    global platform_dir sram_kit_dir slow_corner
    set name [expr {$kind eq "lef" ? "$master.lef" : "${master}_$slow_corner.lib"}]
    if {[file exists $sram_kit_dir/$kind/$name]} {
        return $sram_kit_dir/$kind/$name
    }
    return $platform_dir/$kind/$name
}

proc sram_corner_view {master corner} {
    global platform_dir sram_kit_dir
    set name ${master}_$corner.lib
    if {[file exists $sram_kit_dir/lib/$name]} {
        return $sram_kit_dir/lib/$name
    }
    return $platform_dir/lib/$name
}

# ===============================================================
# Synthesis
# ===============================================================

# The compound adds of the Horner steps and the calibration's final add
# get extra setup margin in synthesis only. Without it synthesis spends
# their slack on area, and their stages end 2 ns behind the carry-save
# stages, beyond the specification's 1.3 ns between the tightest and the
# others. At MODES = 7 a margin of 1 ns still left a placed spread of 1.3
# to 2 ns.
set synth_adder_margin  1.5    ;# ns
set synth_effort        medium

# ===============================================================
# Floorplan
# ===============================================================

# The outline is fixed at RTL freeze. It was sized for 53 % starting
# utilization at 1.6:1 from the frozen netlist, and the floorplan stops when
# a netlist leaves the band around that figure.
set die_size            {1893.12 1183.14}
set core_origin         {12.0 11.34}
set core_size           {1869.12 1160.46}
set start_utilization   {0.51 0.55} ;# cells after scan plus macros, over the core
set placed_utilization  {0.51 0.60} ;# after placement, repair buffers included
set site_name           CoreSite
set row_height          3.78
set site_width          0.48

# Routing tracks sit on the cells' pin grid, which the kit's own tracks miss.
set track_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch       0.48
set track_y_pitch       0.42
set signal_layers       Metal1-Metal5

# ===============================================================
# Macros
# ===============================================================

set macro_halo          15.0   ;# placement keep-out on every side of an SRAM
set north_window_min    120.0  ;# least width between u_seg0 and u_seg1
set dac_window          60.0   ;# width between u_cal0 and u_cal1
set tier_window_min     200.0  ;# least width between u_cal2 and u_cal3
set second_tier_gap     220.0  ;# from the top of the south row to the second tier
set second_tier_gap_min 200.0
set desc_channel_min    40.0   ;# rows between the halos of u_desc and u_cal0
set event_band_min      100.0  ;# height of the band free of macros
set row_check_script    {}     ;# the floorplan check's own rows where empty

# Master and instance patterns by which the SRAMs are found
set macro_roles {
    seg0 {RM_IHPSG13_1P_512x64_c2_bm_bist *u_interp*u_seg0*}
    seg1 {RM_IHPSG13_1P_512x64_c2_bm_bist *u_interp*u_seg1*}
    desc {RM_IHPSG13_1P_256x32_c2_bm_bist *u_seq*u_desc*}
    cal0 {RM_IHPSG13_2P_256x32_c2_bm_bist *u_calib*u_cal0*}
    cal1 {RM_IHPSG13_2P_256x32_c2_bm_bist *u_calib*u_cal1*}
    cal2 {RM_IHPSG13_2P_256x32_c2_bm_bist *u_calib*u_cal2*}
    cal3 {RM_IHPSG13_2P_256x32_c2_bm_bist *u_calib*u_cal3*}
}

# Orientation of each role, and the side that its signal pins then face.
# The kit's SRAMs have every signal pin on the bottom edge at R0.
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

# ===============================================================
# Pins
# ===============================================================

set pin_layer_west_east   Metal3
set pin_layer_north_south Metal2
set pin_pitch_north     0.96   ;# two Metal2 tracks
set pin_pitch_south     2.88
set pin_pitch_west      1.26   ;# three Metal3 tracks
set pin_pitch_scan      4.20
set pin_depth           0.80   ;# pin length into the core

# Constant outputs given a tie cell of their own. Releases 1.0 and 1.1
# keep synthesis's shared tie here, and 1.1 splits it in its change.
set own_tie_ports {}

# Edge of each port pattern
set pin_sides {
    ts_*         west
    evt_in_*     west
    scan_in*     west
    evt_out_*    east
    scan_out*    east
    dac_*        south
    axi_*        north
    irq          north
    clk_*        north
    rst_*        north
    scan_en      north
    test_mode    north
}

# ===============================================================
# Power grid
# ===============================================================

set rail_width          0.44
set sram_grid_halo      5.00   ;# inside the rows' keep-out, so the last rails keep their vias
set sram_metal5_width   1.80
set sram_metal5_pitch   22.68
set sram_metal5_offset  6.00
set top_width           4.00
set top_pitch           60.00
set top_offset          20.00
set top_supply_layer    TopMetal1

# Cuts across a rail where a strap of its net crosses it. The full strap
# width of cuts made every strap a wall of via stacks on Metal2 and Metal4,
# which took 8 of 15 vertical tracks under each strap; one such strap at the
# mouth of the calibration tier window overflowed global routing.
set rail_via_columns    2

# ===============================================================
# Scan
# ===============================================================

set scan_chains_core    7      ;# chains 0 to 6 on clk_core
set scan_chain_axi      7      ;# chain 7 on clk_axi
set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set clock_gate_masters  {sg13g2_slgcp_1}
set sync_inputs         {rst_core_n rst_axi_n}
set scan_row_height     40.0   ;# height of one pass of a chain across its band
set scan_out_buffer     sg13g2_buf_4

# ===============================================================
# Placement
# ===============================================================

set place_density       0.60
set port_buffer         sg13g2_buf_2
set place_seed          1
set place_max_transition {}    ;# ns, Liberty's limit alone where empty
set route_max_transition {}    ;# ns, of the repairs after the tree and at global route

# Partial placement blockages at macro corners and in the windows between
# macros, made before global placement. Releases 1.0 to 1.2 have none.
set corner_blockages    {}     ;# role, corner, {west south east north} um from it, density %
set window_blockages    {}     ;# west role, east role, density %
set thread_count        8

# ===============================================================
# Spare cells
# ===============================================================

# Groups of spare cells are laid on a lattice of this pitch (x y, in um)
# before global placement. Releases 1.0 to 1.2 have none.
set spare_pitch         {}
set spare_prefix        spare_

# ===============================================================
# Reports
# ===============================================================

# Pipeline stages whose setup slack is compared
set stage_groups {
    u_interp {1 2 3 4 5 6}
    u_calib  {1 2 3}
}
set stage_spread_limit  1.3    ;# ns, on the routed database

# Paths whose worst setup slack the placed report gives by name, as
# {name from|through|to pins}
set report_path_classes {}

# ===============================================================
# Clock trees
# ===============================================================

set cts_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer     sg13g2_buf_16
set cts_leaf_fanout     8      ;# the cells' Liberty fanout limit
set cts_max_skew        0.15
set cts_leaf_buffer     {}     ;# cell of the leaves, the tree builder's choice where empty

# SRAM clock pins taken ahead of their clock's register mean, by the
# advance in ns given with each. The segment SRAMs' reads were the block's
# tightest paths after the tree (1.19 and 1.23 ns at placement, with 1.66
# and 1.51 ns on their inputs). The descriptor's and the calibration read
# port's paths had 1.6 ns or more both ways, so those macros stay balanced
# with the registers. The calibration SRAMs' AXI port is not advanced
# either, because the clk_axi tree is only about 1 ns deep there and a tap
# 0.5 ns earlier loads its root with wire across the die.
set advanced_sram_pins {
    seg0 A_CLK clk_core 0.50
    seg1 A_CLK clk_core 0.50
}

# The tree's levels lie 0.12 to 0.18 ns apart, so an advance lands only
# near its target. The stage stops where it lands further off than this.
set sram_advance_tolerance 0.10

# ===============================================================
# Timing repair
# ===============================================================

set setup_margin        0.05
set tree_setup_margin   0.05   ;# of the repair after the clock tree
set eco_setup_margin    0.05   ;# of the repair in the ECO stage
set hold_margin         0.10   ;# hold into the SRAM pins needs it
set hold_buffer_percent 10

# Detailed routing took up to 0.1 ns of hold from the SRAMs' AXI write
# data after it was repaired on global routes, so that repair keeps more.
set route_hold_margin   0.15
set route_capture_sdc   ""     ;# capture constraints whose hold is repaired too

# The ECO stage reads one extraction model for both corners. Sign-off's
# minimum RC at the fast corner took 0.03 ns more hold than that model
# showed, so the ECO stage aims above it.
set eco_hold_margin     0.10

# Rounds in which the ECO stage routes again the nets whose wiring the
# router's check faults. Releases 1.0 to 1.2 have none.
set wiring_repair_rounds 0

# ===============================================================
# Routing
# ===============================================================

# Capacity kept back from global routing for the detailed router. Metal2
# takes the cells' pin access and most vias. Metal4 keeps little, since
# the only edges short at no adjustment were vertical ones at the mouths
# of the calibration window, under u_cal2 and u_cal3.
set route_adjustments {
    Metal2 0.50
    Metal3 0.35
    Metal4 0.10
    Metal5 0.15
}
set route_iterations    100
set route_setup_floor   -0.10  ;# ns, least setup slack at global route
set antenna_cell        sg13g2_antennanp
set antenna_margin      30     ;# percent below the antenna ratio limits

# ===============================================================
# Finishing
# ===============================================================

# Plain fill only, because the kit's decap cells break rule M1.b.
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ===============================================================
# Speed grade
# ===============================================================

# A speed grade's own settings, named by FLOW_GRADE_SETTINGS, override the
# ones above, each file in turn. Releases 1.0 and 1.1 name none.
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
    foreach grade_file $::env(FLOW_GRADE_SETTINGS) {
        source $grade_file
    }
}
