# ---------------------------------------------------------------
# stage_power.tcl  workload power of a layout stage by group
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set report_file $::env(FLOW_POWER_REPORT)
set lines {}

proc fail {message} {
    global report_file
    puts "FAIL stage_power: $message"
    set out [open $report_file w]
    puts $out "FAIL stage_power: $message"
    close $out
    exit 1
}

proc note {line} {
    global lines
    puts $line
    lappend lines $line
}

# Net of a pin, or an empty word for an unconnected one, such as a
# spare cell's
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# ===============================================================
# Views at the typical corner
# ===============================================================

set typ_corner typ_1p20V_25C
set typ_cell_lib $platform_dir/lib/sg13g2_stdcell_$typ_corner.lib

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [sram_view $master lef]
}
read_liberty $typ_cell_lib
foreach master $sram_masters {
    read_liberty [sram_corner_view $master $typ_corner]
}

# Switching power of the nets at ports needs the supply, which the
# cells' Liberty gives as its nominal voltage.
set handle [open $typ_cell_lib]
set head [read $handle 20000]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $head -> supply]} {
    fail "no nom_voltage in $typ_cell_lib"
}

# A stage is read from its database, or from its DEF where the tool
# cannot read the database.
set database $::env(FLOW_POWER_DB)
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
read_sdc $::env(FLOW_SDC)
source $layer_rc_file

# ===============================================================
# Clock network
# ===============================================================

# Cells reached from a clock's source port through buffers, inverters
# and clock gates. The walk stops at register and macro clock pins.
set stops [dict create]
foreach cell [all_registers -cells] {
    dict set stops [get_full_name $cell] 1
}

proc clock_network {} {
    global stops
    set cells [dict create]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [pin_net $source]
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq ""} {
            continue
        }
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            if {[dict exists $stops [get_full_name $cell]]} {
                continue
            }
            dict set cells [get_full_name $cell] $cell
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                lappend nets [pin_net $output]
            }
        }
    }
    return $cells
}

set clock_cells [clock_network]

# The tree is built where a register clock pin hangs on a clock buffer
# or inverter; before that the clocks stay ideal.
set clock_gates 0
set clock_buffers 0
dict for {name cell} $clock_cells {
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        incr clock_buffers
    } else {
        incr clock_gates
    }
}
set tree_sinks 0
foreach pin [all_registers -clock_pins] {
    set net [pin_net $pin]
    if {$net eq ""} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            incr tree_sinks
        }
    }
}
if {$tree_sinks > 0} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks ideal
}

# ===============================================================
# Parasitics
# ===============================================================

set parasitics $::env(FLOW_POWER_PARASITICS)
switch -glob -- $parasitics {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    *.spef         { read_spef $parasitics }
    default        { fail "parasitics '$parasitics' is neither placement, global_routing nor a SPEF file" }
}

# ===============================================================
# Activity
# ===============================================================

set activity $::env(FLOW_POWER_ACTIVITY)
set scope    $::env(FLOW_POWER_SCOPE)
if {![file exists $activity]} {
    fail "no activity file $activity"
}
if {[catch {
    switch -glob -- $activity {
        *.vcd   { read_vcd -nets -scope $scope $activity }
        *.saif  { read_saif -scope $scope $activity }
        default { error "neither VCD nor SAIF" }
    }
} message]} {
    fail "activity $activity not read with scope $scope: $message"
}

# ===============================================================
# Power by group
# ===============================================================

proc group_of {cell} {
    global clock_cells stops
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name]} {
        return clock
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
        return macro
    }
    if {[dict exists $stops $name]} {
        return registers
    }
    return logic
}

set groups {macro clock registers logic}
set members [dict create]
foreach group $groups {
    dict set members $group {}
}
foreach cell [get_cells *] {
    dict lappend members [group_of $cell] $cell
}

# Sums the per-cell figures of one group, in watts.
proc group_power {cells} {
    set sums [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
    if {![llength $cells]} {
        return $sums
    }
    with_output_to_variable text { report_power -instances $cells -format json -digits 6 }
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^\s*"(internal|switching|leakage|total)":\s*([-+0-9.eE]+),?\s*$} $line -> kind value]} {
            dict set sums $kind [expr {[dict get $sums $kind] + $value}]
            if {$kind eq "total"} {
                incr rows
            }
        }
    }
    if {$rows != [llength $cells]} {
        fail "the power report lists $rows of [llength $cells] cells"
    }
    return $sums
}

set power [dict create]
foreach group $groups {
    dict set power $group [group_power [dict get $members $group]]
}

# The timer prices the switching of a net by its driving cell, so a
# net driven by a port is left out of every cell. Before the clock tree
# the clock ports drive every register, so their nets are priced here
# as 0.5 C V^2 times the transition density, in the clock group.
set port_watts 0.0
set port_lines {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [pin_net $source]
        if {$net eq ""} {
            continue
        }
        set capacitance [expr {[get_property $net capacitance] * 1e-12}]
        lassign [get_property $source activity] density duty origin
        set watts [expr {0.5 * $capacitance * $supply * $supply * $density}]
        set port_watts [expr {$port_watts + $watts}]
        lappend port_lines [format "CLOCKNET port=%s pf=%.3f density=%.4g mw=%.3f" [get_full_name $source] \
            [expr {$capacitance * 1e12}] $density [expr {$watts * 1e3}]]
    }
}
set clock_power [dict get $power clock]
dict set clock_power switching [expr {[dict get $clock_power switching] + $port_watts}]
dict set clock_power total [expr {[dict get $clock_power total] + $port_watts}]
dict set power clock $clock_power

