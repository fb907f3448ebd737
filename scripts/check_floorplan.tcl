# ---------------------------------------------------------------
# check_floorplan.tcl  placed awg against its floorplan and scan targets
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "5_place"}]
read_views
read_def $build_dir/$stage.def

set block  [ord::get_db_block]
set passed 0
set failed 0

proc verdict {name ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $text"
    } else {
        incr failed
        puts "FAIL $name: $text"
    }
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

lassign [box_um [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set tolerance 0.01

# ===============================================================
# Die and utilization
# ===============================================================

lassign $die_size die_width die_height
lassign $core_origin core_left core_bottom
lassign $core_size core_width core_height
set die_found  [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
set core_found [list $core_x0 $core_y0 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
set outline_held 1
foreach found [concat $die_found $core_found] planned [list $die_width $die_height $core_left $core_bottom $core_width $core_height] {
    if {abs($found - $planned) > $tolerance} {
        set outline_held 0
    }
}
verdict outline $outline_held \
    [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f), against the fixed die %.2f x %.2f um" \
        {*}$die_found [lindex $core_found 2] [lindex $core_found 3] $core_x0 $core_y0 $die_width $die_height]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match "*fill*" [$master getName]] && ![string match "*decap*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
lassign $placed_utilization low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f %% placed, band %.0f to %.0f %%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# ===============================================================
# Macros
# ===============================================================

set boxes {}
foreach role [dict keys $macro_roles] {
    set found [find_macros $role]
    verdict macro/$role [expr {[llength $found] == 1}] "[llength $found] found by master and pattern"
    if {[llength $found] != 1} {
        continue
    }
    set inst [lindex $found 0]
    dict set boxes $role [box_um [$inst getBBox]]

    set orient [$inst getOrient]
    verdict orientation/$role [expr {$orient eq [dict get $macro_orient $role]}] \
        "[$inst getName] is $orient, wanted [dict get $macro_orient $role]"

    # Side of the macro's box that holds most of its signal pins
    lassign [dict get $boxes $role] mx0 my0 mx1 my1
    set sides {south 0 north 0 west 0 east 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        if {$py0 - $my0 < 1.0} { dict incr sides south }
        if {$my1 - $py1 < 1.0} { dict incr sides north }
        if {$px0 - $mx0 < 1.0} { dict incr sides west }
        if {$mx1 - $px1 < 1.0} { dict incr sides east }
    }
    set facing [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
    set wanted [dict get $macro_facing $role]
    verdict pins_face/$role [expr {$facing eq $wanted}] "signal pins face $facing, wanted $wanted"

    # Keep-out: no standard cell within the halo
    set halo [list [expr {$mx0 - $macro_halo}] [expr {$my0 - $macro_halo}] \
                   [expr {$mx1 + $macro_halo}] [expr {$my1 + $macro_halo}]]
    set intruders {}
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        if {[overlaps $halo [box_um [$cell getBBox]]]} {
            lappend intruders [$cell getName]
        }
    }
    verdict keepout/$role [expr {[llength $intruders] == 0}] \
        "[llength $intruders] cells within $macro_halo um [lrange $intruders 0 2]"
}

set all_macros [expr {[dict size $boxes] == [dict size $macro_roles]}]
if {$all_macros && $row_check_script eq ""} {
    lassign [dict get $boxes seg0] s0x0 s0y0 s0x1 s0y1
    lassign [dict get $boxes seg1] s1x0 s1y0 s1x1 s1y1
    lassign [dict get $boxes cal0] c0x0 c0y0 c0x1 c0y1
    lassign [dict get $boxes cal1] c1x0 c1y0 c1x1 c1y1
    lassign [dict get $boxes cal2] c2x0 c2y0 c2x1 c2y1
    lassign [dict get $boxes cal3] c3x0 c3y0 c3x1 c3y1
    lassign [dict get $boxes desc] dx0 dy0 dx1 dy1

    verdict rows/north [expr {abs($s0y1 - $core_y1) < $tolerance && abs($s1y1 - $core_y1) < $tolerance && $s0x1 < $s1x0}] \
        [format "segment SRAMs on the core's north edge, window %.1f um" [expr {$s1x0 - $s0x1}]]
    verdict rows/south [expr {abs($c0y0 - $core_y0) < $tolerance && abs($c1y0 - $core_y0) < $tolerance && $c0x1 < $c1x0}] \
        [format "u_cal0 and u_cal1 on the core's south edge, window %.1f um" [expr {$c1x0 - $c0x1}]]

    set gap    [expr {min($c2y0, $c3y0) - max($c0y1, $c1y1)}]
    set window [expr {$c3x0 - $c2x1}]
    set placed [expr {abs($c2x0 - $c0x0) < $tolerance && abs($c3x1 - $core_x1) < $site_width && $c3x0 < $c1x1
                      && abs($c2y0 - $c3y0) < $tolerance}]
    verdict rows/tier [expr {$placed && $gap >= $second_tier_gap_min && $window >= $tier_window_min}] \
        [format "u_cal2 %s, %.1f um above the south row (at least %.0f), window %.1f um (at least %.0f)" \
            [expr {$placed ? "above u_cal0 and u_cal3 over u_cal1 at the east edge" : "and u_cal3 off their places"}] \
            $gap $second_tier_gap_min $window $tier_window_min]

    set channel [expr {$c0x0 - $dx1 - 2.0 * $macro_halo}]
    set corner  [expr {abs($dx0 - $core_x0) < $tolerance && abs($dy0 - $core_y0) < $tolerance}]
    verdict rows/desc [expr {$corner && $channel >= $desc_channel_min}] \
        [format "u_desc %s the core's south-west corner, %.1f um of rows to u_cal0 (at least %.0f)" \
            [expr {$corner ? "in" : "away from"}] $channel $desc_channel_min]

    set band_low  [expr {max($c2y1, $c3y1, $dy1)}]
    set band_high [expr {min($s0y0, $s1y0)}]
    set in_band {}
    dict for {role box} $boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 < $band_high && $y1 > $band_low} {
            lappend in_band $role
        }
    }
    verdict rows/band [expr {[llength $in_band] == 0 && $band_high - $band_low > $event_band_min}] \
        [format "event bus band %.1f to %.1f um free of macros %s" $band_low $band_high $in_band]
}

# ===============================================================
# Pins
# ===============================================================

proc pin_side {bterm} {
    global die_x0 die_y0 die_x1 die_y1 tolerance
    set sides {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            if {abs($x0 - $die_x0) < $tolerance} { lappend sides west }
            if {abs($x1 - $die_x1) < $tolerance} { lappend sides east }
            if {abs($y0 - $die_y0) < $tolerance} { lappend sides south }
            if {abs($y1 - $die_y1) < $tolerance} { lappend sides north }
        }
    }
    return [lsort -unique $sides]
}

proc pin_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc pin_layers {bterm} {
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

set wrong_side {}
set no_side    {}
set high_layer {}
lassign [split $signal_layers -] lowest_layer highest_layer
set highest_level [[[[ord::get_db] getTech] findLayer $highest_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        lappend no_side $name
        continue
    }
    if {[pin_side $bterm] ne $wanted} {
        lappend wrong_side "$name ([pin_side $bterm], wanted $wanted)"
    }
    foreach layer [pin_layers $bterm] {
        if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $highest_level} {
            lappend high_layer "$name on $layer"
        }
    }
}
verdict pin_sides [expr {[llength $wrong_side] == 0 && [llength $no_side] == 0}] \
    "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 2], [llength $no_side] with no edge [lrange $no_side 0 2]"
verdict pin_layers [expr {[llength $high_layer] == 0}] "[llength $high_layer] signal pins above $highest_layer [lrange $high_layer 0 2]"

set uneven {}
for {set bit 0} {$bit <= 96} {incr bit} {
    set in_name  [expr {$bit < 96 ? "evt_in_data\[$bit\]" : "evt_in_valid"}]
    set out_name [expr {$bit < 96 ? "evt_out_data\[$bit\]" : "evt_out_valid"}]
    set in_y  [lindex [pin_centre [$block findBTerm $in_name]] 1]
    set out_y [lindex [pin_centre [$block findBTerm $out_name]] 1]
    if {abs($in_y - $out_y) > $tolerance} {
        lappend uneven $in_name
    }
}
verdict event_bus [expr {[llength $uneven] == 0}] "[llength $uneven] bits enter and leave at different heights [lrange $uneven 0 2]"

if {$all_macros && $row_check_script eq ""} {
    set outside {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        lassign [pin_centre $bterm] x y
        if {[string match "dac_*" $name] && ($x < $c0x1 || $x > $c1x0)} {
            lappend outside $name
        }
        if {[lindex [pin_side $bterm] 0] eq "north" && ($x < $s0x1 || $x > $s1x0)} {
            lappend outside $name
        }
    }
    verdict pin_windows [expr {[llength $outside] == 0}] \
        "[llength $outside] DAC or north pins outside the windows between the SRAMs [lrange $outside 0 2]"

    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[string match "ts_*" [$bterm getName]]} {
            set y [lindex [pin_centre $bterm] 1]
            if {$y < $dy1 + $macro_halo || $y > $band_low} {
                lappend misplaced [$bterm getName]
            }
        }
    }
    verdict pin_timestamp [expr {[llength $misplaced] == 0}] \
        [format "%d timestamp pins outside %.1f to %.1f um, above u_desc and below the band %s" \
            [llength $misplaced] [expr {$dy1 + $macro_halo}] $band_low [lrange $misplaced 0 2]]

    set centre [expr {($die_x0 + $die_x1) / 2}]
    set far {}
    foreach clock {clk_core clk_axi} {
        if {abs([lindex [pin_centre [$block findBTerm $clock]] 0] - $centre) > 0.05 * ($die_x1 - $die_x0)} {
            lappend far $clock
        }
    }
    verdict clock_pins [expr {[llength $far] == 0}] "[llength $far] clock pins more than 5 % of the width from the north centre $far"
}

