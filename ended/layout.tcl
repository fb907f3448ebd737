# ---------------------------------------------------------------
# layout.tcl  release 1.4 change in metal on the 1.3 layout
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_ROUTE_CHECKS)

set start      $::env(FLOW_ECO_START)
set route_dir  $::env(FLOW_ROUTE)
set final_def  $::env(FLOW_FINAL_DEF)
set patch_file $::env(FLOW_ECO_PATCH)
set prefix     $route_dir/10_eco

load_corner_stage [file dirname $start] [file rootname [file tail $start]]
set_routing_layers -signal $signal_layers
set_thread_count $thread_count

set db       [ord::get_db]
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

proc load_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([net_driver $net] ne "" ? 1 : 0)}]
}

# Nearest pin of a net to a point
proc net_distance {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set length [distance [centre $iterm] $point]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    return $best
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

# Metal and via layers that a net's wire uses
proc wire_layers {net} {
    set layers [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set walker [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            dict set layers [[$via getBottomLayer] getName] 1
            dict set layers [[$via getTopLayer] getName] 1
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

# Setup and hold at both corners in both modes, on extracted wires
proc mode_timing {label} {
    global rcx_rules prefix sdc_func sdc_shift
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $prefix.$label.spef
    read_spef $prefix.$label.spef
    set timing [dict create]
    foreach mode {func shift} sdc [list $sdc_func $sdc_shift] {
        read_sdc $sdc
        foreach delay {max min} {
            foreach corner {slow fast} {
                dict set timing "$mode $delay $corner" [corner_slack $delay $corner]
            }
        }
        puts [format "TIMING %-6s %-5s setup slow %7.3f fast %7.3f  hold slow %7.3f fast %7.3f" $label $mode \
            {*}[lmap key {"max slow" "max fast" "min slow" "min fast"} { dict get $timing "$mode $key" }]]
    }
    read_sdc $sdc_func
    dict set timing slew        [sta::max_slew_violation_count]
    dict set timing capacitance [sta::max_capacitance_violation_count]
    dict set timing fanout      [sta::max_fanout_violation_count]
    return $timing
}

# ===============================================================
# Patch and spare cells
# ===============================================================

source $patch_file

# Role and master of each spare, from the group's settings
set role_master [dict create]
foreach {role master count} $spare_group {
    dict set role_master $role $master
}
set pool [dict create]
set group_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> group role]} {
        continue
    }
    if {![dict exists $role_master $role] && [[$inst getMaster] getName] in $tie_masters} {
        continue
    }
    if {![dict exists $role_master $role] || [[$inst getMaster] getName] ne [dict get $role_master $role]} {
        problem "spare cells" "[$inst getName] is a [[$inst getMaster] getName], not the group's $role"
        continue
    }
    set output [$inst findITerm [dict get $spare_outputs $role]]
    if {[$output getNet] ne "NULL"} {
        continue
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        problem "spare cells" "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    dict lappend pool $role $inst
    dict set group_of [$inst getName] $group
}
dict for {role insts} $pool {
    puts "SPARES free $role: [llength $insts]"
}

# Cells of the patch: gates by their mapped name, registers by name
set cells [dict create]
foreach gate [dict get $patch gates] {
    dict set cells "gate:[dict get $gate cell]" [dict create role [dict get $gate type] inputs [dict get $gate inputs] \
        output [dict get $gate output] output_pin [dict get $gate output_pin]]
}
foreach register [dict get $patch registers] {
    dict set cells "register:[dict get $register name]" [dict create role $register_role \
        inputs [dict create D [dict get $register d]] register $register]
}
set needed [dict create]
dict for {key cell} $cells {
    dict incr needed [dict get $cell role]
}
dict for {role count} $needed {
    set free [expr {[dict exists $pool $role] ? [llength [dict get $pool $role]] : 0}]
    if {$count > $free} {
        problem "spare cells" "the patch needs $count $role cells, and $free are free"
    }
}
stop_on_problems

# Net key of a source: a new net, or a register's output
proc source_key {source} {
    if {[dict exists $source new]} {
        return "new:[dict get $source new]"
    }
    if {[dict exists $source register]} {
        return "register:[dict get $source register]:[dict get $source pin]"
    }
    return ""
}

# Cells and fixed points on each net of the patch
set net_cells [dict create]
dict for {key cell} $cells {
    dict for {pin source} [dict get $cell inputs] {
        set net_key [source_key $source]
        if {$net_key ne ""} {
            dict lappend net_cells $net_key $key
        }
    }
    if {[dict exists $cell output]} {
        dict lappend net_cells "new:[dict get $cell output]" $key
    }
}
dict for {key cell} $cells {
    if {[dict exists $cell register]} {
        set name [dict get $cell register name]
        foreach pin {Q Q_N} {
            if {[dict exists $net_cells "register:$name:$pin"]} {
                dict lappend net_cells "register:$name:$pin" $key
            }
        }
    }
}

# Fixed points of each cell: pins of the layout's nets that it joins,
# and the D pins that the patch rewires
set anchors [dict create]
dict for {key cell} $cells {
    dict set anchors $key {}
    dict for {pin source} [dict get $cell inputs] {
        if {[dict exists $source base] && [llength [dict get $source base]] == 1} {
            set net [$block findNet [lindex [dict get $source base] 0]]
            if {$net eq "NULL"} {
                problem "patch" "net [lindex [dict get $source base] 0] is not in the layout"
                continue
            }
            set driver [net_driver $net]
            if {$driver ne ""} {
                dict lappend anchors $key [centre $driver]
            }
        }
    }
}
set rewired_points [dict create]
foreach rewire [dict get $patch rewired] {
    set flop [$block findInst [dict get $rewire register]]
    if {$flop eq "NULL"} {
        problem "patch" "register [dict get $rewire register] is not in the layout"
        continue
    }
    set pin [$flop findITerm [dict get $rewire pin]]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne [dict get $rewire old]} {
        problem "patch" "[dict get $rewire register]/[dict get $rewire pin] is not on [dict get $rewire old]"
        continue
    }
    set net_key [source_key [dict get $rewire d]]
    if {$net_key ne "" && [dict exists $net_cells $net_key]} {
        foreach key [dict get $net_cells $net_key] {
            dict lappend anchors $key [centre $pin]
        }
    }
}
stop_on_problems

# ===============================================================
# Choice of spares
# ===============================================================

# Each cell is drawn to its fixed points and to the cells that share its
# nets, then takes the nearest free spare of its role. Cells then move to
# the best spare for their neighbours' spares, a few rounds over.
set die      [$block getDieArea]
set middle   [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set position [dict create]
dict for {key cell} $cells {
    dict set position $key $middle
}

proc target_of {key} {
    global cells anchors net_cells position middle
    set points [dict get $anchors $key]
    dict for {net_key members} $net_cells {
        if {$key ni $members} {
            continue
        }
        foreach other $members {
            if {$other ne $key} {
                lappend points [dict get $position $other]
            }
        }
    }
    if {![llength $points]} {
        return $middle
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

for {set round 0} {$round < 40} {incr round} {
    dict for {key cell} $cells {
        dict set position $key [target_of $key]
    }
}

set taken  [dict create]
set chosen [dict create]

proc best_spare {role point} {
    global pool taken
    set best ""
    foreach inst [dict get $pool $role] {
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

set order [lsort -command {apply {{a b} {
    global anchors cells
    set ra [expr {[dict get $cells $a role] eq $::register_role}]
    set rb [expr {[dict get $cells $b role] eq $::register_role}]
    if {$ra != $rb} { return [expr {$rb - $ra}] }
    return [expr {[llength [dict get $anchors $b]] - [llength [dict get $anchors $a]]}]
}}} [dict keys $cells]]

foreach key $order {
    set inst [best_spare [dict get $cells $key role] [dict get $position $key]]
    dict set chosen $key $inst
    dict set taken [$inst getName] $key
    dict set position $key [inst_centre $inst]
}
for {set round 0} {$round < $refine_rounds} {incr round} {
    set moves 0
    foreach key $order {
        set old [dict get $chosen $key]
        dict unset taken [$old getName]
        set inst [best_spare [dict get $cells $key role] [target_of $key]]
        if {$inst ne $old} {
            incr moves
        }
        dict set chosen $key $inst
        dict set taken [$inst getName] $key
        dict set position $key [inst_centre $inst]
    }
    puts "SPARES refinement round $round: $moves cells moved to another spare"
}

# ===============================================================
# Start timing and cells
# ===============================================================

set timing_before [mode_timing start]
set before        [cell_states]
set wires_before  [wire_signatures]

# ===============================================================
# Connections
# ===============================================================

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched  [dict create]
set new_nets [dict create]

set round_touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] $net
    dict set ::round_touched [$net getName] $net
}

proc patch_net {net_key} {
    global block new_nets eco_net_prefix
    if {[dict exists $new_nets $net_key]} {
        return [dict get $new_nets $net_key]
    }
    if {[string match new:* $net_key]} {
        set name $eco_net_prefix[string range $net_key 4 end]
    } else {
        lassign [split [string range $net_key 9 end] :] register pin
        set name [expr {$pin eq "Q" ? $register : "${register}_n"}]
    }
    if {[$block findNet $name] ne "NULL"} {
        problem "patch" "the net $name is taken, so the layout may carry this change already"
        return NULL
    }
    set net [odb::dbNet_create $block $name]
    dict set new_nets $net_key $net
    return $net
}

# A net of the layout for a source, the nearest of its equal nets that
# can take one more load
proc layout_net {source point} {
    global block load_limit
    set best ""
    foreach name [dict get $source base] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [load_count $net] >= $load_limit} {
            continue
        }
        set length [net_distance $net $point]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $net]
        }
    }
    if {$best eq ""} {
        problem "connections" "no net of [lrange [dict get $source base] 0 3] can take another load"
        return NULL
    }
    return [lindex $best 1]
}

