# ---------------------------------------------------------------
# layout.tcl  release 1.1 change on the routed 1.0 layout
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_ROUTE_CHECKS)

set start     $::env(FLOW_ECO_START)
set route_dir $::env(FLOW_ROUTE)
set final_def $::env(FLOW_FINAL_DEF)
set prefix    $route_dir/10_eco

load_corner_stage [file dirname $start] [file rootname [file tail $start]]
set_routing_layers -signal $signal_layers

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

proc output_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc is_clocked {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc pin_centre {shape} {
    return [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

# Master, place, orientation and status of each cell but fill
proc cell_states {} {
    global fill_cells
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $fill_cells} {
            dict set states [$inst getName] [list $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return $states
}

proc check_legal {} {
    if {[catch {check_placement -verbose} message]} {
        problem placement "check_placement: $message"
    }
}

proc place_words {state} {
    lassign $state master location orient status
    return [format "(%.2f, %.2f) %s %s" [microns [lindex $location 0]] [microns [lindex $location 1]] $orient $status]
}

# Cells of the start that are gone, resized or moved (place, orientation
# or status), and cells that are new
proc cell_changes {before} {
    set after   [cell_states]
    set changes [dict create removed {} resized {} moved {} added {}]
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        } elseif {[lindex [dict get $after $name] 0] ne [lindex $state 0]} {
            dict lappend changes resized [list $name "from [lindex $state 0] to [lindex [dict get $after $name] 0]"]
        } elseif {[dict get $after $name] ne $state} {
            dict lappend changes moved [list $name "from [place_words $state] to [place_words [dict get $after $name]]"]
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
        }
    }
    return $changes
}

# Only the two buffers may go, and no start cell may move or change.
proc check_cells {changes} {
    global removed_buffers
    foreach name [dict get $changes removed] {
        if {$name ni $removed_buffers} {
            problem placement "cell $name vanished"
        }
    }
    foreach name $removed_buffers {
        if {$name ni [dict get $changes removed]} {
            problem placement "cell $name is still there"
        }
    }
    foreach change [dict get $changes resized] {
        lassign $change name words
        problem placement "cell $name was resized $words"
    }
    foreach change [dict get $changes moved] {
        lassign $change name words
        problem placement "cell $name moved $words"
    }
}

# Length and size of each net's wire, by which the nets that the router
# changed are counted, neighbours included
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

# Setup and hold at both corners in both modes, on extracted wires, and
# the electrical limits in mode func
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
# Cells of the change
# ===============================================================

proc flop_name {counter bit} {
    return [format $::counter_flop $counter $bit]
}

# Nets whose pins change, which lose their wires and are routed again
set touched [dict create]

foreach counter $counters {
    for {set bit 0} {$bit < $counter_width} {incr bit} {
        set name [flop_name $counter $bit]
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            problem "expected cells" "flop $name is missing"
            continue
        }
        if {[[$flop getMaster] getName] ne $flop_master} {
            problem "expected cells" "flop $name is a [[$flop getMaster] getName], not a $flop_master"
            continue
        }
        set net    [[$flop findITerm D] getNet]
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            problem "expected cells" "the D pin of flop $name is not on a net of fanout 1 from a gate"
            continue
        }
        set gate [$driver getInst]
        if {[is_clocked [$gate getMaster]] || [string match $cell_prefix* [$gate getName]]} {
            problem "expected cells" "the D pin of flop $name is driven by [$gate getName], not by the next-state logic"
            continue
        }
        dict set touched [$net getName] $net
        if {$bit == $counter_width - 1} {
            set top_q [[$flop findITerm Q] getNet]
            dict set touched [$top_q getName] $top_q
        }
    }
}

