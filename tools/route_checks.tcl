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
