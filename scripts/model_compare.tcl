# ---------------------------------------------------------------
# model_compare.tcl  awg port slack, Liberty model against flat
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set view_dir    $::env(FLOW_VIEW_DIR)
set corner      $::env(FLOW_VIEW_CORNER)
set mode        $::env(FLOW_VIEW_MODE)
set run         $::env(FLOW_COMPARE)
set sdc         $::env(FLOW_SDC)
set compare_dir $view_dir/compare
file mkdir $compare_dir

# The func model and its results keep the corner's name alone, and a test
# mode's carry the mode in front of it.
if {$mode eq "func"} {
    set stem $corner
} elseif {$mode in {shift capture}} {
    set stem ${mode}_$corner
} else {
    error "model_compare: no mode $mode"
}

if {$corner eq $slow_corner} {
    set corner_cell_lib $cell_lib
    set sram_corner     $slow_corner
} elseif {$corner eq $fast_corner} {
    set corner_cell_lib $cell_lib_fast
    set sram_corner     $sram_fast_corner
} else {
    error "model_compare: $corner is neither $slow_corner nor $fast_corner"
}

# Port groups by interface, and one input of each clock whose path shows
# where that clock's budgets start
set port_groups {
    timestamp {ts_value[*] ts_strobe}
    event_in  {evt_in_data[*] evt_in_valid}
    event_out {evt_out_data[*] evt_out_valid}
    dac       {dac_code[*] dac_channel[*] dac_valid}
    axi_in    {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
               axi_araddr[*] axi_arvalid axi_rready}
    axi_out   {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*]
               axi_rvalid irq}
    scan_in   {scan_in[*]}
    scan_out  {scan_out[*]}
    test      {scan_en test_mode}
}
set budget_inputs {clk_core ts_strobe clk_axi axi_awvalid}
set clock_ports   {clk_core clk_axi}

# The resets are bounded by a maximum delay that ignores clock latency,
# while a model's arcs stand against its clock pins, so the two runs read
# them differently and they are left out of the comparison.
set reset_ports   {rst_core_n rst_axi_n}

# An input must agree within this much either way, and an output may read
# only pessimistic. The model cannot credit the clock path that a port's
# register shares with the budget's reference register, so outputs read 5
# to 70 ps pessimistic.
set input_tolerance 0.010

# Inputs that miss the tolerance in a released model, which cannot change,
# are listed with a bound of their own as CORNER:PORT:CHECK:BOUND. Each is
# reported as a miss, and the run fails if the port goes past its bound or
# no longer needs the entry.
set listed_misses {}
if {[info exists ::env(FLOW_COMPARE_LISTED)]} {
    foreach entry $::env(FLOW_COMPARE_LISTED) {
        set fields [split $entry :]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
            error "model_compare: listed miss '$entry' is not CORNER:PORT:CHECK:BOUND"
        }
        lassign $fields listed_corner listed_port listed_check listed_bound
        if {$listed_corner eq $corner} {
            dict set listed_misses "$listed_port $listed_check" $listed_bound
        }
    }
}

# A count, with the names where there are any
proc listing {items} {
    return [expr {[llength $items] ? "[llength $items] ([join $items {, }])" : 0}]
}

# Worst setup and hold slack at each port, or an empty word where no
# path of that check passes it
proc port_slacks {} {
    global port_groups clock_ports reset_ports
    set slacks {}
    foreach {group patterns} $port_groups {
        foreach port [get_ports $patterns] {
            set row [list $group]
            foreach property {slack_max slack_min} {
                set slack [get_property $port $property]
                lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}]
            }
            dict set slacks [get_full_name $port] $row
        }
    }

    # Every signal port is in a group, the clocks and resets aside. The
    # physical netlist also has the supply ports, which are neither input
    # nor output.
    set left {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ni {input output}} {
            continue
        }
        if {![dict exists $slacks $name] && $name ni $clock_ports && $name ni $reset_ports} {
            lappend left $name
        }
    }
    if {[llength $left]} {
        error "model_compare: ports in no group: [join $left {, }]"
    }
    return $slacks
}

