# ---------------------------------------------------------------
# global_route.tcl  global routing, repair and antenna diodes
# ---------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set route_dir $::env(FLOW_ROUTE)

load_corner_stage $route_dir 6_cts

set_routing_layers -signal $signal_layers
set_thread_count $thread_count

# ===============================================================
# Signals off the SRAMs
# ===============================================================

# Over an SRAM only Metal5 is open, and it carries the macro grid, so a
# routing obstruction keeps signal wires off it. Special wires ignore it.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create [ord::get_db_block] $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# ===============================================================
# Global routing
# ===============================================================

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -verbose \
    -congestion_iterations  $route_iterations \
    -congestion_report_file $route_dir/7_groute.congestion.rpt

estimate_parasitics -global_routing
timing_line routed

# ===============================================================
# Repair on global routes
# ===============================================================

global_route -start_incremental
if {$route_max_transition ne ""} {
    set_max_transition $route_max_transition [current_design]
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_line repaired

# Scan shift paths are cut by case analysis in mode func, so their hold
# is checked and repaired under the shift constraints too.
read_sdc $sdc_shift
estimate_parasitics -global_routing
timing_line shift
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental

# A part whose settings name the capture constraints repairs their hold
# too, since scan_en reaches the clk_axi flops from a clk_core budget. Case
# analysis stays across read_sdc, and only capture leaves scan_en free.
if {$route_capture_sdc ne ""} {
    unset_case_analysis [get_ports scan_en]
    read_sdc $route_capture_sdc
    estimate_parasitics -global_routing
    timing_line capture
    global_route -start_incremental
    repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    global_route -end_incremental
}
read_sdc $sdc_func
estimate_parasitics -global_routing

# ===============================================================
# Antennas
# ===============================================================

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
estimate_parasitics -global_routing
timing_line antennas

# ===============================================================
# Gate to detailed routing
# ===============================================================

# global_route has already stopped on any overflow, since it runs without
# -allow_congestion. Timing must be nearly met here as well.
set setup_slack [corner_slack max slow]
if {$setup_slack < $route_setup_floor} {
    error "global_route: setup slack $setup_slack ns is under $route_setup_floor ns"
}
foreach corner {slow fast} {
    set hold_slack [corner_slack min $corner]
    if {$hold_slack < 0} {
        error "global_route: hold slack $hold_slack ns at the $corner corner"
    }
}

report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 -fields {slew cap fanout} \
    > $route_dir/7_groute.setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 -scenes fast \
    > $route_dir/7_groute.hold_paths.rpt

save_corner_stage $route_dir 7_groute
