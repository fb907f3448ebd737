# ---------------------------------------------------------------
# check_views.tcl  hand-off views of awg read back by their tools
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set view_dir $::env(FLOW_VIEW_DIR)
lassign [split $::env(FLOW_CHECK_VIEW) :] view corner mode
set failed 0

proc verdict {name ok text} {
    global view failed
    if {$ok} {
        puts "PASS $view $name: $text"
    } else {
        incr failed
        puts "FAIL $view $name: $text"
    }
}

# Stops the session on a view that could not be read, since every later
# step would only repeat the fault.
proc unreadable {name message} {
    global view
    puts "FAIL $view $name: the tool refused it ([lindex [split $message \n] 0])"
    error "check_views: the $view view could not be read"
}

# Ports and their directions from the module header of the netlist
proc netlist_ports {file} {
    set in [open $file r]
    set ports {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
            if {$range eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_|endmodule)} $line]} {
            break
        }
    }
    close $in
    if {![dict size $ports]} {
        error "check_views: no ports in the header of $file"
    }
    return $ports
}

# A count, with the first few names where there are any
proc listing {items} {
    if {![llength $items]} {
        return 0
    }
    set shown [join [lrange $items 0 4] ", "]
    return "[llength $items] ($shown[expr {[llength $items] > 5 ? ", ..." : ""}])"
}

proc corner_views {corner} {
    global cell_lib cell_lib_fast slow_corner fast_corner sram_fast_corner
    if {$corner eq $slow_corner} {
        return [list $cell_lib $slow_corner]
    } elseif {$corner eq $fast_corner} {
        return [list $cell_lib_fast $sram_fast_corner]
    }
    error "check_views: $corner is neither $slow_corner nor $fast_corner"
}

lassign $die_size die_width die_height
set tolerance 0.005
set ports [netlist_ports $view_dir/awg.v]

# Outputs that the logic holds constant and inputs that it never reads,
# as the sign-off configuration lists them. The model has no arcs on them.
# The resets have no hold arc, because the constraints drop the hold check
# of the asynchronous inputs.
set untimed_ports {axi_bresp[0] axi_rresp[0] axi_awaddr[0] axi_awaddr[1] axi_araddr[0] axi_araddr[1]}
set untimed_arcs  {{rst_core_n hold} {rst_axi_n hold}}

# Test controls that each mode holds by case analysis, which must have no
# arc at all, and the clock of each reset's domain
set case_ports {
    func    {scan_en test_mode}
    shift   {scan_en test_mode}
    capture {test_mode}
}
set reset_clocks {rst_core_n clk_core rst_axi_n clk_axi}

