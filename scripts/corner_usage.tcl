# ---------------------------------------------------------------
# corner_usage.tcl  global route use at one SRAM corner
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database    [setting FLOW_CORNER_DB [file join [setting FLOW_ROUTE $build_dir] 7_groute.odb]]
set report_file [setting FLOW_CORNER_REPORT [file join $build_dir corner_usage.rpt]]
set limit       [setting FLOW_CORNER_LIMIT 1.0]
set span        [setting FLOW_CORNER_SPAN 21.6]
lassign [setting FLOW_CORNER {cal2 se}] role corner

if {![string is double -strict $limit] || $limit <= 0} {
    error "corner_usage: limit '$limit' is not a positive fraction"
}
if {![string is double -strict $span] || $span <= 0} {
    error "corner_usage: span '$span' is not a positive length in um"
}
if {$corner ni {sw se nw ne}} {
    error "corner_usage: corner '$corner' is none of sw se nw ne"
}
if {![file readable $database]} {
    error "corner_usage: no database $database"
}

read_views
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ===============================================================
# Routed data
# ===============================================================

set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] < 2 || [llength [$grid getGridY]] < 2} {
    error "corner_usage: $database holds no global routing grid"
}
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set guided 1
        break
    }
}
if {!$guided} {
    error "corner_usage: $database holds no global routes"
}

# ===============================================================
# Window round the corner
# ===============================================================

set macros [find_macros $role]
if {[llength $macros] != 1} {
    error "corner_usage: [llength $macros] macros found for $role, expected one"
}
set macro [lindex $macros 0]
set box   [$macro getBBox]
set corner_x [expr {[string index $corner 1] eq "e" ? [$box xMax] : [$box xMin]}]
set corner_y [expr {[string index $corner 0] eq "n" ? [$box yMax] : [$box yMin]}]

set die    [$block getDieArea]
set reach  [dbu $span]
set win_x0 [expr {max([$die xMin], $corner_x - $reach)}]
set win_y0 [expr {max([$die yMin], $corner_y - $reach)}]
set win_x1 [expr {min([$die xMax], $corner_x + $reach)}]
set win_y1 [expr {min([$die yMax], $corner_y + $reach)}]

# Gcell bounds, the last one closed by the die
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]

set columns {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    if {[lindex $grid_x [expr {$i + 1}]] > $win_x0 && [lindex $grid_x $i] < $win_x1} {
        lappend columns $i
    }
}
set rows {}
for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    if {[lindex $grid_y [expr {$j + 1}]] > $win_y0 && [lindex $grid_y $j] < $win_y1} {
        lappend rows $j
    }
}

# A gcell wholly over the macro is closed on every signal layer by the
# macro's obstructions and the flow's Metal5 obstruction, and reads as
# full without a wire, so it is left out.
set cells  {}
set inside 0
foreach i $columns {
    foreach j $rows {
        if {[lindex $grid_x $i] >= [$box xMin] && [lindex $grid_x [expr {$i + 1}]] <= [$box xMax]
            && [lindex $grid_y $j] >= [$box yMin] && [lindex $grid_y [expr {$j + 1}]] <= [$box yMax]} {
            incr inside
            continue
        }
        lappend cells [list $i $j]
    }
}
if {![llength $cells]} {
    error "corner_usage: the window round the $corner corner of [$macro getName] holds no gcell outside it"
}

# ===============================================================
# Use per layer
# ===============================================================

lassign [split $signal_layers -] bottom_name top_name
set bottom [$tech findLayer $bottom_name]
set top    [$tech findLayer $top_name]
if {$bottom eq "NULL" || $top eq "NULL"} {
    error "corner_usage: signal layers $signal_layers not found"
}

