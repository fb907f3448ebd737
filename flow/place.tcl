# ---------------------------------------------------------------
# place.tcl  global placement, scan stitching and legal placement
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_grid

set_routing_layers -signal $signal_layers
set_thread_count $thread_count

# ===============================================================
# Global placement
# ===============================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

# ===============================================================
# Scan chains
# ===============================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# ===============================================================
# Repair and legal placement
# ===============================================================

buffer_ports -inputs -outputs

# The constraints hold scan_en and test_mode constant, so buffer_ports
# passes them over. Each still gets a buffer at its pin.
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

estimate_parasitics -placement
repair_design
global_connect
detailed_placement
check_placement -verbose

save_stage 5_place
