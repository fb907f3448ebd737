# ---------------------------------------------------------------
# report.tcl  placed timing and design checks of awg
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts stage_slack.tcl]

set mode $::env(FLOW_MODE)
load_stage 5_place
estimate_parasitics -placement

set block    [ord::get_db_block]
set problems {}
set prefix   $build_dir/$mode

# ===============================================================
# Constraints
# ===============================================================

with_output_to_variable setup_text {
    check_setup -verbose
}
set out [open $prefix.check_setup.rpt w]
puts $out $setup_text
close $out

# Lists of check_setup, as {kind {objects}}
proc setup_lists {text} {
    set lists {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> kind]} {
            dict set lists $kind {}
        } elseif {$kind ne "" && [regexp {^  (\S+)$} $line -> object]} {
            dict lappend lists $kind $object
        } elseif {[string trim $line] ne ""} {
            error "report: unread line of check_setup: $line"
        }
    }
    return $lists
}

# An endpoint that only a delay bound constrains is counted as bounded.
proc bounded {pin_name} {
    with_output_to_variable text {
        report_checks -path_delay max -to [get_pins $pin_name] -format end
    }
    return [regexp {\((MET|VIOLATED)\)} $text]
}

dict for {kind objects} [setup_lists $setup_text] {
    switch -glob -- $kind {
        "input port* missing set_input_delay" {
            foreach port $objects {
                if {$port ni $sync_inputs} {
                    lappend problems "input $port has no input delay"
                }
            }
        }
        "unconstrained endpoint*" {
            foreach pin $objects {
                if {![bounded $pin]} {
                    lappend problems "unconstrained endpoint $pin"
                }
            }
        }
        "unclocked register*" {
            # Spare flops have their clock tied off until a change uses them.
            foreach pin $objects {
                if {$spare_pitch eq "" || ![string match ${spare_prefix}*/CLK $pin]} {
                    lappend problems "unclocked register pin $pin"
                }
            }
        }
        default {
            lappend problems "check_setup: [llength $objects] $kind"
        }
    }
}

# ===============================================================
# Supplies and macros
# ===============================================================

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "supply $net: $message"
    }
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend problems "$open_supplies supply pins not on a supply net"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "macro [$inst getName] is not fixed"
    }
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

if {[catch {check_placement} message]} {
    lappend problems "placement: $message"
}

# ===============================================================
# Timing
# ===============================================================

with_output_to_variable worst_text { report_worst_slack -max -digits 3 }
with_output_to_variable wns_text   { report_wns -digits 3 }
with_output_to_variable tns_text   { report_tns -digits 3 }
with_output_to_variable hold_text  { report_worst_slack -min -digits 3 }

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $prefix.setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold_paths.rpt

set out [open $prefix.timing.rpt.tmp w]
puts $out "mode $mode"
puts $out "setup [string trim $worst_text]"
puts $out [string trim $wns_text]
puts $out [string trim $tns_text]
puts $out "hold [string trim $hold_text]"
if {[string match *_func $mode]} {
    set spread [stage_slack $stage_groups $prefix.stage_slack.rpt]
    puts $out [format "stage spread %.3f" $spread]
}
foreach {name direction pattern} $report_path_classes {
    set paths [find_timing_paths -path_delay max -$direction [get_pins $pattern] -group_path_count 1]
    if {![llength $paths]} {
        lappend problems "no path $direction $pattern"
        continue
    }
    puts $out [format "path %s %.3f" $name [get_property [lindex $paths 0] slack]]
}
foreach problem $problems {
    puts $out "problem $problem"
}
close $out

if {[llength $problems]} {
    foreach problem $problems {
        puts "FAIL $problem"
    }
    error "report: [llength $problems] problems in mode $mode"
}
file rename -force $prefix.timing.rpt.tmp $prefix.timing.rpt
