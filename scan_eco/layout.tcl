# ---------------------------------------------------------------
# layout.tcl  release 1.6 capture hold mended in metal on 1.4
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_ROUTE_CHECKS)

set start       $::env(FLOW_ECO_START)
set route_dir   $::env(FLOW_ROUTE)
set final_def   $::env(FLOW_FINAL_DEF)
set sdc_capture $::env(FLOW_SDC_CAPTURE)
set prefix      $route_dir/11_capture

load_corner_stage [file dirname $start] [file rootname [file tail $start]]
set_routing_layers -signal $signal_layers
set_thread_count $thread_count

set block    [ord::get_db_block]
set problems {}

proc problem {kind text} {
    lappend ::problems "$kind: $text"
    puts "ECO FAIL $kind: $text"
}

proc stop_on_problems {} {
    if {[llength $::problems]} {
        error "eco: [llength $::problems] problems, the first being [lindex $::problems 0]"
    }
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Master, place, orientation and status of every cell, fill included
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                             [$inst getPlacementStatus]]
    }
    return $states
}

proc wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set signatures [$net getName] [list [$wire getLength] [$wire length] [$wire count]]
        }
    }
    return $signatures
}

# A session keeps case analysis across read_sdc, and only the capture
# constraints leave scan_en free, so its value is taken back first.
proc read_mode {mode} {
    global sdc_func sdc_shift sdc_capture
    if {$mode eq "capture"} {
        unset_case_analysis [get_ports scan_en]
    }
    read_sdc [dict get [dict create func $sdc_func shift $sdc_shift capture $sdc_capture] $mode]
}

# Setup and hold in the three modes at both corners, on extracted wires
proc mode_timing {label} {
    global rcx_rules prefix
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $prefix.$label.spef
    read_spef $prefix.$label.spef
    set timing [dict create]
    foreach mode {func shift capture} {
        read_mode $mode
        foreach delay {max min} {
            foreach corner {slow fast} {
                dict set timing "$mode $delay $corner" [corner_slack $delay $corner]
            }
        }
        puts [format "TIMING %-6s %-7s setup slow %7.3f fast %7.3f  hold slow %7.3f fast %7.3f" $label $mode \
            {*}[lmap key {"max slow" "max fast" "min slow" "min fast"} { dict get $timing "$mode $key" }]]
    }
    read_mode func
    dict set timing slew        [sta::max_slew_violation_count]
    dict set timing capacitance [sta::max_capacitance_violation_count]
    dict set timing fanout      [sta::max_fanout_violation_count]
    return $timing
}

# ===============================================================
# Spare inverters
# ===============================================================

set inverter_master ""
foreach {role master count} $spare_group {
    if {$role eq $delay_role} {
        set inverter_master $master
    }
}
if {$inverter_master eq ""} {
    error "eco: the spare group has no $delay_role"
}
lassign $delay_pins input_pin output_pin
set pool {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}\[0-9\]+_${delay_role}_\[0-9\]+\$" [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] ne $inverter_master} {
        problem "spare cells" "[$inst getName] is a [[$inst getMaster] getName], not $inverter_master"
        continue
    }
    if {[[$inst findITerm $output_pin] getNet] ne "NULL"} {
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        problem "spare cells" "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    lappend pool $inst
}
puts "SPARES free $delay_role: [llength $pool]"
stop_on_problems

set taken [dict create]

proc best_spare {point} {
    global pool taken
    set best ""
    foreach inst $pool {
        if {[dict exists $taken [$inst getName]]} {
            continue
        }
        set length [distance [inst_centre $inst] $point]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $inst]
        }
    }
    return [lindex $best 1]
}

# ===============================================================
# Start timing and cells
# ===============================================================

set timing_before [mode_timing start]
set before        [cell_states]
set wires_before  [wire_signatures]

# Spares and their ties are do-not-touch, which bars the edit, so each
# gets the mark back once the change is routed.
set held_marks [dict create]
set touched    [dict create]

proc release {object kind} {
    if {[$object isDoNotTouch]} {
        dict set ::held_marks "$kind [$object getName]" $object
        $object setDoNotTouch 0
    }
}

proc touch {net} {
    dict set ::touched [$net getName] $net
    dict set ::round_touched [$net getName] $net
}

proc connect_pin {iterm net} {
    release [$iterm getInst] inst
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        release $old net
        touch $old
        $iterm disconnect
    }
    release $net net
    $iterm connect $net
    touch $net
}

# ===============================================================
# Hold misses in capture
# ===============================================================

# Endpoints below the target at either corner. Each must start at the
# tester's scan_en, since no other path of capture is new.
proc hold_misses {} {
    global hold_target hold_source
    set misses [dict create]
    read_mode capture
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 \
                          -endpoint_path_count 1 -slack_max $hold_target] {
            set name  [get_full_name [get_property $path endpoint]]
            set first [get_full_name [get_property $path startpoint]]
            if {$first ne $hold_source} {
                problem timing "hold [get_property $path slack] ns at $name from $first, not from $hold_source"
                continue
            }
            if {![dict exists $misses $name] || [get_property $path slack] < [dict get $misses $name]} {
                dict set misses $name [get_property $path slack]
            }
        }
    }
    read_mode func
    return $misses
}