# A derivative with other macros checks its rows and pin windows in a
# script of its own.
if {$all_macros && $row_check_script ne ""} {
    source $row_check_script
}

# ===============================================================
# Supply and routing layers
# ===============================================================

set supply_layers {}
set top_metal2 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        lappend supply_layers {*}[pin_layers $bterm]
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list $top_supply_layer]}] "supply pins on $supply_layers, wanted $top_supply_layer"
verdict top_metal2 [expr {$top_metal2 == 0}] "$top_metal2 grid shapes on TopMetal2, which belongs to the chip"

# Every Metal4 supply stripe of every SRAM must carry a grid via of its own
# net, whichever way the macro is turned.
set stripe_vias {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend stripe_vias [list [$net getName] [box_um $box]]
            }
        }
    }
}

foreach role [dict keys $macro_roles] {
    if {![dict exists $boxes $role]} {
        continue
    }
    set inst [lindex [find_macros $role] 0]
    set nearby {}
    foreach entry $stripe_vias {
        if {[overlaps [lindex $entry 1] [dict get $boxes $role]]} {
            lappend nearby $entry
        }
    }
    set transform [$inst getTransform]
    set counts {}
    set open_stripes 0
    set wrong_net 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set stripes 0
        set reached 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                set rect [$shape getBox]
                $transform apply $rect
                set stripe [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
                incr stripes
                set own 0
                foreach entry $nearby {
                    lassign $entry via_net via_box
                    if {[overlaps $stripe $via_box]} {
                        if {$via_net eq $net_name} {
                            incr own
                        } else {
                            incr wrong_net
                        }
                    }
                }
                if {$own} {
                    incr reached
                } else {
                    incr open_stripes
                }
            }
        }
        if {!$stripes} {
            incr open_stripes
        }
        lappend counts "[$mterm getName] $reached/$stripes"
    }
    verdict supply/$role [expr {[llength $counts] == 3 && $open_stripes == 0 && $wrong_net == 0}] \
        "Metal4 stripes with a grid via: [join $counts {, }], $wrong_net vias of another net"
}

