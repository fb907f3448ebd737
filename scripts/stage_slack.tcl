# ---------------------------------------------------------------
# stage_slack.tcl  worst setup slack of each pipeline stage
# ---------------------------------------------------------------

# Stage registers are unit/stageN_*, or unit.stageN_* in a flat netlist.
# A stage that is expected but has no register fails, as does a report
# line that cannot be read, and a spread over the limit where one is given.
proc stage_slack {expected report_file {limit ""}} {
    set groups [dict create]
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {[regexp {^(u_interp|u_calib)[./]stage([0-9]+)_[^/]*/D$} $name -> unit stage]} {
            dict lappend groups [list $unit $stage] $pin
        }
    }

    set missing {}
    dict for {unit stages} $expected {
        foreach stage $stages {
            if {![dict exists $groups [list $unit $stage]]} {
                lappend missing "$unit/stage${stage}_*"
            }
        }
    }
    if {[llength $missing]} {
        error "stage_slack: no registers in [join $missing {, }]"
    }

    # Worst path of each group, read from the end-point report
    set rows {}
    foreach group [lsort -dictionary [dict keys $groups]] {
        lassign $group unit stage
        set pins [dict get $groups $group]
        with_output_to_variable text {
            report_checks -path_delay max -to $pins -format end -digits 3
        }
        set slack ""
        set endpoint ""
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} \
                    $line -> endpoint required arrival slack]} {
                break
            }
        }
        if {$slack eq ""} {
            error "stage_slack: unreadable report for $unit/stage${stage}_*:\n$text"
        }
        lappend rows [list $unit $stage [llength $pins] $slack $endpoint]
    }

    set slacks [lmap row $rows {lindex $row 3}]
    set tightest [tcl::mathfunc::min {*}$slacks]
    set loosest  [tcl::mathfunc::max {*}$slacks]

    set out [open $report_file w]
    puts $out [format "%-10s %-6s %6s %10s %10s  %s" unit stage pins slack_ns over_min_ns endpoint]
    foreach row $rows {
        lassign $row unit stage count slack endpoint
        puts $out [format "%-10s %-6s %6d %10.3f %10.3f  %s" $unit $stage $count $slack \
            [expr {$slack - $tightest}] $endpoint]
    }
    set spread [expr {$loosest - $tightest}]
    puts $out [format "spread_ns %.3f" $spread]
    close $out
    if {$limit ne "" && $spread > $limit} {
        error [format "stage_slack: spread %.3f ns over the limit of %.3f ns" $spread $limit]
    }
    return $spread
}
