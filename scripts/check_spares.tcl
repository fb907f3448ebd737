# ---------------------------------------------------------------
# check_spares.tcl  spare cell groups of an awg layout
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

read_views
read_db $::env(FLOW_DATABASE)

set block  [ord::get_db_block]
set db     [ord::get_db]
set misses [dict create]

proc miss {kind text} {
    global misses
    dict incr misses $kind
    puts "FAIL $kind: $text"
}

if {$spare_pitch eq "" || ![string is integer -strict $spare_group_count] || $spare_group_count < 1} {
    puts "SPARES FAIL: the settings plan no spare cells"
    exit 1
}

# ===============================================================
# Plan
# ===============================================================

# Master and number of each role in one group and over the whole layout.
# The ties follow from the inputs of a group and the fanout of a tie net.
set planned   [dict create]
set per_group [dict create]
set high_inputs 0
set low_inputs  0
foreach {role master_name count} $spare_group {
    dict set planned $role [list $master_name [expr {$count * $spare_group_count}]]
    dict set per_group $role $count
    set high_pins [expr {[dict exists $spare_high_pins $role] ? [dict get $spare_high_pins $role] : {}}]
    foreach mterm [[$db findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            if {[$mterm getName] in $high_pins} {
                incr high_inputs
            } else {
                incr low_inputs
            }
        }
    }
}
foreach {role master_name inputs} [list tiehi $spare_tie_high $high_inputs tielo $spare_tie_low $low_inputs] {
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    dict set planned $role [list $master_name [expr {$ties * $spare_group_count}]]
    dict set per_group $role $ties
}

# ===============================================================
# Places
# ===============================================================

set core [$block getCoreArea]
set halo [dbu $macro_halo]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc on_row {box} {
    global block
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box yMin] == [$row_box yMin] && [$box yMax] == [$row_box yMax]
            && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
            return 1
        }
    }
    return 0
}

# Level of a net's tie cell, or an empty word where no tie cell drives it
proc tie_level {net} {
    global spare_tie_high spare_tie_low
    if {$net eq "NULL"} {
        return ""
    }
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]]} {
        return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
        return ""
    }
    return [expr {$master eq $spare_tie_high ? "high" : $master eq $spare_tie_low ? "low" : "other"}]
}

# ===============================================================
# Spare cells
# ===============================================================

set found       [dict create]
set groups      [dict create]
set spare_area  0.0
set cell_area   0.0
set spare_count 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {![string match ${spare_prefix}* $name]} {
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
            set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        continue
    }
    incr spare_count
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]

    if {![regexp {^([0-9]+)_([a-z0-9]+)_([0-9]+)$} [string range $name [string length $spare_prefix] end] -> group role index]} {
        miss name "$name is not named by group, role and index"
        continue
    }
    if {![dict exists $planned $role]} {
        miss name "$name has a role that the plan does not hold"
        continue
    }
    if {[$master getName] ne [lindex [dict get $planned $role] 0]} {
        miss master "$name is a [$master getName], not a [lindex [dict get $planned $role] 0]"
    }
    if {$group >= $spare_group_count} {
        miss name "$name is beyond the $spare_group_count groups planned"
    }
    dict incr found $role
    dict lappend groups $group $inst

    # FIRM and LOCKED are the database's words for a fixed cell.
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss fixed "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss core "$name leaves the core"
    }
    if {![on_row $box]} {
        miss row "$name is on no row"
    }
    foreach keepout $keepouts {
        lassign $keepout macro x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            miss macro "$name lies on $macro or its halo"
        }
    }

    # Pins
    set is_tie [string match tie* $role]
    foreach iterm [$inst getITerms] {
        set pin   [[$iterm getMTerm] getName]
        set net   [$iterm getNet]
        set type  [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                miss supply "$name/$pin is not on a $type net"
            }
        } elseif {[$iterm isInputSignal]} {
            set level [tie_level $net]
            if {$level eq ""} {
                miss [expr {$pin in {SCD SCE} ? "scan" : "input"}] "$name/$pin is on no tie net"
            } elseif {$role eq "flop" && $pin eq "RESET_B" && $level ne "high"} {
                miss reset "$name/$pin is tied $level, which holds the flop in reset"
            } elseif {$role eq "flop" && $pin eq "CLK" && $level ne "low"} {
                miss clock "$name/$pin is tied $level, not low"
            }
        } elseif {[$iterm isOutputSignal] && !$is_tie} {
            if {$net ne "NULL"} {
                miss output "$name/$pin drives [$net getName]"
            }
        } elseif {[$iterm isOutputSignal]} {
            # A tie net serves the spares of its own group alone.
            if {$net eq "NULL"} {
                miss tie "$name drives no net"
                continue
            }
            set loads 0
            foreach load [$net getITerms] {
                if {$load eq $iterm || [[$load getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                incr loads
                if {![string match ${spare_prefix}${group}_* [[$load getInst] getName]] || ![$load isInputSignal]} {
                    miss tie "[$net getName] of $name reaches [[$load getInst] getName]/[[$load getMTerm] getName]"
                }
            }
            if {[llength [$net getBTerms]]} {
                miss tie "[$net getName] of $name reaches a port"
            }
            if {$loads > $spare_tie_fanout} {
                miss tie "[$net getName] of $name has $loads loads, over $spare_tie_fanout"
            }
        }
    }
}

# ===============================================================
# Counts
# ===============================================================

dict for {role plan} $planned {
    lassign $plan master_name wanted
    set have [expr {[dict exists $found $role] ? [dict get $found $role] : 0}]
    if {$have != $wanted} {
        miss count/$role "$have cells of role $role, the plan gives $wanted"
    }
}

dict for {group members} $groups {
    set roles [lmap inst $members {lindex [split [string range [$inst getName] [string length $spare_prefix] end] _] 1}]
    dict for {role wanted} $per_group {
        set have [llength [lsearch -all -exact $roles $role]]
        if {$have != $wanted} {
            miss group "group $group holds $have cells of role $role, the plan gives $wanted"
        }
    }
}

# Farthest point of any row from the nearest group, in um along x plus y,
# from samples every 20 um along each row's centre line
set centres {}
dict for {group members} $groups {
    set x 0
    set y 0
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}
set farthest 0.0
if {[llength $centres]} {
    set step [dbu 20.0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            set nearest 1e12
            foreach {centre_x centre_y} $centres {
                set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
            }
            set farthest [expr {max($farthest, $nearest)}]
        }
    }
}

# ===============================================================
# Verdict
# ===============================================================

set roles [join [lmap role [dict keys $planned] {
    format "%s %d" $role [expr {[dict exists $found $role] ? [dict get $found $role] : 0}]
}] ", "]
set figures [format "%d groups, %d cells (%s), %.1f um2 or %.2f %% of %.1f um2 of other cells" \
    [dict size $groups] $spare_count $roles $spare_area [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] $cell_area]
if {[llength $centres]} {
    append figures [format ", farthest row point %.0f um from a group" [microns $farthest]]
}
if {[dict size $misses]} {
    set kinds [join [lmap {kind count} $misses {format "%s %d" $kind $count}] ", "]
    puts "SPARES FAIL: [tcl::mathop::+ {*}[dict values $misses]] misses ($kinds); $figures"
    exit 1
}
puts "SPARES PASS: $figures"
