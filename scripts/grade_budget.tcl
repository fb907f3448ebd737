# ---------------------------------------------------------------
# grade_budget.tcl  worst path of each path class of a routed layout
# ---------------------------------------------------------------

# Times a routed layout, read from its DEF and one corner's SPEF, under
# the constraints named by FLOW_SDC, and writes one line for each path
# class: the worst slack, the data arrival, and the clock arrivals at the
# launching and capturing pins. The speed grade's budgets are derived from
# the 1.1 layout timed so at the grade's clocks. Each class names its pins
# by pattern, and a class whose pins match nothing, or whose report can't
# be read, stops the script.
#
#   FLOW_BUDGET_DEF     routed DEF
#   FLOW_BUDGET_SPEF    SPEF of the corner
#   FLOW_BUDGET_CORNER  slow or fast
#   FLOW_SDC            constraints of mode func
#   FLOW_BUDGET_REPORT  summary written; the full paths go beside it

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file    $::env(FLOW_BUDGET_DEF)
set spef_file   $::env(FLOW_BUDGET_SPEF)
set corner      $::env(FLOW_BUDGET_CORNER)
set sdc_file    $::env(FLOW_SDC)
set report_file $::env(FLOW_BUDGET_REPORT)
set paths_file  [file rootname $report_file].paths.rpt
set scratch_file [file rootname $report_file].scratch.rpt

switch -- $corner {
    slow {
        set delay     max
        set libs      [list $cell_lib]
        foreach master $sram_masters {
            lappend libs [sram_corner_view $master $slow_corner]
        }
    }
    fast {
        set delay     min
        set libs      [list $cell_lib_fast]
        foreach master $sram_masters {
            lappend libs [sram_corner_view $master $sram_fast_corner]
        }
    }
    default {
        error "grade_budget: corner $corner is neither slow nor fast"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [sram_view $master lef]
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# ===============================================================
# Classes
# ===============================================================

# Each class: name, then report_checks arguments whose object lists are
# patterns: -from, -through and -to take pins, ports or clocks as the
# word after the colon says (pins:PATTERN, ports:PATTERN, clock:NAME).
set classes {
    {seg_read        -through pins:u_interp.u_seg*.u_macro/A_DOUT*}
    {seg_inputs      -to pins:u_interp.u_seg*.u_macro/A_*}
    {desc_read       -through pins:u_seq.u_desc.u_macro/A_DOUT*}
    {desc_inputs     -to pins:u_seq.u_desc.u_macro/A_*}
    {cal_read_b      -through pins:u_calib.g_cal*.u_cal*.u_macro/B_DOUT*}
    {cal_inputs_b    -to pins:u_calib.g_cal*.u_cal*.u_macro/B_*}
    {cal_read_a      -through pins:u_calib.g_cal*.u_cal*.u_macro/A_DOUT*}
    {cal_inputs_a    -to pins:u_calib.g_cal*.u_cal*.u_macro/A_*}
    {ts_in           -from ports:ts_*}
    {evt_in          -from ports:evt_in_*}
    {evt_out         -to ports:evt_out_*}
    {dac_out         -to ports:dac_*}
    {axi_in          -from ports:axi_*}
    {axi_out         -to ports:axi_*}
    {irq_out         -to ports:irq}
    {axi_to_core     -from clock:clk_axi -to clock:clk_core}
    {core_to_axi     -from clock:clk_core -to clock:clk_axi}
    {interp_stage1   -to pins:u_interp.stage1_*/D}
    {interp_stage2   -to pins:u_interp.stage2_*/D}
    {interp_stage3   -to pins:u_interp.stage3_*/D}
    {interp_stage4   -to pins:u_interp.stage4_*/D}
    {interp_stage5   -to pins:u_interp.stage5_*/D}
    {interp_stage6   -to pins:u_interp.stage6_*/D}
    {calib_stage1    -to pins:u_calib.stage1_*/D}
    {calib_stage2    -to pins:u_calib.stage2_*/D}
    {calib_stage3    -to pins:u_calib.stage3_*/D}
    {sequencer       -to pins:u_seq.*/D}
    {axi_unit        -to pins:u_axi.*/D}
    {gate_enables    -to pins:*.u_cell/GATE}
    {recovery        -to pins:*/RESET_B}
    {all             }
}

proc class_objects {word} {
    if {![regexp {^(pins|ports|clock):(.+)$} $word -> kind pattern]} {
        error "grade_budget: unread object word $word"
    }
    switch -- $kind {
        pins  { set found [get_pins -quiet $pattern] }
        ports { set found [get_ports -quiet $pattern] }
        clock { set found [get_clocks -quiet $pattern] }
    }
    # The clock pins of an SRAM are its own class boundary, not data pins.
    if {$kind eq "pins"} {
        set found [lmap pin $found {
            if {[regexp {/[AB]_(BIST_)?CLK$} [get_full_name $pin]]} continue
            set pin
        }]
    }
    if {![llength $found]} {
        error "grade_budget: $word matches nothing"
    }
    return $found
}

# Each path of the report gives the launch and capture clock arrivals
# (clock network delay), the data arrival and the slack. The report holds
# one path for each path group, and the worst of them is kept.
proc read_path {text} {
    set worst ""
    foreach block [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
        set clocks {}
        set arrival ""
        set slack ""
        foreach line [split $block \n] {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> increment total]} {
                lappend clocks $increment
            } elseif {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
                set arrival $value
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
                set slack $value
            }
        }
        if {$slack eq "" || $arrival eq "" || ![regexp {Endpoint: (\S+)} $block -> endpoint]} {
            return ""
        }
        # Port paths have no launch or capture tree of their own.
        while {[llength $clocks] < 2} {
            lappend clocks "-"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $arrival {*}[lrange $clocks 0 1] $endpoint]
        }
    }
    return $worst
}

set paths [open $paths_file w]
set out   [open $report_file w]
puts $out "# [file tail $def_file], $corner corner, $delay paths, constraints [file tail $sdc_file]"
puts $out [format "%-14s %9s %9s %9s %9s  %s" class slack_ns arrival launch_clk capture_clk endpoint]
foreach class $classes {
    set name [lindex $class 0]
    set args {}
    foreach {flag word} [lrange $class 1 end] {
        lappend args $flag [class_objects $word]
    }
    # Written to a file and read back, since not every build of the
    # timer lets a variable take a report.
    report_checks -path_delay $delay -group_path_count 1 -digits 3 {*}$args > $scratch_file
    set scratch [open $scratch_file]
    set text [read $scratch]
    close $scratch
    puts $paths "=== $name\n$text"
    set figures [read_path $text]
    if {$figures eq ""} {
        if {[string match "*No paths found*" $text]} {
            error "grade_budget: class $name has no timed path"
        }
        error "grade_budget: unread report for class $name:\n$text"
    }
    lassign $figures slack arrival launch capture endpoint
    puts $out [format "%-14s %9s %9s %9s %9s  %s" $name $slack $arrival $launch $capture $endpoint]
}
close $out
close $paths
file delete $scratch_file
puts "BUDGET [file tail $report_file] written"