# The shared tie cell is the driver of both response ports' net.
set tie         NULL
set shared_name none
set port_net    [[$block findBTerm $kept_port] getNet]
if {$port_net ne "NULL" && [net_driver $port_net] ne ""} {
    set tie         [[net_driver $port_net] getInst]
    set shared_name [$tie getName]
}
if {$tie eq "NULL" || [[$tie getMaster] getName] ne $tie_master} {
    problem "expected cells" "$kept_port is not driven by a $tie_master (driver $shared_name)"
} else {
    set tie_net [[output_pin $tie] getNet]
    set ports   [lsort [lmap port [$tie_net getBTerms] { $port getName }]]
    if {$ports ne [lsort [list $kept_port $split_port]] || [llength [$tie_net getITerms]] != 1} {
        problem "expected cells" "tie cell $shared_name drives [join $ports { and }], not $kept_port and $split_port alone"
    }
    dict set touched [$tie_net getName] $tie_net
}

foreach name $removed_buffers {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $removed_master} {
        problem "expected cells" "clock buffer $name ($removed_master) is missing"
        continue
    }
    set output [[output_pin $buffer] getNet]
    if {[llength [$output getITerms]] != 1 || [llength [$output getBTerms]]} {
        problem "expected cells" "clock buffer $name drives a load"
    }
    set input [[$buffer findITerm A] getNet]
    dict set touched [$input getName] $input
}

# Names of the new cells and nets, which must be free
set groups    [expr {($counter_width + $wrap_fanout - 1) / $wrap_fanout}]
set tie_name  ${cell_prefix}tie_[string map {[ _ ] {}} $split_port]
set new_names [list $tie_name $split_port]
foreach counter $counters {
    for {set bit 0} {$bit < $counter_width} {incr bit} {
        lappend new_names ${cell_prefix}sat_${counter}_hold_$bit ${cell_prefix}sat_${counter}_d_$bit
    }
    for {set group 0} {$group < $groups} {incr group} {
        lappend new_names ${cell_prefix}sat_${counter}_wrap_$group ${cell_prefix}sat_${counter}_wrapped_$group
    }
}
foreach name $new_names {
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        problem "expected cells" "the name $name is taken, so the layout may carry this change already"
    }
}

stop_on_problems

# ===============================================================
# Start timing and cells
# ===============================================================

set timing_before [mode_timing start]
set before        [cell_states]
set wires_before  [wire_signatures]

set fill_before 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        incr fill_before
    }
}

# ===============================================================
# Netlist change
# ===============================================================

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set new_nets  {}
set new_cells [dict create]

# Fill cells of each row, in order along the row
set rows_at [dict create]
foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
}
set row_fill [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $fill_cells} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach row [dict get $rows_at $y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            dict lappend row_fill $row [list $x [expr {$x + [$master getWidth]}] $inst]
            break
        }
    }
}
dict for {row fills} $row_fill {
    dict set row_fill $row [lsort -integer -index 0 $fills]
}
set fill_removed 0

# Signal wires and vias on the cells' own layers, in squares of the
# grid below. A wire over a spot is moved when a cell goes there, so free
# metal counts in the choice of spot. The touched nets are left out, as
# they lose their wires anyway.
set metal_bin    [dbu $metal_grid]
set metal_bins   [dict create]
set metal_shapes {}
set walker       [odb::dbWireShapeItr]
set shape        [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set layer [[$via getBottomLayer] getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni $cell_layers} {
            continue
        }
        set index [llength $metal_shapes]
        lappend metal_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set column [expr {[$shape xMin] / $metal_bin}]} {$column <= [$shape xMax] / $metal_bin} {incr column} {
            for {set line [expr {[$shape yMin] / $metal_bin}]} {$line <= [$shape yMax] / $metal_bin} {incr line} {
                dict lappend metal_bins $column,$line $index
            }
        }
    }
}