switch $view {
    lef {
        # ===========================================================
        # Abstract in the layout tool
        # ===========================================================

        read_lef $tech_lef
        if {[catch {read_lef $view_dir/awg.lef} message]} {
            unreadable read $message
        }
        set master [[ord::get_db] findMaster awg]
        if {$master eq "NULL"} {
            unreadable read "no macro awg in $view_dir/awg.lef"
        }
        set micron [[ord::get_db_tech] getDbUnitsPerMicron]
        set width  [expr {double([$master getWidth]) / $micron}]
        set height [expr {double([$master getHeight]) / $micron}]
        verdict class [expr {[$master getType] eq "BLOCK"}] "[$master getType]"
        verdict size [expr {abs($width - $die_width) < $tolerance && abs($height - $die_height) < $tolerance}] \
            "$width x $height um, die $die_width x $die_height um"

        # Signal pins against the netlist's ports, with their layer and edge
        set found     {}
        set misplaced {}
        set layers    {}
        set supplies  {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set boxes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend boxes [list [[$box getTechLayer] getName] \
                        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
                        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
                }
            }
            foreach box $boxes {
                dict set layers [lindex $box 0] 1
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict set supplies $name [list [$mterm getSigType] $boxes]
                continue
            }
            dict set found $name [string tolower [$mterm getIoType]]
            set side ""
            foreach {pattern edge} $pin_sides {
                if {[string match $pattern $name]} {
                    set side $edge
                    break
                }
            }
            set layer [expr {$side in {west east} ? $pin_layer_west_east : $pin_layer_north_south}]
            foreach box $boxes {
                lassign $box box_layer x0 y0 x1 y1
                set on_edge [dict create west [expr {$x0 < $tolerance}] east [expr {$x1 > $die_width - $tolerance}] \
                    south [expr {$y0 < $tolerance}] north [expr {$y1 > $die_height - $tolerance}]]
                if {$side eq "" || $box_layer ne $layer || ![dict get $on_edge $side]} {
                    lappend misplaced "$name ($box_layer at $x0 $y0, planned $side on $layer)"
                }
            }
            if {![llength $boxes]} {
                lappend misplaced "$name (no shape)"
            }
        }
        set missing [lmap port [dict keys $ports] { if {[dict exists $found $port]} continue; set port }]
        set extra   [lmap pin [dict keys $found] { if {[dict exists $ports $pin]} continue; set pin }]
        set turned  [lmap pin [dict keys $found] {
            if {![dict exists $ports $pin] || [dict get $ports $pin] eq [dict get $found $pin]} continue
            set pin
        }]
        verdict pins [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] \
            "[dict size $found] signal pins for [dict size $ports] ports, missing [listing $missing],\
             extra [listing $extra], of another direction [listing $turned]"
        verdict "pin layers" [expr {![llength $misplaced]}] \
            "pins off their layer or edge [listing $misplaced]"

        # Supply pins on the top supply layer alone
        set straps {}
        foreach {name use} {VDD POWER VSS GROUND} {
            if {![dict exists $supplies $name]} {
                lappend straps "$name missing"
                continue
            }
            lassign [dict get $supplies $name] kind boxes
            set off [lsearch -all -inline -not -index 0 $boxes $top_supply_layer]
            if {$kind ne $use || ![llength $boxes] || [llength $off]} {
                lappend straps "$name $kind with [llength $boxes] shapes, [llength $off] off $top_supply_layer"
            }
        }
        verdict supplies [expr {![llength $straps] && [dict size $supplies] == 2}] \
            "supply pins [join [dict keys $supplies] {, }], faults [listing $straps]"

        # Obstructions over the whole die on the block's layers, none above
        set covered {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            dict set layers $layer 1
            set x0 [expr {double([$box xMin]) / $micron}]
            set y0 [expr {double([$box yMin]) / $micron}]
            set x1 [expr {double([$box xMax]) / $micron}]
            set y1 [expr {double([$box yMax]) / $micron}]
            if {$x0 < $tolerance && $y0 < $tolerance && $x1 > $width - $tolerance && $y1 > $height - $tolerance} {
                dict set covered $layer 1
            }
        }
        lassign [split $signal_layers -] low_layer high_layer
        set wanted [lrange $track_layers [lsearch $track_layers $low_layer] [lsearch $track_layers $high_layer]]
        lappend wanted $top_supply_layer
        set open [lmap layer $wanted { if {[dict exists $covered $layer]} continue; set layer }]
        verdict obstructions [expr {![llength $open]}] \
            "closed over the die [join [lsort [dict keys $covered]] {, }], open [listing $open]"

        set chip_layers [lmap layer [dict keys $layers] { if {$layer in $wanted} continue; set layer }]
        verdict "chip layers" [expr {![llength $chip_layers]}] \
            "layers used beyond [join $wanted {, }]: [listing $chip_layers]"
    }

    liberty {
        # ===========================================================
        # Model in the timing tool
        # ===========================================================

        # The func models keep the corner's name alone, and a test mode's
        # carry the mode in the file and library name.
        set model_mode [expr {$mode eq "" ? "func" : $mode}]
        if {$model_mode eq "func"} {
            set library awg_$corner
        } elseif {$model_mode in {shift capture}} {
            set library awg_${model_mode}_$corner
        } else {
            error "check_views: no mode $mode"
        }
        set file $view_dir/$library.lib
        if {[catch {read_liberty $file} message]} {
            unreadable read $message
        }
        set cell [lindex [get_lib_cells -quiet $library/awg] 0]
        if {$cell eq ""} {
            unreadable read "no cell awg in library $library of $file"
        }

        # The library's own corner, taken from the first cell library that
        # the model's session read
        set in [open $file r]
        set head [read $in 4000]
        close $in
        set voltage     [expr {[regexp {nom_voltage\s*:\s*([-0-9.]+)} $head -> value] ? $value : "none"}]
        set temperature [expr {[regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> value] ? $value : "none"}]
        regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts fraction minus degrees
        set planned_voltage     "$volts.$fraction"
        set planned_temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
        verdict corner [expr {$voltage ne "none" && $temperature ne "none" &&
                              abs($voltage - $planned_voltage) < 1e-6 && abs($temperature - $planned_temperature) < 1e-6}] \
            "$voltage V, $temperature C, planned $planned_voltage V, $planned_temperature C"

        set area [get_property $cell area]
        verdict area [expr {abs($area - $die_width * $die_height) < 1.0}] \
            [format "%.1f um2, die %.1f um2" $area [expr {$die_width * $die_height}]]

        # Pins against the netlist's ports
        set pins {}
        foreach pin [get_lib_pins -quiet $library/awg/*] {
            set direction [get_property $pin direction]
            if {$direction in {input output inout}} {
                dict set pins [get_name $pin] $direction
            }
        }
        set missing [lmap port [dict keys $ports] { if {[dict exists $pins $port]} continue; set port }]
        set extra   [lmap pin [dict keys $pins] { if {[dict exists $ports $pin]} continue; set pin }]
        verdict pins [expr {![llength $missing] && ![llength $extra]}] \
            "[dict size $pins] pins for [dict size $ports] ports, missing [listing $missing], extra [listing $extra]"

        set clocks {}
        set unloaded {}
        foreach {name direction} $pins {
            if {$direction ne "input"} {
                continue
            }
            set pin [lindex [get_lib_pins $library/awg/$name] 0]
            if {[get_property $pin is_clock]} {
                lappend clocks $name
            }
            if {!([get_property $pin capacitance] > 0)} {
                lappend unloaded $name
            }
        }
        verdict clocks [expr {[lsort $clocks] eq {clk_axi clk_core}}] "clock pins [join [lsort $clocks] {, }]"
        verdict capacitance [expr {![llength $unloaded]}] \
            "inputs without capacitance [listing $unloaded]"

        # Arcs: setup and hold of every input that the mode leaves free,
        # against a clock, clock to output of every output
        set held      [dict get $case_ports $model_mode]
        set roles     {}
        set held_arcs {}
        foreach arc_set [$cell timing_arc_sets] {
            set from [get_name [$arc_set from]]
            set to   [get_name [$arc_set to]]
            set role [$arc_set role]
            if {$from in $clocks} {
                dict lappend roles $to [list $from $role]
            }
            if {$from in $held || $to in $held} {
                lappend held_arcs "$from to $to $role"
            }
        }
        set lacking {}
        foreach {name direction} $pins {
            if {$name in $clocks || $name in $untimed_ports || $name in $held} {
                continue
            }
            if {$model_mode ne "func" && [dict exists $reset_clocks $name]} {
                continue
            }
            set found [lmap arc [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}] { lindex $arc 1 }]
            if {$direction eq "input"} {
                foreach role {setup hold} {
                    if {$role ni $found && [list $name $role] ni $untimed_arcs} {
                        lappend lacking "$name $role"
                    }
                }
            } elseif {"Reg Clk to Q" ni $found} {
                lappend lacking "$name clock to output"
            }
        }
        verdict arcs [expr {![llength $lacking]}] \
            "[dict size $roles] pins with clocked arcs, arcs missing [listing $lacking]"
        verdict "case ports" [expr {![llength $held_arcs]}] \
            "ports held in mode $model_mode [join $held {, }], arcs on them [listing $held_arcs]"

        # In the test modes each reset carries the bound of its release as
        # a recovery arc against its own domain's clock, and no other check.
        if {$model_mode ne "func"} {
            set faults {}
            set bounds {}
            dict for {name clock} $reset_clocks {
                set arcs [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
                if {[list $clock recovery] ni $arcs} {
                    lappend faults "$name no recovery against $clock"
                }
                foreach arc $arcs {
                    if {[lindex $arc 1] ne "recovery"} {
                        lappend faults "$name [lindex $arc 1] against [lindex $arc 0]"
                    } else {
                        lappend bounds "$name [lindex $arc 0]"
                    }
                }
            }
            verdict resets [expr {![llength $faults]}] \
                "recovery arcs [join $bounds {, }], faults [listing $faults]"

            # Every recovery arc holds the bound that the mode's hand-off
            # constraints give the resets, the maximum delay from them with
            # no end named. From release 1.9 a second one runs from
            # rst_core_n to the three readies.
            set in  [open $view_dir/awg_$model_mode.sdc r]
            set sdc [read $in]
            close $in
            set command ""
            foreach {match body} [regexp -all -inline \
                    {set_max_delay -ignore_clock_latency\\\n((?:[^\n]*\\\n)*[^\n]*)} $sdc] {
                if {[string first "-to " $body] < 0} {
                    set command $body
                    break
                }
            }
            if {$command eq "" || ![regexp {([0-9.]+)\s*$} $command -> bound]} {
                error "check_views: no reset bound in awg_$model_mode.sdc"
            }
            set in   [open $file r]
            set text [read $in]
            close $in
            set values {}
            set wrong  {}
            dict for {name clock} $reset_clocks {
                if {[string first "{$name}" $command] < 0} {
                    lappend wrong "$name not bound in awg_$model_mode.sdc"
                }
                if {![regexp "    pin\\(\"$name\"\\) \\{(.*?)\n    \\}" $text -> body]} {
                    error "check_views: no pin $name in the text of $file"
                }
                foreach {match value} [regexp -all -inline \
                        {timing_type : recovery_rising;\s*rise_constraint\(\w+\) \{\s*values\("([^"]*)"\)} $body] {
                    lappend values $value
                    if {![string is double -strict $value] || abs($value - $bound) > 1e-4} {
                        lappend wrong "$name recovery $value"
                    }
                }
            }
            verdict "reset bound" [expr {[llength $values] && ![llength $wrong]}] \
                "[llength $values] recovery values against the bound of $bound ns, faults [listing $wrong]"
        }
    }

    netlist {
        # ===========================================================
        # Netlists linked against the cells and SRAMs
        # ===========================================================

        read_lef $tech_lef
        read_lef $cell_lef
        foreach master $sram_masters {
            read_lef [sram_view $master lef]
        }
        read_liberty $cell_lib
        foreach master $sram_masters {
            read_liberty [sram_view $master lib]
        }
        set physical_only {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                    lappend physical_only [$master getName]
                }
            }
        }
        if {[catch {read_verilog $view_dir/awg.v; link_design awg} message]} {
            unreadable read $message
        }
        set counts {}
        foreach inst [get_cells *] {
            dict incr counts [get_property $inst ref_name]
        }
        set srams    [tcl::mathop::+ 0 {*}[lmap master $sram_masters { expr {[dict exists $counts $master] ? [dict get $counts $master] : 0} }]]
        set physical [tcl::mathop::+ 0 {*}[lmap master $physical_only { expr {[dict exists $counts $master] ? [dict get $counts $master] : 0} }]]
        set total    [tcl::mathop::+ 0 {*}[dict values $counts]]
        verdict link [expr {$total > 0}] "awg.v linked, $total instances, $srams SRAMs"
        verdict "physical cells" [expr {$physical == 0}] "$physical physical-only instances in awg.v"

        set roles [dict values $macro_roles]
        verdict srams [expr {$srams == [llength [lsearch -all -glob [lmap role $roles { lindex $role 0 }] RM_*]]}] \
            "$srams SRAM instances for [llength $roles] roles of the floorplan"
    }

    parasitics {
        # ===========================================================
        # Physical netlist and parasitics in the timing tool
        # ===========================================================

        lassign [corner_views $corner] corner_cell_lib sram_corner
        read_lef $tech_lef
        read_lef $cell_lef
        foreach master $sram_masters {
            read_lef [sram_view $master lef]
        }
        read_liberty $corner_cell_lib
        foreach master $sram_masters {
            read_liberty [sram_corner_view $master $sram_corner]
        }
        if {[catch {read_verilog $view_dir/awg_physical.v; link_design awg} message]} {
            unreadable netlist $message
        }
        set ::clock_tree_built 1
        if {[catch {read_sdc $view_dir/$mode.sdc} message]} {
            unreadable sdc $message
        }
        if {[catch {read_spef $view_dir/awg_$corner.spef} message]} {
            unreadable read $message
        }

        # A driver whose net has no load and no wire, such as an unused
        # SRAM output, has nothing to annotate.
        with_output_to_variable text { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
            ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
            error "check_views: unread annotation report:\n$text"
        }
        set loaded {}
        set open   0
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                error "check_views: unannotated driver $name not found"
            }
            set net [get_nets -quiet -of_objects $pin]
            set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                                              [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
            if {$loads} {
                lappend loaded $name
            } else {
                incr open
            }
        }
        verdict annotation [expr {![llength $loaded] && $partial == 0}] \
            "loaded drivers unannotated [listing $loaded], $partial partly, $open drivers without load or wire"

        with_output_to_variable setup { report_checks -path_delay max -format slack_only -digits 3 }
        with_output_to_variable hold  { report_checks -path_delay min -format slack_only -digits 3 }
        set slacks {}
        foreach {check text} [list setup $setup hold $hold] {
            set worst {}
            foreach line [split $text \n] {
                if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
                    lappend worst $slack
                }
            }
            if {![llength $worst]} {
                error "check_views: no $check slack in mode $mode:\n$text"
            }
            lappend slacks "$check [tcl::mathfunc::min {*}$worst]"
        }
        puts "VIEWS parasitics $corner $mode: [join $slacks {, }] ns"
    }

    default {
        error "check_views: no view $view"
    }
}

if {$failed} {
    error "check_views: $failed failures in the $view view"
}
puts "VIEWS [string trim "$view $corner $mode"]: read back"