# Spares and their ties are do-not-touch, which bars the edit, so each
# gets the mark back once the change is routed.
set held_marks [dict create]

proc release {object kind} {
    if {[$object isDoNotTouch]} {
        dict set ::held_marks "$kind [$object getName]" $object
        $object setDoNotTouch 0
    }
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

proc source_net {source point} {
    if {[dict exists $source base]} {
        return [layout_net $source $point]
    }
    if {[dict exists $source constant]} {
        problem "connections" "the patch has a constant input, which the spares' ties serve only by hand"
        return NULL
    }
    return [patch_net [source_key $source]]
}

# Leaf nets of a clock's tree: driven by a buffer, with loads that are
# all clock pins of registers or clock gates, and reached from the port
# through buffers alone. A branch that feeds buffers or an SRAM's advanced
# clock is no leaf, so its timing stays as built.
proc clock_leaves {port} {
    set leaves   [dict create]
    set sinks_at [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            continue
        }
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                set leaf 0
                break
            }
        }
        if {!$leaf || [llength [$net getBTerms]]} {
            continue
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        for {set depth 0} {$depth < 32 && $upper ne "NULL"} {incr depth} {
            if {[llength [$upper getBTerms]]} {
                break
            }
            set up_driver [net_driver $upper]
            if {$up_driver eq "" || ![is_buffer [$up_driver getInst]]} {
                set upper NULL
                break
            }
            set upper [[[$up_driver getInst] findITerm A] getNet]
        }
        if {$upper ne "NULL" && [[lindex [$upper getBTerms] 0] getName] eq $port} {
            dict set leaves $net $depth
            dict incr sinks_at $depth [expr {[llength [$net getITerms]] - 1}]
        }
    }

    # Only leaves at the depth that clocks most of the domain's registers,
    # so that a new flop's clock arrives with theirs and not on a shallow
    # branch that the tree built for an SRAM or a lone register.
    set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $sinks_at] 0]
    set chosen {}
    dict for {net depth} $leaves {
        if {$depth == $common} {
            lappend chosen $net
        }
    }
    puts "CLOCK $port: [dict size $leaves] leaf nets, [llength $chosen] at depth $common"
    return $chosen
}

