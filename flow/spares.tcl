# ---------------------------------------------------------------
# spares.tcl  spare cell groups for changes in metal only
# ---------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ===============================================================
# One group
# ===============================================================

# Members of a group as {role index master}, in row order from the west
set spare_members {}
foreach {role master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_members [list $role $index $master]
    }
}

# Inputs by the level that they are tied to, as {role index pin}
set spare_inputs {high {} low {}}
foreach member $spare_members {
    lassign $member role index master
    set high_pins [expr {[dict exists $spare_high_pins $role] ? [dict get $spare_high_pins $role] : {}}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set level [expr {[$mterm getName] in $high_pins ? "high" : "low"}]
        dict lappend spare_inputs $level [list $role $index [$mterm getName]]
    }
}

# One tie cell for every spare_tie_fanout inputs of a level, at the west end
set spare_ties {high tiehi low tielo}
set tie_members {}
foreach {level master_name} [list high $spare_tie_high low $spare_tie_low] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set count [expr {([llength [dict get $spare_inputs $level]] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set index 0} {$index < $count} {incr index} {
        lappend tie_members [list [dict get $spare_ties $level] $index $master]
    }
}
set spare_members [concat $tie_members $spare_members]

set group_width 0
set group_area  0.0
foreach member $spare_members {
    set master [lindex $member 2]
    incr group_width [$master getWidth]
    set group_area [expr {$group_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ===============================================================
# Keep-outs
# ===============================================================

# Every macro with its halo, any cell placed before this step, and the
# placement blockages, which keep their area for the wires that pass
set keepouts {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box  [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                           [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ===============================================================
# Lattice
# ===============================================================

# The lattice is centred on the core. A point that falls on a row takes a
# group, centred on it as far as the row's ends allow. A point on a macro
# or its halo takes none, so the groups follow the rows' own density.
lassign $spare_pitch pitch_x pitch_y
set core    [$block getCoreArea]
set columns [expr {int([microns [$core dx]] / $pitch_x)}]
set lines   [expr {int([microns [$core dy]] / $pitch_y)}]
set start_x [expr {[microns [$core xMin]] + ([microns [$core dx]] - ($columns - 1) * $pitch_x) / 2.0}]
set start_y [expr {[microns [$core yMin]] + ([microns [$core dy]] - ($lines - 1) * $pitch_y) / 2.0}]

set report [open $build_dir/spares.rpt w]
puts $report [format "%-6s %10s %10s %10s %10s  %s" group point_x point_y west_x south_y row]
set spare_insts {}
set spare_nets  {}
set group 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set point_x [expr {$start_x + $column * $pitch_x}]
        set point_y [expr {$start_y + $line * $pitch_y}]
        set x [dbu $point_x]
        set y [dbu $point_y]
        set spare_row ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set spare_row $row
                break
            }
        }
        if {$spare_row eq ""} {
            continue
        }
        set box [$spare_row getBBox]
        if {[$box dx] < $group_width} {
            puts "SPARES point $point_x $point_y skipped: row [$spare_row getName] is shorter than a group"
            continue
        }

        set site [[$spare_row getSite] getWidth]
        lassign [$spare_row getOrigin] origin_x origin_y
        set west [expr {$origin_x + round(($x - $group_width / 2.0 - $origin_x) / double($site)) * $site}]
        set west [expr {max([$box xMin], min($west, [$box xMax] - $group_width))}]
        set east [expr {$west + $group_width}]
        set blocked 0
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$west < $x1 && $x0 < $east && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                set blocked 1
                break
            }
        }
        if {$blocked} {
            puts "SPARES point $point_x $point_y skipped: a macro, its halo, a blockage or a placed cell is in the way"
            continue
        }

        # Cells, abutted along the row
        set at $west
        foreach member $spare_members {
            lassign $member role index master
            set inst [odb::dbInst_create $block $master ${spare_prefix}${group}_${role}_$index]
            $inst setOrient [$spare_row getOrient]
            $inst setLocation $at $origin_y
            $inst setPlacementStatus FIRM
            lappend spare_insts $inst
            incr at [$master getWidth]
        }

        # Tie nets, each of one tie cell and up to spare_tie_fanout inputs
        dict for {level inputs} $spare_inputs {
            set role [dict get $spare_ties $level]
            for {set index 0} {$index * $spare_tie_fanout < [llength $inputs]} {incr index} {
                set net [odb::dbNet_create $block ${spare_prefix}${group}_${level}_$index]
                lappend spare_nets $net
                foreach iterm [[$block findInst ${spare_prefix}${group}_${role}_$index] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                set first [expr {$index * $spare_tie_fanout}]
                foreach input [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
                    lassign $input load_role load_index pin
                    [[$block findInst ${spare_prefix}${group}_${load_role}_$load_index] findITerm $pin] connect $net
                }
            }
        }

        puts $report [format "%-6d %10.2f %10.2f %10.2f %10.2f  %s" $group $point_x $point_y \
            [microns $west] [microns $origin_y] [$spare_row getName]]
        incr group
    }
}
close $report

# Repair would size or remove cells that drive nothing, so the spares and
# their tie nets are marked untouchable once they are wired.
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

# ===============================================================
# Plan
# ===============================================================

# The settings state the number of groups, so a floorplan that moves the
# rows under the lattice stops here rather than changing the spare count.
if {$group != $spare_group_count} {
    error "spares: the lattice gives $group groups, the settings plan $spare_group_count"
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ${spare_prefix}* [$inst getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
puts [format "SPARES %d groups of %d cells, %.1f um2 each, %.1f um2 in all, %.2f %% of the netlist's %.1f um2" \
    $group [llength $spare_members] $group_area [expr {$group * $group_area}] \
    [expr {100.0 * $group * $group_area / $cell_area}] $cell_area]