# Signal tracks on the cells' pin grid, and none on TopMetal2
set tech [[ord::get_db] getTech]
set bad_tracks {}
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {$layer eq "TopMetal2"} {
        lappend bad_tracks $layer
    } elseif {$layer in $track_layers} {
        set steps {}
        for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
            lappend steps x[microns [lindex [$grid getGridPatternX $index] 2]]
        }
        for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
            lappend steps y[microns [lindex [$grid getGridPatternY $index] 2]]
        }
        if {[lsort -unique $steps] ne [lsort [list x$track_x_pitch y$track_y_pitch]]} {
            lappend bad_tracks "$layer $steps"
        }
    }
}
verdict tracks [expr {[llength $bad_tracks] == 0}] \
    "tracks at $track_x_pitch by $track_y_pitch um on $track_layers, [llength $bad_tracks] layers otherwise $bad_tracks"

# The layout settings must agree with the locked limits.
set limits [open [file join [file dirname [info script]] .. signoff awg.limits.toml]]
set limit_text [read $limits]
close $limits
set routing_ok [expr {[regexp {\ntop_layer\s*=\s*"([^"]+)"} $limit_text -> limit_top]
                      && [regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limit_text -> limit_supply]}]
if {$routing_ok} {
    set routing_ok [expr {$limit_top eq $highest_layer && $limit_supply eq $top_supply_layer}]
}
verdict routing_layers $routing_ok \
    "signals on $signal_layers and supply on $top_supply_layer, [expr {$routing_ok ? "as" : "not as"}] the locked limits give them"