proc metal_over {x0 y0 x1 y1} {
    global metal_bin metal_bins metal_shapes
    set found [dict create]
    for {set column [expr {$x0 / $metal_bin}]} {$column <= $x1 / $metal_bin} {incr column} {
        for {set line [expr {$y0 / $metal_bin}]} {$line <= $y1 / $metal_bin} {incr line} {
            if {![dict exists $metal_bins $column,$line]} {
                continue
            }
            foreach index [dict get $metal_bins $column,$line] {
                lassign [lindex $metal_shapes $index] left bottom right top
                if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
                    dict set found $index 1
                }
            }
        }
    }
    return [dict size $found]
}

# Puts a new cell on fill sites near a point and removes the fill under
# it. Each site of a run of fill within reach is priced by its distance
# to the point and the wires over it. Start cells stay where they are,
# and the fill's leftover sites are filled again after routing.
proc place_near {inst x y} {
    global row_fill search_rows row_height fill_removed new_cells metal_weight
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach  [expr {$search_rows * [dbu $row_height]}]
    set weight [dbu $metal_weight]
    set best   {}
    while {![llength $best]} {
        set spots {}
        dict for {row fills} $row_fill {
            set row_y [[$row getBBox] yMin]
            if {abs($row_y + $height / 2 - $y) > $reach} {
                continue
            }
            set site      [[$row getSite] getWidth]
            set run_start -1
            set run_end   -1
            foreach fill [concat $fills {{-1 -1 {}}}] {
                lassign $fill fill_start fill_end
                if {$fill_start == $run_end} {
                    set run_end $fill_end
                    continue
                }
                for {set left $run_start} {$left + $width <= $run_end} {incr left $site} {
                    set distance [expr {abs($left + $width / 2.0 - $x) + abs($row_y + $height / 2.0 - $y)}]
                    if {abs($left + $width / 2.0 - $x) <= $reach} {
                        lappend spots [list $distance $row $left $row_y]
                    }
                }
                set run_start $fill_start
                set run_end   $fill_end
            }
        }
        foreach spot [lsort -real -index 0 $spots] {
            lassign $spot distance row left row_y
            if {[llength $best] && $distance >= [lindex $best 0]} {
                break
            }
            set cost [expr {$distance + $weight * [metal_over $left $row_y [expr {$left + $width}] [expr {$row_y + $height}]]}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $row $left]
            }
        }
        if {$reach > [[[ord::get_db_block] getDieArea] dy]} {
            error "place_near: no run of fill takes [$inst getName]"
        }
        set reach [expr {$reach * 2}]
    }
    lassign $best cost row left
    set kept {}
    foreach fill [dict get $row_fill $row] {
        lassign $fill fill_start fill_end fill_inst
        if {$fill_start < $left + $width && $fill_end > $left} {
            odb::dbInst_destroy $fill_inst
            incr fill_removed
        } else {
            lappend kept $fill
        }
    }
    dict set row_fill $row $kept
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    dict set new_cells [$inst getName] [list $x $y]
}

