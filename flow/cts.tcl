# ---------------------------------------------------------------
# cts.tcl  clock trees, timing repair and legal placement
# ---------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set route_dir $::env(FLOW_ROUTE)

load_corner_stage $place_dir 5_place 0

set_routing_layers -signal $signal_layers
set_thread_count $thread_count
estimate_parasitics -placement
timing_line placed

# ===============================================================
# Clock trees
# ===============================================================

# No distance between buffers is given. With one every 40 rows, the
# least that the tree builder takes, clk_core came out 22 levels deep with
# 3.1 ns of latency, although a trunk wire of that length on Metal4 or
# Metal5 costs only a few picoseconds.
set cts_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_size $cts_leaf_fanout \
    -max_skew $cts_max_skew]
if {$cts_leaf_buffer ne ""} {
    lappend cts_options -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis {*}$cts_options

set block [ord::get_db_block]

# Nets of a port's buffer tree. A net over the fanout limit, or a port
# left without a tree, stops the stage.
proc tree_nets {port} {
    set nets {}
    set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $front]} {
        set net   [lindex $front 0]
        set front [lrange $front 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend front [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc check_tree {port limit} {
    set nets [tree_nets $port]
    set widest 0
    set sinks 0
    foreach net $nets {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set widest [expr {max($widest, $loads)}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![is_buffer $inst] && ![is_inverter $inst]} {
                incr sinks
            }
        }
    }
    puts [format "TREE %-9s nets %4d  sinks %5d  widest fanout %d" $port [llength $nets] $sinks $widest]
    if {[llength $nets] < 2} {
        error "cts: $port has no buffer tree"
    }
    if {$widest > $limit} {
        error "cts: a net of the $port tree drives $widest pins"
    }
}

foreach port {clk_core clk_axi scan_en} {
    check_tree $port $cts_leaf_fanout
}

# ===============================================================
# Port budgets from the built tree
# ===============================================================

set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

report_clock_latency -digits 3
report_clock_skew -digits 3
timing_line tree

# ===============================================================
# SRAM clock advance
# ===============================================================

# Mean of the early and late arrival of the rising clock at a pin
proc pin_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 4 $pin
    }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at $pin:\n$text"
    }
    return [expr {($early + $late) / 2}]
}

# Each net up the tree from the pin is tried, and the one that lands
# nearest the target is kept.
foreach {role pin_name clock advance} $advanced_sram_pins {
    set target [expr {[mean_clock_arrival $clock slow] - $advance}]
    foreach macro [find_macros $role] {
        set iterm [$macro findITerm $pin_name]
        set pin   [$macro getName]/$pin_name
        set net   [$iterm getNet]
        set before     [pin_arrival $pin slow]
        set best_net   $net
        set best_error [expr {abs($before - $target)}]
        for {set driver [net_driver $net]} {$driver ne ""} {set driver [net_driver $net]} {
            set inst [$driver getInst]
            if {![is_buffer $inst]} {
                break
            }
            set net [[$inst findITerm A] getNet]
            if {[llength [$net getITerms]] > $cts_leaf_fanout} {
                continue
            }
            $iterm disconnect
            $iterm connect $net
            estimate_parasitics -placement
            set error [expr {abs([pin_arrival $pin slow] - $target)}]
            if {$error < $best_error} {
                set best_net   $net
                set best_error $error
            }
        }
        $iterm disconnect
        $iterm connect $best_net
        estimate_parasitics -placement
        puts [format "ADVANCE %-36s from %.3f to %.3f ns, target %.3f (%s)" $pin \
            $before [pin_arrival $pin slow] $target [$best_net getName]]
        if {$best_error > $sram_advance_tolerance} {
            error [format "cts: %s lands %.3f ns from its target" $pin $best_error]
        }
    }
}

# ===============================================================
# Repair
# ===============================================================

# Repair may otherwise take out a port's buffer and hang the logic on
# the port itself, so the nets at the ports are kept as placed.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}

if {$route_max_transition ne ""} {
    set_max_transition $route_max_transition [current_design]
}
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
timing_line setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
timing_line hold

# Scan shift paths are cut by case analysis in mode func, so their hold
# is repaired under the shift constraints, and func is read back after.
read_sdc $sdc_shift
estimate_parasitics -placement
timing_line shift
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
timing_line shift_hold
read_sdc $sdc_func

detailed_placement
check_placement -verbose
estimate_parasitics -placement
timing_line legal

report_clock_skew -digits 3
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 -fields {slew cap fanout} \
    > $route_dir/6_cts.setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 -scenes fast \
    > $route_dir/6_cts.hold_paths.rpt

save_corner_stage $route_dir 6_cts