# ===============================================================
# Scan chains
# ===============================================================

set scan_masters [dict values $scan_swap]
set plain_flops 0
set scan_flops  {}
set gates       0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$spare_pitch ne "" && [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    if {[dict exists $scan_swap $master]} {
        incr plain_flops
    } elseif {$master in $scan_masters} {
        lappend scan_flops $inst
    } elseif {$master in $clock_gate_masters} {
        incr gates
    }
}
verdict scan_flops [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, $plain_flops flops without scan, $gates clock gates"

# Next element of a chain from a net: a scan flop's SCD or a port, through buffers
proc chain_next {net} {
    global scan_masters
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $scan_masters && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[is_buffer $inst]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[chain_next $out]
            }
        }
    }
    return $found
}

set chained 0
set scan_enable_open 0
foreach flop $scan_flops {
    if {[buffered_port [$flop findITerm SCE]] ne "scan_en"} {
        incr scan_enable_open
    }
}
verdict scan_enable [expr {$scan_enable_open == 0}] "$scan_enable_open scan flops with SCE not on scan_en"

set chain_count [expr {$scan_chains_core + 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted [expr {$chain == $scan_chain_axi ? "clk_axi" : "clk_core"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set clocks {}
    set end ""
    set last ""
    set broken ""
    while {$net ne "NULL" && $net ne ""} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            set broken "[llength $next] successors after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        set last $item
        incr flops
        lappend clocks [clock_root [$item findITerm CLK]]
        set net [[$item findITerm Q] getNet]
        if {$flops > [llength $scan_flops]} {
            set broken "loop"
            break
        }
    }
    incr chained $flops
    set clocks [lsort -unique $clocks]
    set ends_first [expr {$last ne "" && [first_stage $last]}]
    verdict chain/$chain [expr {$broken eq "" && $end eq "scan_out\[$chain\]" && $clocks eq [list $wanted] && !$ends_first}] \
        "$flops flops on $clocks (wanted $wanted), ends at '$end'[expr {$ends_first ? " on a synchronizer's first stage" : ""}] $broken"
}
verdict chain_cover [expr {$chained == [llength $scan_flops]}] "$chained of [llength $scan_flops] scan flops in $chain_count chains"

# ===============================================================
# Verdict
# ===============================================================

puts "FLOORPLAN [expr {$failed ? "FAIL" : "PASS"}] $passed passed, $failed failed, on $stage"
if {$failed} {
    error "check_floorplan: $failed checks failed"
}
