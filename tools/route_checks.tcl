# ---------------------------------------------------------------
# route_checks.tcl  router's own checks of the routed awg layout
# ---------------------------------------------------------------

# Violations that the router's checker counts, written to a report, and
# faults of the wiring by metal alone (opens, dead ends, rings)
proc routed_faults {report_file} {
    with_output_to_variable text {
        detailed_route -check_only -output_drc $report_file
    }
    if {![regexp {Number of violations = ([0-9]+)} $text -> violations]} {
        error "routed_faults: no violation count from the router's check:\n$text"
    }
    set wiring [check_wiring]
    return [dict create violations $violations wiring $wiring]
}

# Nets of the faults that the wiring check lists, one line a fault as
# KIND NET LAYER (X, Y). Every fault that it counts must be read.
proc wiring_fault_nets {} {
    set nets [dict create]
    foreach fault [wiring_faults] {
        lassign $fault net x y
        dict set nets [$net getName] $net
    }
    return [dict values $nets]
}

# The same faults as {net x y}, with the place in um
proc wiring_faults {} {
    with_output_to_variable text {
        set count [check_wiring -verbose]
    }
    set block  [ord::get_db_block]
    set faults {}
    foreach line [split $text \n] {
        if {![regexp {^([A-Z][a-z]+(?: [a-z]+)*) (\S+) (\S+) \((-?[0-9.]+), (-?[0-9.]+)\)$} $line -> kind name layer x y]} {
            continue
        }
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            error "wiring_faults: no net $name in the fault line: $line"
        }
        lappend faults [list $net $x $y]
    }
    if {[llength $faults] != $count} {
        error "wiring_faults: the wiring check counts $count faults, [llength $faults] were read:\n$text"
    }
    return $faults
}