set leaf_nets [dict create]
dict for {key inst} $chosen {
    set cell  [dict get $cells $key]
    set point [inst_centre $inst]
    dict for {pin source} [dict get $cell inputs] {
        set net [source_net $source $point]
        if {$net ne "NULL"} {
            connect_pin [$inst findITerm $pin] $net
        }
    }
    if {[dict exists $cell output]} {
        set net [patch_net "new:[dict get $cell output]"]
        if {$net ne "NULL"} {
            connect_pin [$inst findITerm [dict get $cell output_pin]] $net
        }
        continue
    }
    set register [dict get $cell register]
    set name     [dict get $register name]
    foreach pin {Q Q_N} {
        if {[dict exists $net_cells "register:$name:$pin"] || [dict exists $new_nets "register:$name:$pin"]} {
            connect_pin [$inst findITerm $pin] [patch_net "register:$name:$pin"]
        }
    }
    set reset [layout_net [dict create base [dict get $register reset]] $point]
    if {$reset ne "NULL"} {
        connect_pin [$inst findITerm RESET_B] $reset
    }
    set port [dict get $register clock]
    if {![dict exists $leaf_nets $port]} {
        dict set leaf_nets $port [clock_leaves $port]
    }
    set best ""
    foreach leaf [dict get $leaf_nets $port] {
        if {[load_count $leaf] >= $cts_leaf_fanout} {
            continue
        }
        set length [net_distance $leaf $point]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $leaf]
        }
    }
    if {$best eq ""} {
        problem "connections" "no leaf net of $port can take register $name"
    } else {
        connect_pin [$inst findITerm CLK] [lindex $best 1]
    }
}

