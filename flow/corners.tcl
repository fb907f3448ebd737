# ---------------------------------------------------------------
# corners.tcl  slow and fast views for the stages after placement
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set place_dir $::env(FLOW_PLACE)
set sdc_shift $::env(FLOW_SDC_SHIFT)

# Liberty of one corner, the cells' first, since the first sets the units
proc read_corner {corner cell_file sram_corner} {
    global sram_masters
    read_liberty -corner $corner $cell_file
    foreach master $sram_masters {
        read_liberty -corner $corner [sram_corner_view $master $sram_corner]
    }
}

# Reads both corners, a saved stage from its folder and the constraints
# of the stage's mode, with the clock trees taken as built.
proc load_corner_stage {folder stage {tree_built 1}} {
    global tech_lef cell_lef sram_masters cell_lib cell_lib_fast slow_corner sram_fast_corner
    global sdc_func layer_rc_file dont_use_cells
    define_corners slow fast
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef [sram_view $master lef]
    }
    read_corner slow $cell_lib      $slow_corner
    read_corner fast $cell_lib_fast $sram_fast_corner
    read_db $folder/$stage.odb
    set ::clock_tree_built $tree_built
    read_sdc $sdc_func
    source $layer_rc_file
    set_dont_use $dont_use_cells
}

proc save_corner_stage {folder stage} {
    write_db  $folder/$stage.odb
    write_def $folder/$stage.def
}

# Worst slack of one check at one corner, over the path groups
proc corner_slack {delay corner} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3
    }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
            lappend slacks $slack
        }
    }
    if {![llength $slacks]} {
        error "corner_slack: no $delay slack at corner $corner:\n$text"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc total_negative_slack {} {
    with_output_to_variable text { report_tns -max -digits 3 }
    if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> tns]} {
        error "total_negative_slack: unread report: $text"
    }
    return $tns
}

# One line of slacks, for the stage logs
proc timing_line {label} {
    puts [format "TIMING %-12s setup %7.3f  tns %9.3f  hold slow %7.3f  hold fast %7.3f" $label \
        [corner_slack max slow] [total_negative_slack] [corner_slack min slow] [corner_slack min fast]]
}
