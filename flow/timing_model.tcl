# ---------------------------------------------------------------
# timing_model.tcl  Liberty model of the routed awg at one corner
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set view_dir  $::env(FLOW_VIEW_DIR)
set view_work $::env(FLOW_VIEW_WORK)
set corner    $::env(FLOW_VIEW_CORNER)
set mode      $::env(FLOW_VIEW_MODE)

if {$corner eq $slow_corner} {
    set corner_cell_lib $cell_lib
    set sram_corner     $slow_corner
} elseif {$corner eq $fast_corner} {
    set corner_cell_lib $cell_lib_fast
    set sram_corner     $sram_fast_corner
} else {
    error "timing_model: $corner is neither $slow_corner nor $fast_corner"
}

# The func models keep the names of the first hand-off. A test mode's
# model carries the mode in its file and library name.
if {$mode eq "func"} {
    set model_name awg_$corner
} elseif {$mode in {shift capture}} {
    set model_name awg_${mode}_$corner
} else {
    error "timing_model: no mode $mode"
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

# The constraints are this mode's alone without set_driving_cell, because
# the model would otherwise count the clock port's driver into every arc.
# The clock trees are built, so the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODEL_SDC)
read_spef $view_dir/awg_$corner.spef

report_parasitic_annotation
report_checks -path_delay max -format slack_only -digits 3
report_checks -path_delay min -format slack_only -digits 3

# ===============================================================
# Model
# ===============================================================

write_timing_model -library_name $model_name -cell_name awg $view_work/$model_name.lib

# The timer gives the cells' area. The chip places the block by its
# outline, so the model states the die's area instead.
set die      [[ord::get_db_block] getDieArea]
set die_area [expr {[microns [$die getDX]] * [microns [$die getDY]]}]

set in   [open $view_work/$model_name.lib r]
set text [read $in]
close $in
if {![regsub {(cell \("awg"\) \{\s*area : )[0-9.eE+-]+;} $text "\\1[format %.3f $die_area];" text]} {
    error "timing_model: no area of cell awg in the written model"
}

# ===============================================================
# Reset bound of a test mode
# ===============================================================

# Index just past the brace that closes the group opened at or after start
proc group_end {text start} {
    set depth 0
    set open [string first "\{" $text $start]
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [expr {$index + 1}] } }
        }
    }
    error "timing_model: unclosed group at $start"
}

# In shift and capture each reset reaches its domain through the
# synchronizer bypass. The constraints bound the release by a maximum
# delay that ignores clock latency and drop the removal check. The writer
# turns that bound into setup arcs against the clock pins, which take the
# clock latency off the bound and so read it optimistic, and writes no
# recovery arc. Each reset port's arcs are therefore replaced by a
# recovery arc at the bound itself, against every clock that the writer
# related the port to, and the port keeps no hold or removal arc.
if {$mode ne "func"} {
    set in  [open $::env(FLOW_MODEL_SDC) r]
    set sdc [read $in]
    close $in
    if {![regexp {set_max_delay\s+([0-9.]+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{([^\}]+)\}\]} \
            $sdc -> reset_bound reset_ports]} {
        error "timing_model: no reset bound in $::env(FLOW_MODEL_SDC)"
    }
    if {![regexp "set_false_path\\s+-hold\\s+-from\\s+\\\[get_ports\\s+\\{$reset_ports\\}\\\]" $sdc]} {
        error "timing_model: the removal check of $reset_ports is not dropped in $::env(FLOW_MODEL_SDC)"
    }

    set recovery {}
    foreach port $reset_ports {
        set start [string first "    pin(\"$port\") \{" $text]
        if {$start < 0} {
            error "timing_model: no pin $port in the written model"
        }
        set end  [group_end $text $start]
        set body [string range $text $start [expr {$end - 1}]]

        set head   [string first "      timing() \{" $body]
        set tail   $head
        set clocks {}
        for {set at $head} {$at >= 0} {set at [string first "      timing() \{" $body $tail]} {
            set tail  [group_end $body $at]
            set group [string range $body $at [expr {$tail - 1}]]
            if {![regexp {related_pin : "([^"]+)";\s*timing_type : (\w+);} $group -> clock type]} {
                error "timing_model: unread timing group of $port:\n$group"
            }
            if {$type ne "setup_rising"} {
                error "timing_model: $port has a $type arc against $clock, where the bound gives setup only"
            }
            lappend clocks $clock
        }
        if {![llength $clocks]} {
            error "timing_model: $port has no arc of its bound in the written model"
        }

        set groups {}
        foreach clock [lsort -unique $clocks] {
            lappend groups [join [list \
                "      timing() \{" \
                "        related_pin : \"$clock\";" \
                "        timing_type : recovery_rising;" \
                "        rise_constraint(scalar) \{" \
                "          values(\"[format %.5f $reset_bound]\");" \
                "        \}" \
                "      \}"] \n]
        }
        set body [string range $body 0 [expr {$head - 1}]][join $groups \n][string range $body $tail end]
        set text [string replace $text $start [expr {$end - 1}] $body]
        lappend recovery "$port ([join [lsort -unique $clocks] {, }])"
    }
    puts [format "VIEWS model: %s, recovery %.3f ns on %s" $model_name $reset_bound [join $recovery {, }]]
}

set out [open $view_dir/$model_name.lib w]
puts -nonewline $out $text
close $out
puts [format "VIEWS model: %s, area %.3f um2" $model_name $die_area]