# Registers that a register output of the patch reaches must have it.
dict for {net_key members} $net_cells {
    if {[string match register:* $net_key] && ![dict exists $new_nets $net_key]} {
        problem "connections" "$net_key has loads but no driver"
    }
}

foreach rewire [dict get $patch rewired] {
    set pin [[$block findInst [dict get $rewire register]] findITerm [dict get $rewire pin]]
    set net [source_net [dict get $rewire d] [centre $pin]]
    if {$net ne "NULL"} {
        connect_pin $pin $net
    }
}
stop_on_problems

# ===============================================================
# Routing
# ===============================================================

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -verbose 1 -output_drc $prefix.route_drc.rpt

dict for {key object} $held_marks {
    $object setDoNotTouch 1
}

# Diodes would be new cells, so an antenna fault stops the change.
set antenna_nets [check_antennas -report_file $prefix.antenna.rpt]
puts "ANTENNA after the ECO route: $antenna_nets"

set wiring_repaired 0
for {set round 0} {$round < $wiring_repair_rounds} {incr round} {
    set faulted [wiring_fault_nets]
    puts "WIRING round $round: [llength $faulted] nets with faults"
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

# ===============================================================
# Hold on new paths
# ===============================================================

# Endpoints with hold below the target in either mode at either corner.
# Each must be a pin of the patch.
proc hold_misses {} {
    global sdc_func sdc_shift hold_target taken block rewired_pins
    set misses [dict create]
    foreach sdc [list $sdc_func $sdc_shift] {
        read_sdc $sdc
        foreach corner {slow fast} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 \
                              -endpoint_path_count 1 -slack_max $hold_target] {
                set name [get_full_name [get_property $path endpoint]]
                set inst [lindex [split $name /] 0]
                if {![dict exists $taken $inst] && $name ni $rewired_pins} {
                    problem timing "hold [get_property $path slack] ns at $name, off the patch"
                    continue
                }
                dict set misses $name [get_property $path slack]
            }
        }
    }
    read_sdc $sdc_func
    return $misses
}

