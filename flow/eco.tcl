# ---------------------------------------------------------------
# eco.tcl  timing repair on the routed, extracted awg layout
# ---------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set route_dir $::env(FLOW_ROUTE)

load_corner_stage $route_dir 8_route

set_routing_layers -signal $signal_layers
set_thread_count $thread_count

set block [ord::get_db_block]

# Both corners take the one extraction model of the rules, so the margins
# below keep room for the corners' RC, which sign-off sets apart.
proc extracted_timing {label} {
    global rcx_rules route_dir
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $route_dir/8_eco.$label.spef
    read_spef $route_dir/8_eco.$label.spef
    timing_line $label
}

proc limit_violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                [sta::max_fanout_violation_count]]
}

# Master, place and orientation of each cell, for the change report
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# ===============================================================
# Routed timing
# ===============================================================

extracted_timing routed
set limits_before [limit_violations]
set slack_before  [list [corner_slack max slow] [corner_slack min slow] [corner_slack min fast]]
set before        [cell_states]

# ===============================================================
# Repair
# ===============================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# Shift paths are cut by case analysis in mode func, so their hold is
# repaired under the shift constraints.
read_sdc $sdc_shift
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
if {$route_capture_sdc ne ""} {
    unset_case_analysis [get_ports scan_en]
    read_sdc $route_capture_sdc
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}
read_sdc $sdc_func

detailed_placement
check_placement -verbose

# ===============================================================
# Changed cells and their nets
# ===============================================================

set after   [cell_states]
set added   {}
set resized {}
set moved   {}
set removed {}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend added $name
    } elseif {[lindex $state 0] ne [lindex [dict get $before $name] 0]} {
        lappend resized $name
    } elseif {$state ne [dict get $before $name]} {
        lappend moved $name
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}

# A net on a new, resized or moved cell loses its wires and is routed
# again from the guides of the incremental global route.
set touched [dict create]
foreach name [concat $added $resized $moved] {
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental

# ===============================================================
# Routing
# ===============================================================

detailed_route -verbose 1 -output_drc $route_dir/8_eco.drc.rpt

set antenna_nets [check_antennas -report_file $route_dir/8_eco.antenna.rpt]
puts "ANTENNA after the ECO route: $antenna_nets"
if {$antenna_nets > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -verbose 1 -output_drc $route_dir/8_eco.drc.rpt
    set antenna_nets [check_antennas -report_file $route_dir/8_eco.antenna.rpt]
    puts "ANTENNA after repair: $antenna_nets"
}

# ===============================================================
# Wiring faults
# ===============================================================

# A net whose wires close a ring or leave a dead end loses them and is
# routed again, in up to wiring_repair_rounds rounds.
set wiring_repaired 0
if {$wiring_repair_rounds > 0} {
    source $::env(FLOW_ROUTE_CHECKS)
}
for {set round 0} {$round < $wiring_repair_rounds} {incr round} {
    set faulted [wiring_fault_nets]
    puts "WIRING round $round: [llength $faulted] nets with faults"
    if {![llength $faulted]} {
        break
    }
    set reroute [dict create]
    foreach net $faulted {
        dict set reroute [$net getName] $net
    }

    # A ring that closes through a cell's own pin comes back each time its
    # net is routed again, since the router reaches that pin the same way.
    # From the second round the cell under such a fault takes the next
    # drive of its function, whose pin has another shape, and the nets of
    # every cell that this resizes or moves are routed again.
    if {$round > 0} {
        set before_resize [cell_states]
        foreach fault [wiring_faults] {
            lassign $fault net fault_x fault_y
            set x [dbu $fault_x]
            set y [dbu $fault_y]
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {[$inst isFixed] || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                    continue
                }
                if {[regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem drive]} {
                    set stronger [[ord::get_db] findMaster $stem[expr {2 * $drive}]]
                    if {$stronger ne "NULL"} {
                        puts "WIRING round $round: [$inst getName] from [[$inst getMaster] getName] to [$stronger getName]"
                        $inst swapMaster $stronger
                    }
                }
            }
        }
        detailed_placement
        check_placement -verbose
        dict for {name state} [cell_states] {
            set old [dict get $before_resize $name]
            if {[lindex $state 0] ne [lindex $old 0]} {
                lappend resized $name
            } elseif {$state ne $old} {
                lappend moved $name
            } else {
                continue
            }
            foreach pin [[$block findInst $name] getITerms] {
                set net [$pin getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set reroute [$net getName] $net
                }
            }
        }
    }
    global_route -start_incremental
    foreach net [dict values $reroute] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] $net
    }
    global_route -end_incremental
    detailed_route -verbose 1 -output_drc $route_dir/8_eco.drc.rpt
    incr wiring_repaired [llength $faulted]
}
if {$wiring_repair_rounds > 0 && [llength [wiring_fault_nets]]} {
    error "eco: wiring faults remain after $wiring_repair_rounds rounds"
}

# ===============================================================
# Report
# ===============================================================

extracted_timing eco
set limits_after [limit_violations]
set slack_after  [list [corner_slack max slow] [corner_slack min slow] [corner_slack min fast]]

set masters [dict create]
foreach name $added {
    dict incr masters [[[$block findInst $name] getMaster] getName]
}

set report [open $route_dir/8_eco.changes.rpt w]
puts $report [format "%-34s %10s %10s" item before after]
foreach label {"setup slow (ns)" "hold slow (ns)" "hold fast (ns)"} old $slack_before new $slack_after {
    puts $report [format "%-34s %10.3f %10.3f" $label $old $new]
}
foreach label {"slew violations" "capacitance violations" "fanout violations"} old $limits_before new $limits_after {
    puts $report [format "%-34s %10d %10d" $label $old $new]
}
puts $report [format "%-34s %10d" "cells added" [llength $added]]
dict for {master count} $masters {
    puts $report [format "%-34s %10d" "  $master" $count]
}
puts $report [format "%-34s %10d" "cells resized" [llength $resized]]
puts $report [format "%-34s %10d" "cells moved" [llength $moved]]
puts $report [format "%-34s %10d" "cells removed" [llength $removed]]
puts $report [format "%-34s %10d" "nets routed again" [dict size $touched]]
puts $report [format "%-34s %10d" "antenna violations" $antenna_nets]
close $report

save_corner_stage $route_dir 8_eco