set rows_out  {}
set failures  {}
set all_usage 0.0
set all_capacity 0.0
set worst_all -1.0
set full_all  0
set over_all  0
for {set level [$bottom getRoutingLevel]} {$level <= [$top getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set worst -1.0
    set worst_cell {}
    set full 0
    set over 0
    set usage_sum 0.0
    set capacity_sum 0.0
    foreach cell $cells {
        lassign $cell i j
        set usage    [$grid getUsage $layer $i $j]
        set capacity [$grid getCapacity $layer $i $j]
        if {$capacity <= 0} {
            continue
        }
        set ratio [expr {double($usage) / $capacity}]
        set usage_sum    [expr {$usage_sum + $usage}]
        set capacity_sum [expr {$capacity_sum + $capacity}]
        if {$usage >= $capacity} {
            incr full
        }
        if {$usage > $capacity} {
            incr over
        }
        if {$ratio > $worst} {
            set worst $ratio
            set worst_cell [list $i $j $usage $capacity]
        }
    }
    if {$capacity_sum <= 0} {
        error "corner_usage: [$layer getName] has no capacity in the window"
    }
    lassign $worst_cell i j usage capacity
    lappend rows_out [format "%-8s %7.3f %7.1f %9.1f  (%7.2f, %7.2f)  %5d %5d %7.3f" [$layer getName] $worst \
        $usage $capacity [microns [lindex $grid_x $i]] [microns [lindex $grid_y $j]] $full $over \
        [expr {$usage_sum / $capacity_sum}]]
    if {$worst > $limit} {
        lappend failures [format "%s uses %.1f of %.1f tracks at (%.2f, %.2f) um" [$layer getName] $usage $capacity \
            [microns [lindex $grid_x $i]] [microns [lindex $grid_y $j]]]
    }
    set worst_all    [expr {max($worst_all, $worst)}]
    set full_all     [expr {$full_all + $full}]
    set over_all     [expr {$over_all + $over}]
    set all_usage    [expr {$all_usage + $usage_sum}]
    set all_capacity [expr {$all_capacity + $capacity_sum}]
}

# ===============================================================
# Edges over the adjusted capacity
# ===============================================================

# An edge over the capacity that the layer adjustments leave reads only as
# full in the grid. The router marks each such edge in the database with
# the capacity and usage of its direction over all layers, so the markers
# inside the window are counted too.
set marker_rows {}
set marker_count 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    foreach marker [$category getAllMarkers] {
        set comment [$marker getComment]
        if {![regexp {capacity:\s*([0-9.]+)\s+usage:\s*([0-9.]+)} $comment -> capacity usage]} {
            error "corner_usage: unread congestion marker '$comment'"
        }
        set mark [$marker getBBox]
        if {[$mark xMax] <= $win_x0 || [$mark xMin] >= $win_x1 || [$mark yMax] <= $win_y0 || [$mark yMin] >= $win_y1} {
            continue
        }
        incr marker_count
        set ratio [expr {$capacity > 0 ? double($usage) / $capacity : 1e9}]
        set direction [[$marker getCategory] getName]
        lappend marker_rows [format "%-22s %7.3f %7.1f %9.1f  (%7.2f, %7.2f)" $direction $ratio $usage $capacity \
            [microns [$mark xMin]] [microns [$mark yMin]]]
        set worst_all [expr {max($worst_all, $ratio)}]
        if {$ratio > $limit} {
            lappend failures [format "%s at (%.2f, %.2f) um uses %s of %s adjusted tracks" $direction \
                [microns [$mark xMin]] [microns [$mark yMin]] $usage $capacity]
        }
    }
}

# ===============================================================
# Report
# ===============================================================

set text {}
lappend text [format "Global route use at the %s corner of %s, (%.2f, %.2f) um" $corner [$macro getName] \
    [microns $corner_x] [microns $corner_y]]
lappend text "Database $database"
lappend text [format "Window (%.2f, %.2f) to (%.2f, %.2f) um, %d gcells, %d wholly over the macro left out" \
    [microns $win_x0] [microns $win_y0] [microns $win_x1] [microns $win_y1] [llength $cells] $inside]
lappend text "Usage counts the tracks that wires, obstructions, supply wires and the layer adjustments take."
lappend text "A full gcell has no track left at the adjusted capacity."
lappend text ""
lappend text [format "%-8s %7s %7s %9s  %-20s  %5s %5s %7s" layer worst usage capacity "worst gcell (um)" full over mean]
lappend text {*}$rows_out
lappend text [format "%-8s %7.3f %7s %9s  %-20s  %5d %5d %7.3f" overall $worst_all "" "" "" $full_all $over_all \
    [expr {$all_usage / $all_capacity}]]
lappend text ""
lappend text "Edges that the router marked over the adjusted capacity in the window: $marker_count"
if {$marker_count} {
    lappend text [format "%-22s %7s %7s %9s  %s" direction ratio usage capacity "gcell (um)"]
    lappend text {*}$marker_rows
}
lappend text ""
lappend text [format "%-8s %7.3f" limit $limit]
lappend text [expr {[llength $failures] ? "FAIL" : "PASS"}]

set report [open $report_file w]
puts $report [join $text \n]
close $report
puts [join $text \n]

if {[llength $failures]} {
    error "corner_usage: over the limit of $limit: [join $failures {; }]"
}