# Two spare inverters in series ahead of a pin, from the groups nearest
# to it, whose wires add to the delay
proc insert_delay {pin_name} {
    global block taken chosen delay_pairs
    lassign [split $pin_name /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set point [centre $iterm]
    set net   [$iterm getNet]
    set first [best_spare inv $point]
    dict set taken [$first getName] "delay:$delay_pairs:a"
    set second [best_spare inv $point]
    dict set taken [$second getName] "delay:$delay_pairs:b"
    if {$first eq "" || $second eq ""} {
        problem timing "no spare inverters left for the hold of $pin_name"
        return
    }
    dict set chosen "delay:$delay_pairs:a" $first
    dict set chosen "delay:$delay_pairs:b" $second
    set middle [odb::dbNet_create $block eco_delay_${delay_pairs}_a]
    set output [odb::dbNet_create $block eco_delay_${delay_pairs}_b]
    dict set ::new_nets "delay:$delay_pairs:a" $middle
    dict set ::new_nets "delay:$delay_pairs:b" $output
    connect_pin [$first findITerm A] $net
    connect_pin [$first findITerm Y] $middle
    connect_pin [$second findITerm A] $middle
    connect_pin [$second findITerm Y] $output
    connect_pin $iterm $output
    puts "HOLD delay pair $delay_pairs ahead of $pin_name: [$first getName], [$second getName]"
    incr delay_pairs
}

set rewired_pins [lmap rewire [dict get $patch rewired] { string cat [dict get $rewire register] / [dict get $rewire pin] }]
set delay_pairs  0
set timing_after [mode_timing eco]
for {set round 0} {$round < $hold_rounds} {incr round} {
    set misses [hold_misses]
    stop_on_problems
    puts "HOLD round $round: [dict size $misses] endpoints of the patch below $hold_target ns"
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
    dict for {key object} $held_marks {
        $object setDoNotTouch 1
    }
    global_route -end_incremental
    detailed_route -verbose 1 -output_drc $prefix.route_drc.rpt
    set antenna_nets [check_antennas -report_file $prefix.antenna.rpt]
    puts "ANTENNA after the hold round: $antenna_nets"
    set timing_after [mode_timing eco]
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
    if {[$net getWire] eq "NULL" && [load_count $net] > 0} {
        problem routing "net $name has no wire"
    }
}

# Every cell of the start, fill included, as and where it was
set after [cell_states]
set changed 0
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
stop_on_problems

# ===============================================================
# Layout and timing
# ===============================================================

write_db $prefix.odb
file mkdir [file dirname $final_def]
write_def $final_def

dict for {key slack} $timing_after {
    if {[llength $key] == 3 && $slack < 0} {
        problem timing "[join $key] slack $slack ns"
    }
}

# Worst slack of the paths that end in the patch: its flops' data and
# reset pins and the rewired pins
proc patch_slacks {} {
    global sdc_func sdc_shift chosen rewired_pins register_role cells
    set pins {}
    dict for {key inst} $chosen {
        if {[dict exists $cells $key] && [dict get $cells $key role] eq $register_role} {
            lappend pins [$inst getName]/D [$inst getName]/RESET_B
        }
    }
    set pins [get_pins [lmap name [concat $pins $rewired_pins] { string map {[ \\[ ] \\]} $name }]]
    set slacks [dict create]
    foreach mode {func shift} sdc [list $sdc_func $sdc_shift] {
        read_sdc $sdc
        foreach delay {max min} {
            foreach corner {slow fast} {
                set worst ""
                foreach path [find_timing_paths -to $pins -path_delay $delay -scenes $corner -group_path_count 100 \
                                  -endpoint_path_count 1] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
                dict set slacks "$mode $delay $corner" $worst
            }
        }
    }
    read_sdc $sdc_func
    return $slacks
}

set new_paths [patch_slacks]

# Wires of the nets whose pins changed that pass within reach of a corner
# of the tier window
proc corner_nets {role corner} {
    global corner_span touched
    set box [[lindex [find_macros $role] 0] getBBox]
    set x [expr {[string index $corner 1] eq "e" ? [$box xMax] : [$box xMin]}]
    set y [expr {[string index $corner 0] eq "n" ? [$box yMax] : [$box yMin]}]
    set reach [dbu $corner_span]
    set walker [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    set found  {}
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape xMax] > $x - $reach && [$shape xMin] < $x + $reach
                    && [$shape yMax] > $y - $reach && [$shape yMin] < $y + $reach} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# ===============================================================
# Change report
# ===============================================================

set report [open $prefix.changes.rpt w]
puts $report [format "%-28s %-20s %-10s %-8s %s" cell spare group "um" layers]
set used [dict create]
dict for {key inst} $chosen {
    set role [expr {[string match delay:* $key] ? "inv" : [dict get $cells $key role]}]
    dict incr used $role
    puts $report [format "%-28s %-20s %-10s" $key [$inst getName] [dict get $group_of [$inst getName]]]
}
puts $report ""
puts $report [format "%-34s %10s %s" net "length um" layers]
set longest {0 none}
dict for {net_key net} $new_nets {
    set length [microns [[$net getWire] getLength]]
    if {$length > [lindex $longest 0]} {
        set longest [list $length [$net getName]]
    }
    puts $report [format "%-34s %10.1f %s" [$net getName] $length [join [wire_layers $net] ,]]
}
puts $report ""
dict for {role count} $used {
    puts $report [format "%-34s %10d %10d" "spares used, left: $role" $count \
        [expr {[llength [dict get $pool $role]] - $count}]]
}
puts $report [format "%-34s %10.1f %s" "longest new net" {*}$longest]
puts $report [format "%-34s %10d" "nets whose pins changed" [dict size $touched]]
puts $report [format "%-34s %10d" "nets rerouted" $rerouted]
puts $report [format "%-34s %10d" "wiring faults mended" $wiring_repaired]
puts $report [format "%-34s %10d" "delay pairs for hold" $delay_pairs]
puts $report [format "%-34s %10d" "antenna violations" $antenna_nets]
foreach {role corner} $window_corners {
    set nets [corner_nets $role $corner]
    puts $report [format "%-34s %10d %s" "changed nets at $role $corner" [llength $nets] [join $nets " "]]
}
puts $report ""
puts $report [format "%-34s %10s %10s %10s" "slack (ns)" start eco "new paths"]
foreach key [lsort [dict keys $timing_after]] {
    if {[llength $key] == 3} {
        puts $report [format "%-34s %10.3f %10.3f %10.3f" $key [dict get $timing_before $key] \
            [dict get $timing_after $key] [dict get $new_paths $key]]
    }
}
close $report
stop_on_problems