# The groups must add up to the timer's own total, less the port nets.
with_output_to_variable design_text { report_power -format json -digits 6 }
if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $design_text -> design_total]} {
    fail "no design total in the power report:\n$design_text"
}
set cell_total 0.0
foreach group $groups {
    set cell_total [expr {$cell_total + [dict get $power $group total]}]
}
set cell_total [expr {$cell_total - $port_watts}]
if {abs($cell_total - $design_total) > 0.005 * abs($design_total)} {
    fail [format "the groups give %.4f mW, the design total is %.4f mW" [expr {$cell_total * 1e3}] \
        [expr {$design_total * 1e3}]]
}

# ===============================================================
# Annotation
# ===============================================================

# Pins by the source of their activity. A pin that the timer gives its
# clock's activity counts, since the workload runs both clocks all
# through. A pin without one of its own counts where its net carries the
# signal of an annotated driver or port, also through buffers and
# inverters, such as those the layout adds. The timer propagates the
# rest through logic.
proc annotated {object} {
    return [expr {[lindex [get_property $object activity] 2] in {saif vcd clock}}]
}

set net_known [dict create]
proc net_known {net} {
    global net_known
    set name [get_full_name $net]
    if {[dict exists $net_known $name]} {
        return [dict get $net_known $name]
    }
    dict set net_known $name 0
    set known 0
    foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
        if {[annotated $port]} {
            set known 1
        }
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        if {[annotated $driver]} {
            set known 1
            continue
        }
        set cell [get_cells -of_objects $driver]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set input [get_pins -of_objects $cell -filter "direction==input"]
            if {[llength $input] == 1 && [pin_net $input] ne "" && [net_known [pin_net $input]]} {
                set known 1
            }
        }
    }
    dict set net_known $name $known
    return $known
}

set from_pin 0
set from_net 0
set all_pins 0
foreach pin [get_pins *] {
    incr all_pins
    if {[annotated $pin]} {
        incr from_pin
        continue
    }
    set net [pin_net $pin]
    if {$net ne "" && [net_known $net]} {
        incr from_net
    }
}
if {$all_pins == 0} {
    fail "the design has no pins"
}
set share [expr {100.0 * ($from_pin + $from_net) / $all_pins}]
set least_share $::env(FLOW_POWER_MIN_ANNOTATED)

# Buffers and inverters whose two pins both take the file's activity
# must carry one signal. The netlist of another synthesis shares most
# cell names with this one, but not their functions, and fails here.
# The floor of 1e5 transitions a second, some ten in the workload, takes
# in the pins that leave the unknown state at reset a transition apart.
set density_floor 1e5
set paired 0
set agreeing 0
foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -of_objects $cell]
    set inverting [get_property $lib_cell is_inverter]
    if {!$inverting && ![get_property $lib_cell is_buffer]} {
        continue
    }
    set input  [get_pins -of_objects $cell -filter "direction==input"]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    if {[llength $input] != 1 || [llength $output] != 1} {
        continue
    }
    lassign [get_property $input activity] input_density input_duty input_origin
    lassign [get_property $output activity] output_density output_duty output_origin
    if {$input_origin ni {saif vcd} || $output_origin ni {saif vcd}} {
        continue
    }
    incr paired
    set expected [expr {$inverting ? 1.0 - $input_duty : $input_duty}]
    if {abs($output_duty - $expected) <= 0.02
        && abs($output_density - $input_density) <= 0.02 * $input_density + $density_floor} {
        incr agreeing
    }
}
set agreement [expr {$paired ? 100.0 * $agreeing / $paired : 0.0}]
set least_agreement 95

# ===============================================================
# Report
# ===============================================================

report_power

note "STAGE db=$database corner=$typ_corner parasitics=$parasitics clocks=$clocks clock_buffers=$clock_buffers clock_gates=$clock_gates"
note "ACTIVITY file=$activity scope=$scope"
note [format "ANNOTATED pins=%d nets=%d of=%d share=%.1f least=%s" $from_pin $from_net $all_pins \
    $share $least_share]
set total 0.0
set leakage 0.0
foreach group $groups {
    set sums [dict get $power $group]
    note [format "POWER group=%-9s mw=%7.3f internal_mw=%7.3f switching_mw=%7.3f leakage_mw=%.4f cells=%d" \
        $group [expr {[dict get $sums total] * 1e3}] [expr {[dict get $sums internal] * 1e3}] \
        [expr {[dict get $sums switching] * 1e3}] [expr {[dict get $sums leakage] * 1e3}] \
        [llength [dict get $members $group]]]
    set total [expr {$total + [dict get $sums total]}]
    set leakage [expr {$leakage + [dict get $sums leakage]}]
}
note [format "POWER total mw=%7.3f" [expr {$total * 1e3}]]
note [format "POWER leakage mw=%7.4f" [expr {$leakage * 1e3}]]
foreach line $port_lines {
    note $line
}
note [format "CONSISTENT cells=%d of=%d share=%.1f least=%s" $agreeing $paired $agreement $least_agreement]

set out [open $report_file w]
puts $out [join $lines \n]
set faults {}
if {$share < $least_share} {
    lappend faults [format "%.1f %% of the pins annotated, under %s %%" $share $least_share]
}
if {$paired == 0} {
    lappend faults "no buffer or inverter has the file's activity on both pins, so the netlists are not compared"
} elseif {$agreement < $least_agreement} {
    lappend faults [format "%.1f %% of %d annotated buffers and inverters agree with their inputs, under %s %%" \
        $agreement $paired $least_agreement]
}
foreach fault $faults {
    puts $out "FAIL stage_power: $fault"
    puts "FAIL stage_power: $fault"
}
close $out
if {[llength $faults]} {
    exit 1
}
