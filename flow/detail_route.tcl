# ---------------------------------------------------------------
# detail_route.tcl  detailed routing and antenna repair
# ---------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set route_dir $::env(FLOW_ROUTE)

load_corner_stage $route_dir 7_groute

set_routing_layers -signal $signal_layers
set_thread_count $thread_count

# ===============================================================
# Detailed routing
# ===============================================================

detailed_route -verbose 1 -output_drc $route_dir/8_route.drc.rpt

# ===============================================================
# Antennas
# ===============================================================

# A net that the router left over the ratio gets a diode and is routed
# again, once. What is left after that stays in the report.
set antenna_nets [check_antennas -report_file $route_dir/8_route.antenna.rpt]
puts "ANTENNA after routing: $antenna_nets"
if {$antenna_nets > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -verbose 1 -output_drc $route_dir/8_route.drc.rpt
    set antenna_nets [check_antennas -report_file $route_dir/8_route.antenna.rpt]
    puts "ANTENNA after repair: $antenna_nets"
}

save_corner_stage $route_dir 8_route