switch $run {
    flat {
        # ===========================================================
        # Flat block from the hand-off netlist and parasitics
        # ===========================================================

        read_lef $tech_lef
        read_lef $cell_lef
        foreach master $sram_masters {
            read_lef [sram_view $master lef]
        }
        read_liberty $corner_cell_lib
        foreach master $sram_masters {
            read_liberty [sram_corner_view $master $sram_corner]
        }
        read_verilog $view_dir/awg_physical.v
        link_design awg
        set ::clock_tree_built 1
        read_sdc $sdc
        read_spef $view_dir/awg_$corner.spef

        # The budgets start at the late arrival of one register near the
        # clock's mean for setup, and at its early arrival for hold.
        set out [open $compare_dir/flat_$stem.txt.tmp w]
        foreach {clock port} $budget_inputs {
            set starts {}
            foreach delay {max min} {
                with_output_to_variable text {
                    report_checks -from [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 4
                }
                if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $text -> budget time]} {
                    error "model_compare: no input delay in the $delay path from $port:\n$text"
                }
                lappend starts [expr {$time - $budget}]
            }
            puts $out [list start $clock {*}$starts [mean_clock_arrival $clock]]
        }
        dict for {port row} [port_slacks] {
            puts $out [list port $port {*}$row]
        }
        close $out
        file rename -force $compare_dir/flat_$stem.txt.tmp $compare_dir/flat_$stem.txt
    }

    model {
        # ===========================================================
        # The Liberty model in a top of its own
        # ===========================================================

        set in [open $compare_dir/flat_$stem.txt r]
        set flat_slacks {}
        set starts {}
        while {[gets $in line] >= 0} {
            switch [lindex $line 0] {
                start   { dict set starts [lindex $line 1] [lrange $line 2 end] }
                port    { dict set flat_slacks [lindex $line 1] [lrange $line 2 end] }
                default { error "model_compare: unread line in flat_$stem.txt: $line" }
            }
        }
        close $in

        # The top has the block's ports and one instance of the model.
        set in [open $view_dir/awg.v r]
        set declarations {}
        set names {}
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
                lappend declarations "  $direction $range$name;"
                lappend names $name
            } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
                break
            }
        }
        close $in
        set out [open $compare_dir/awg_top.v w]
        puts $out "module awg_top ([join $names {, }]);"
        puts $out [join $declarations \n]
        puts $out "  awg u_awg ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
        puts $out "endmodule"
        close $out

        read_liberty $corner_cell_lib
        read_liberty $view_dir/awg_$stem.lib
        read_verilog $compare_dir/awg_top.v
        link_design awg_top

        # The model hides the block's registers behind its clock pin, so
        # each budget is moved by the register arrival that the flat run
        # counts it from: inputs by the late arrival for setup and the
        # early one for hold, outputs the other way round.
        foreach {command sign} {set_input_delay 1 set_output_delay -1} {
            rename ::$command ::block_$command
            proc ::$command {args} [string map [list @COMMAND $command @SIGN $sign] {
                set clock  [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
                set side   [expr {"-max" in $args ? "max" : ("-min" in $args ? "min" : "")}]
                set budget [lsearch -regexp $args {^-?[0-9.]+$}]
                if {$side eq "" || $budget < 0 || ![dict exists $::starts $clock]} {
                    error "model_compare: @COMMAND $args names no clock of the flat run, or no -max or -min"
                }
                lassign [dict get $::starts $clock] late early
                set start [expr {($side eq "max") == (@SIGN > 0) ? $late : $early}]
                lset args $budget [expr {[lindex $args $budget] + @SIGN * $start}]
                ::block_@COMMAND {*}$args
            }]
        }
        set ::clock_tree_built 1
        read_sdc $sdc

        # ===========================================================
        # Comparison
        # ===========================================================

        set model_slacks [port_slacks]
        set rows             {}
        set unmatched        {}
        set beyond           {}
        set worst            {}
        set most_pessimistic {}
        set over             {}
        set unneeded         {}
        foreach {group patterns} $port_groups {
            foreach check {setup hold} index {1 2} {
                set flat_worst  ""
                set model_worst ""
                set worst_port  ""
                set differences {}
                dict for {port row} $flat_slacks {
                    if {[lindex $row 0] ne $group} {
                        continue
                    }
                    set flat  [lindex $row $index]
                    set model [lindex [dict get $model_slacks $port] $index]
                    if {($flat eq "") != ($model eq "")} {
                        lappend unmatched "$port $check (flat '$flat', model '$model')"
                        continue
                    }
                    if {$flat eq ""} {
                        continue
                    }
                    set difference [expr {$model - $flat}]
                    lappend differences $difference
                    if {$flat_worst eq "" || $flat < $flat_worst} {
                        set flat_worst $flat
                        set worst_port $port
                    }
                    if {$model_worst eq "" || $model < $model_worst} {
                        set model_worst $model
                    }

                    # Margin to the limit, which is least at the worst port
                    if {[get_property [get_ports $port] direction] eq "input"} {
                        set bound  $input_tolerance
                        set limit  [format "more than %.3f ns from flat" $input_tolerance]
                        if {[dict exists $listed_misses "$port $check"]} {
                            set bound [dict get $listed_misses "$port $check"]
                            set limit [format "more than its listed %.3f ns from flat" $bound]
                            if {abs($difference) > $input_tolerance} {
                                lappend over [format "%s %s %+.4f" $port $check $difference]
                            } else {
                                lappend unneeded "$port $check"
                            }
                        }
                        set margin [expr {$bound - abs($difference)}]
                    } else {
                        set margin [expr {-$difference}]
                        set limit  "optimistic"
                    }
                    set entry [list $margin $port $check $flat $model $difference $limit]
                    if {$margin < 0} {
                        lappend beyond $entry
                    }
                    if {![llength $worst] || $margin < [lindex $worst 0]} {
                        set worst $entry
                    }
                    if {![llength $most_pessimistic] || $difference < [lindex $most_pessimistic 5]} {
                        set most_pessimistic $entry
                    }
                }
                if {![llength $differences]} {
                    continue
                }
                lappend rows [format "%-10s  %-7s  %-16s  %-5s  %9.3f  %10.3f  %+10.3f  %5d  %+7.3f to %+7.3f  %s" \
                    $group $mode $corner $check $flat_worst $model_worst [expr {$model_worst - $flat_worst}] \
                    [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
                    $worst_port]
            }
        }
        if {![llength $worst]} {
            error "model_compare: no port timed in both runs"
        }

        set out [open $compare_dir/model_$stem.txt.tmp w]
        lassign [dict get $starts clk_core] core_late core_early core_mean
        lassign [dict get $starts clk_axi] axi_late axi_early axi_mean
        puts $out [format "Budgets from register arrivals in mode %s at %s: clk_core late %.3f early %.3f mean %.3f,\
            clk_axi late %.3f early %.3f mean %.3f ns" $mode $corner $core_late $core_early $core_mean \
            $axi_late $axi_early $axi_mean]
        puts $out ""
        puts $out [format "%-10s  %-7s  %-16s  %-5s  %9s  %10s  %10s  %5s  %-20s  %s" \
            "Group" "Mode" "Corner" "Check" "Flat (ns)" "Model (ns)" "Difference" "Ports" "Per port (ns)" \
            "Worst flat port"]
        puts $out [join $rows \n]
        puts $out ""
        lassign $worst margin port check flat model difference limit
        set summary [format "Worst port in mode %s at %s: %s %s, flat %.4f, model %.4f, difference %+.4f ns,\
            %.4f ns from reading %s" $mode $corner $port $check $flat $model $difference $margin $limit]
        puts $out $summary
        lassign $most_pessimistic margin port check flat model difference limit
        puts $out [format "Most pessimistic port: %s %s, flat %.4f, model %.4f, difference %+.4f ns" \
            $port $check $flat $model $difference]
        puts $out "Listed misses, inputs over [format %.3f $input_tolerance] ns from flat within their own bound:\
            [listing $over]"
        set left_out "Not compared: [join $reset_ports {, }], whose bound is a maximum delay that ignores clock\
            latency, which flat timing and a model clocked at its pins read differently"
        puts $out $left_out
        puts $out ""
        close $out
        puts "VIEWS compare: $summary"
        puts "VIEWS compare: $left_out"

        if {[llength $unmatched]} {
            foreach item $unmatched {
                puts "FAIL model_compare $stem: timed in one run only: $item"
            }
            error "model_compare: [llength $unmatched] port checks timed in one run only"
        }
        foreach item $over {
            puts "MISS model_compare $stem: $item ns, listed"
        }
        set seen $unneeded
        foreach item $over {
            lappend seen [join [lrange $item 0 1]]
        }
        set stale $unneeded
        foreach key [dict keys $listed_misses] {
            if {$key ni $seen} {
                lappend stale $key
            }
        }
        if {[llength $stale]} {
            foreach item $stale {
                puts "FAIL model_compare $stem: listed miss $item is not over [format %.3f $input_tolerance] ns here"
            }
            error "model_compare: [llength $stale] listed misses no longer needed"
        }
        if {[llength $beyond]} {
            foreach entry [lsort -real -index 0 $beyond] {
                lassign $entry margin port check flat model difference limit
                puts [format "FAIL model_compare %s: %s %s reads %s, flat %.4f, model %.4f, difference %+.4f ns" \
                    $stem $port $check $limit $flat $model $difference]
            }
            error "model_compare: [llength $beyond] port checks beyond their limit"
        }
        file rename -force $compare_dir/model_$stem.txt.tmp $compare_dir/model_$stem.txt
    }

    default {
        error "model_compare: no run $run"
    }
}
