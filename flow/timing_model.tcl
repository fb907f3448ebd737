# ---------------------------------------------------------------
# timing_model.tcl  Liberty model of the routed awg at one corner
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set view_dir  $::env(FLOW_VIEW_DIR)
set view_work $::env(FLOW_VIEW_WORK)
set corner    $::env(FLOW_VIEW_CORNER)

if {$corner eq $slow_corner} {
    set corner_cell_lib $cell_lib
    set sram_corner     $slow_corner
} elseif {$corner eq $fast_corner} {
    set corner_cell_lib $cell_lib_fast
    set sram_corner     $sram_fast_corner
} else {
    error "timing_model: $corner is neither $slow_corner nor $fast_corner"
}

# ===============================================================
# One corner
# ===============================================================

# The session loads this corner's views alone. With both corners loaded,
# the fast model would take the slow corner's clock to output and hide
# hold misses at the top.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [sram_view $master lef]
}
read_liberty $corner_cell_lib
foreach master $sram_masters {
    read_liberty [sram_corner_view $master $sram_corner]
}
read_db $::env(FLOW_VIEW_SOURCE)

# The constraints are the functional mode's without set_driving_cell,
# because the model would otherwise count the clock port's driver into
# every arc. The clock trees are built, so the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODEL_SDC)
read_spef $view_dir/awg_$corner.spef

report_parasitic_annotation
report_checks -path_delay max -format slack_only -digits 3
report_checks -path_delay min -format slack_only -digits 3

# ===============================================================
# Model
# ===============================================================

write_timing_model -library_name awg_$corner -cell_name awg $view_work/awg_$corner.lib

# The timer gives the cells' area. The chip places the block by its
# outline, so the model states the die's area instead.
set die      [[ord::get_db_block] getDieArea]
set die_area [expr {[microns [$die getDX]] * [microns [$die getDY]]}]

set in   [open $view_work/awg_$corner.lib r]
set text [read $in]
close $in
if {![regsub {(cell \("awg"\) \{\s*area : )[0-9.eE+-]+;} $text "\\1[format %.3f $die_area];" text]} {
    error "timing_model: no area of cell awg in the written model"
}
set out [open $view_dir/awg_$corner.lib w]
puts -nonewline $out $text
close $out
puts [format "VIEWS model: %s, area %.3f um2" $corner $die_area]