# Counters: new_D = old_D | (Q[15] & !old_D[15]). With no step old_D
# equals Q, and a step of at most 15 takes bit 15 from 1 to 0 only by
# wrapping past 0xFFFF, so each counter then loads 0xFFFF.
foreach counter $counters {
    set top      [$block findInst [flop_name $counter [expr {$counter_width - 1}]]]
    set top_d    [[$top findITerm D] getNet]
    set top_q    [[$top findITerm Q] getNet]
    set wrapped  {}
    for {set group 0} {$group < $groups} {incr group} {
        set net [odb::dbNet_create $block ${cell_prefix}sat_${counter}_wrapped_$group]
        lappend wrapped $net
        lappend new_nets $net
    }

    set holds {}
    for {set bit 0} {$bit < $counter_width} {incr bit} {
        set flop   [$block findInst [flop_name $counter $bit]]
        set d_pin  [$flop findITerm D]
        set old_d  [$d_pin getNet]
        set new_d  [odb::dbNet_create $block ${cell_prefix}sat_${counter}_d_$bit]
        set hold   [odb::dbInst_create $block [$db findMaster $hold_master] ${cell_prefix}sat_${counter}_hold_$bit]
        lappend new_nets $new_d
        $d_pin disconnect
        $d_pin connect $new_d
        [$hold findITerm A] connect $old_d
        [$hold findITerm B] connect [lindex $wrapped [expr {$bit / $wrap_fanout}]]
        [$hold findITerm X] connect $new_d
        place_near $hold {*}[pin_centre [$d_pin getBBox]]
        lappend holds $hold
    }

    # Each wrap gate sits amid the OR gates that it drives.
    for {set group 0} {$group < $groups} {incr group} {
        set wrap [odb::dbInst_create $block [$db findMaster $wrap_master] ${cell_prefix}sat_${counter}_wrap_$group]
        [$wrap findITerm A]   connect $top_d
        [$wrap findITerm B_N] connect $top_q
        [$wrap findITerm Y]   connect [lindex $wrapped $group]
        set members [lrange $holds [expr {$group * $wrap_fanout}] [expr {($group + 1) * $wrap_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach hold $members {
            lassign [pin_centre [$hold getBBox]] x y
            incr sum_x $x
            incr sum_y $y
        }
        place_near $wrap [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    }
}

# Response ties: axi_rresp[0] leaves the shared net for a tie of its own
# beside its pin. The flow keeps every port net out of repair with
# dont_touch, which also bars this edit, so both port nets get it back
# once they are routed.
set port     [$block findBTerm $split_port]
set tie_net  [$port getNet]
set rresp    [odb::dbNet_create $block $split_port]
set new_tie  [odb::dbInst_create $block [$db findMaster $tie_master] $tie_name]
lappend new_nets $rresp
$tie_net setDoNotTouch 0
$port disconnect
$port connect $rresp
[output_pin $new_tie] connect $rresp
place_near $new_tie {*}[pin_centre [$port getBBox]]

# Clock buffers without loads, and their output nets
foreach name $removed_buffers {
    set buffer [$block findInst $name]
    set output [[output_pin $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# ===============================================================
# Legalization
# ===============================================================

# Every other cell, fill included, is locked, so that only the new ones
# may move. The placer's warning about fill (DPL-0037) is expected.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach pair $held {
    lassign $pair inst status
    $inst setPlacementStatus $status
}
global_connect

# Test hook: the test target shifts one start cell by a site here, which
# the check below must refuse.
if {[info exists ::env(FLOW_ECO_SHIFT_CELL)]} {
    set shifted [$block findInst $::env(FLOW_ECO_SHIFT_CELL)]
    lassign [$shifted getLocation] x y
    $shifted setLocation [expr {$x + [dbu $site_width]}] $y
}

check_legal
check_cells [cell_changes $before]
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

set antenna_nets [check_antennas -report_file $prefix.antenna.rpt]
puts "ANTENNA after the ECO route: $antenna_nets"
if {$antenna_nets > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -verbose 1 -output_drc $prefix.route_drc.rpt
    set antenna_nets [check_antennas -report_file $prefix.antenna.rpt]
    puts "ANTENNA after repair: $antenna_nets"
}

$tie_net setDoNotTouch 1
$rresp   setDoNotTouch 1

# ===============================================================
# Fill and checks
# ===============================================================

filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect

set fill_added 0
foreach inst [$block getInsts] {
    if {[string match $eco_fill_prefix* [$inst getName]]} {
        incr fill_added
    }
}

check_legal

set faults     [routed_faults $prefix.drc.rpt]
set violations [dict get $faults violations]
set wiring     [dict get $faults wiring]
if {$violations} {
    problem routing "$violations router violations, in $prefix.drc.rpt"
}
if {$wiring} {
    problem routing "$wiring wiring faults (opens, dead ends or loops)"
}
if {$antenna_nets} {
    problem routing "$antenna_nets antenna violations, in $prefix.antenna.rpt"
}

set rerouted [concat [dict values $touched] $new_nets]
foreach net $rerouted {
    if {[$net getWire] eq "NULL"} {
        problem routing "net [$net getName] has no wire"
    }
}

set changes [cell_changes $before]
check_cells $changes
foreach name [dict keys $new_cells] {
    if {$name ni [dict get $changes added]} {
        problem placement "new cell $name is missing"
    }
}

set wires_after [wire_signatures]
set wires_changed 0
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
    if {![dict exists $wires_before $name] || ![dict exists $wires_after $name]
            || [dict get $wires_before $name] ne [dict get $wires_after $name]} {
        incr wires_changed
    }
}

stop_on_problems

# ===============================================================
# Layout and timing
# ===============================================================

# Written before the extraction, which may drop the router's patches.
write_db $prefix.odb
file mkdir [file dirname $final_def]
write_def $final_def

set timing_after [mode_timing eco]
dict for {key slack} $timing_after {
    if {[llength $key] == 3 && $slack < 0} {
        problem timing "[join $key] slack $slack ns"
    }
}

# ===============================================================
# Change report
# ===============================================================

set masters [dict create]
foreach name [dict get $changes added] {
    dict incr masters [[[$block findInst $name] getMaster] getName]
}

set report [open $prefix.changes.rpt w]
puts $report [format "%-34s %10s %10s" item before after]
foreach mode {func shift} {
    foreach {key label} {"max slow" "setup slow" "max fast" "setup fast" "min slow" "hold slow" "min fast" "hold fast"} {
        puts $report [format "%-34s %10.3f %10.3f" "$mode $label (ns)" \
            [dict get $timing_before "$mode $key"] [dict get $timing_after "$mode $key"]]
    }
}
foreach {key label} {slew "slew violations" capacitance "capacitance violations" fanout "fanout violations"} {
    puts $report [format "%-34s %10d %10d" $label [dict get $timing_before $key] [dict get $timing_after $key]]
}
puts $report [format "%-34s %10d %10d" "fill cells" $fill_before [expr {$fill_before - $fill_removed + $fill_added}]]
puts $report ""
puts $report [format "%-34s %10d" "cells added" [llength [dict get $changes added]]]
dict for {master count} $masters {
    puts $report [format "%-34s %10d" "  $master" $count]
}
puts $report [format "%-34s %10d" "cells removed" [llength [dict get $changes removed]]]
foreach name [dict get $changes removed] {
    puts $report "  $name"
}
puts $report [format "%-34s %10d" "cells resized" [llength [dict get $changes resized]]]
puts $report [format "%-34s %10d" "cells moved" [llength [dict get $changes moved]]]
puts $report [format "%-34s %10d" "fill cells removed" $fill_removed]
puts $report [format "%-34s %10d" "fill cells added" $fill_added]
puts $report [format "%-34s %10d" "nets routed again" [llength $rerouted]]
puts $report [format "%-34s %10d" "  of them new" [llength $new_nets]]
puts $report [format "%-34s %10d" "nets whose wires changed" $wires_changed]
puts $report [format "%-34s %10d" "router violations" $violations]
puts $report [format "%-34s %10d" "wiring faults" $wiring]
puts $report [format "%-34s %10d" "antenna violations" $antenna_nets]
puts $report ""
puts $report "Added cells, with the point that each was placed near (um)"
foreach name [lsort -dictionary [dict get $changes added]] {
    set inst [$block findInst $name]
    set near [expr {[dict exists $new_cells $name] ? [dict get $new_cells $name] : {}}]
    puts $report [format "  %-34s %-16s %9.2f %9.2f   near %s" $name [[$inst getMaster] getName] \
        [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] \
        [join [lmap value $near { format %.2f [microns $value] }]]]
}
puts $report ""
puts $report "Nets routed again"
foreach name [lsort -dictionary [lmap net $rerouted { $net getName }]] {
    puts $report "  $name"
}
close $report

if {[llength $problems]} {
    file delete -force $prefix.odb $final_def
}
stop_on_problems