# Two spare inverters in series ahead of a pin, from the groups nearest
# to it, whose wires add to the delay
proc insert_delay {pin_name} {
    global block taken delay_pairs input_pin output_pin chosen
    set slash  [string last / $pin_name]
    set inst   [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm  [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set point  [centre $iterm]
    set net    [$iterm getNet]
    set first  [best_spare $point]
    if {$first ne ""} {
        dict set taken [$first getName] "delay:$delay_pairs:a"
    }
    set second [best_spare $point]
    if {$first eq "" || $second eq ""} {
        problem timing "no spare inverters left for the hold of $pin_name"
        return
    }
    dict set taken [$second getName] "delay:$delay_pairs:b"
    lappend chosen [list $delay_pairs $pin_name [$first getName] [$second getName]]
    set middle [odb::dbNet_create $block eco_capture_${delay_pairs}_a]
    set output [odb::dbNet_create $block eco_capture_${delay_pairs}_b]
    connect_pin [$first findITerm $input_pin] $net
    connect_pin [$first findITerm $output_pin] $middle
    connect_pin [$second findITerm $input_pin] $middle
    connect_pin [$second findITerm $output_pin] $output
    connect_pin $iterm $output
    puts "HOLD delay pair $delay_pairs ahead of $pin_name: [$first getName], [$second getName]"
    incr delay_pairs
}

# ===============================================================
# Rounds of delay pairs
# ===============================================================

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set delay_pairs     0
set chosen          {}
set wiring_repaired 0
set antenna_nets    0
set timing_after    $timing_before
for {set round 0} {$round < $hold_rounds} {incr round} {
    set misses [hold_misses]
    stop_on_problems
    puts "HOLD round $round: [dict size $misses] endpoints below $hold_target ns in capture"
    if {![dict size $misses]} {
        break
    }
    set round_touched [dict create]
    global_route -start_incremental
    dict for {name slack} $misses {
        insert_delay $name
    }
    stop_on_problems
    dict for {name net} $round_touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -verbose 1 -output_drc $prefix.route_drc.rpt

    for {set repair 0} {$repair < $wiring_repair_rounds} {incr repair} {
        set faulted [wiring_fault_nets]
        puts "WIRING round $repair: [llength $faulted] nets with faults"
        if {![llength $faulted]} {
            break
        }
        global_route -start_incremental
        foreach net $faulted {
            odb::dbWire_destroy [$net getWire]
            touch $net
        }
        global_route -end_incremental
        detailed_route -verbose 1 -output_drc $prefix.route_drc.rpt
        incr wiring_repaired [llength $faulted]
    }
    dict for {key object} $held_marks {
        $object setDoNotTouch 1
    }

    # Diodes would be new cells, so an antenna fault stops the change.
    set antenna_nets [check_antennas -report_file $prefix.antenna.rpt]
    puts "ANTENNA after hold round $round: $antenna_nets"
    set timing_after [mode_timing eco]
}
if {[dict size [hold_misses]]} {
    problem timing "capture hold is still below $hold_target ns after $hold_rounds rounds"
}

# ===============================================================
# Checks
# ===============================================================

set faults [routed_faults $prefix.drc.rpt]
if {[dict get $faults violations]} {
    problem routing "[dict get $faults violations] router violations, in $prefix.drc.rpt"
}
if {[dict get $faults wiring]} {
    problem routing "[dict get $faults wiring] wiring faults (opens, dead ends or loops)"
}
if {$antenna_nets} {
    problem routing "$antenna_nets antenna violations, in $prefix.antenna.rpt"
}
dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        problem routing "net $name has no wire"
    }
}

# Every cell of the start, fill included, as and where it was
set after [cell_states]
dict for {name state} $before {
    if {![dict exists $after $name]} {
        problem "base layers" "cell $name vanished"
    } elseif {[dict get $after $name] ne $state} {
        problem "base layers" "cell $name changed from $state to [dict get $after $name]"
    }
}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        problem "base layers" "cell $name is new"
    }
}

set wires_after [wire_signatures]
set rerouted 0
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    if {![dict exists $wires_before $name] || ![dict exists $wires_after $name]
            || [dict get $wires_before $name] ne [dict get $wires_after $name]} {
        incr rerouted
    }
}
dict for {key slack} $timing_after {
    if {[llength $key] == 3 && $slack < 0} {
        problem timing "[join $key] slack $slack ns"
    }
}
foreach key {slew capacitance fanout} {
    if {[dict get $timing_after $key]} {
        problem electrical "[dict get $timing_after $key] $key violations"
    }
}
stop_on_problems

# ===============================================================
# Layout and report
# ===============================================================

write_db $prefix.odb
file mkdir [file dirname $final_def]
write_def $final_def

set report [open $prefix.changes.rpt w]
puts $report [format "%-6s %-44s %-22s %-22s" pair pin first second]
foreach pair $chosen {
    puts $report [format "%-6s %-44s %-22s %-22s" {*}$pair]
}
puts $report ""
puts $report [format "%-34s %10d" "delay pairs" $delay_pairs]
puts $report [format "%-34s %10d" "spare inverters used" [expr {2 * $delay_pairs}]]
puts $report [format "%-34s %10d" "spare inverters left" [expr {[llength $pool] - 2 * $delay_pairs}]]
puts $report [format "%-34s %10d" "nets whose pins changed" [dict size $touched]]
puts $report [format "%-34s %10d" "nets rerouted" $rerouted]
puts $report [format "%-34s %10d" "wiring faults mended" $wiring_repaired]
puts $report [format "%-34s %10d" "antenna violations" $antenna_nets]
puts $report ""
puts $report [format "%-34s %10s %10s" "slack (ns)" start eco]
foreach key [lsort [dict keys $timing_after]] {
    if {[llength $key] == 3} {
        puts $report [format "%-34s %10.3f %10.3f" $key [dict get $timing_before $key] [dict get $timing_after $key]]
    }
}
close $report
