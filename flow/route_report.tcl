# ---------------------------------------------------------------
# route_report.tcl  routed timing and layout checks of awg
# ---------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scripts stage_slack.tcl]

set route_dir $::env(FLOW_ROUTE)
set mode      $::env(FLOW_MODE)
set stage     [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "9_fill"}]
set prefix    $route_dir/$mode.[expr {$stage eq "9_fill" ? "routed" : $stage}]

load_corner_stage $route_dir $stage
set_thread_count $thread_count

set block    [ord::get_db_block]
set problems {}

# Each problem is printed as it is found, since a later step, such as
# extraction of a broken layout, can stop the report.
proc problem {text} {
    lappend ::problems $text
    puts "FAIL $text"
}

# ===============================================================
# Layout
# ===============================================================

# The router's own checks come from the tool layer, since they are no
# OpenROAD commands.
source $::env(FLOW_ROUTE_CHECKS)
set faults     [routed_faults $prefix.drc.rpt]
set violations [dict get $faults violations]
set wiring     [dict get $faults wiring]
if {$violations} {
    problem "$violations router violations"
}
if {$wiring} {
    problem "$wiring wiring faults"
}

set antennas [check_antennas -report_file $prefix.antenna.rpt]
if {$antennas} {
    problem "$antennas antenna violations"
}

if {[catch {check_placement} message]} {
    problem "placement: $message"
}

with_output_to_variable area_text { report_design_area }
if {![regexp {([0-9.]+)% utilization} $area_text -> utilization]} {
    error "route_report: unread area report: $area_text"
}

# Cells by the step that added them, from their names
set counts [dict create clock 0 hold 0 antenna 0 fill 0 other 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    } elseif {[string match sg13g2_fill_* $master]} {
        dict incr counts fill
    } elseif {$master eq $antenna_cell} {
        dict incr counts antenna
    } elseif {[string match clkbuf_* $name]} {
        dict incr counts clock
    } elseif {[string match hold* $name]} {
        dict incr counts hold
    } else {
        dict incr counts other
    }
}

# ===============================================================
# Timing
# ===============================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $prefix.spef
read_spef $prefix.spef

set setup     [corner_slack max slow]
set tns       [total_negative_slack]
set hold_slow [corner_slack min slow]
set hold_fast [corner_slack min fast]
foreach {name value} [list setup $setup "hold slow" $hold_slow "hold fast" $hold_fast] {
    if {$value < 0} {
        problem "$name slack $value ns"
    }
}

report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -digits 3 \
    -fields {slew cap fanout} > $prefix.setup_paths.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -digits 3 > $prefix.hold_slow_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 3 > $prefix.hold_fast_paths.rpt
report_clock_skew -digits 3 > $prefix.skew.rpt
report_clock_latency -digits 3 > $prefix.latency.rpt

set out [open $prefix.rpt.tmp w]
puts $out "mode $mode"
puts $out "stage $stage"
puts $out [format "setup slow %.3f" $setup]
puts $out [format "tns slow %.3f" $tns]
puts $out [format "hold slow %.3f" $hold_slow]
puts $out [format "hold fast %.3f" $hold_fast]
puts $out "router violations $violations"
puts $out "antenna violations $antennas"
puts $out "wiring faults $wiring"
puts $out "utilization $utilization"
dict for {kind count} $counts {
    puts $out "cells $kind $count"
}
foreach clock {clk_core clk_axi} {
    puts $out [format "clock %s mean arrival slow %.3f fast %.3f" $clock \
        [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
if {[string match *_func $mode]} {
    set spread [stage_slack $stage_groups $prefix.stage_slack.rpt]
    puts $out [format "stage spread %.3f" $spread]
    if {$spread > $stage_spread_limit} {
        problem [format "stage spread %.3f ns over %.3f ns" $spread $stage_spread_limit]
    }
}
foreach problem $problems {
    puts $out "problem $problem"
}
close $out

if {[llength $problems]} {
    error "route_report: [llength $problems] problems in mode $mode"
}
file rename -force $prefix.rpt.tmp $prefix.rpt
