# ---------------------------------------------------------------
# place.tcl  global placement, scan stitching and legal placement
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_grid

set_routing_layers -signal $signal_layers
set_thread_count $thread_count

# ===============================================================
# Macro corners
# ===============================================================

if {[llength $corner_blockages] || [llength $window_blockages]} {
    source [file join [file dirname [info script]] blockages.tcl]
}

# ===============================================================
# Spare cells
# ===============================================================

if {$spare_pitch ne ""} {
    source [file join [file dirname [info script]] spares.tcl]
}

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
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# A slew limit of the flow's own, tighter than Liberty's, buffers the long
# nets before placed timing is read, so that it shows the paths that the
# later stages will time.
if {$place_max_transition ne ""} {
    set_max_transition $place_max_transition [current_design]
}

estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# ===============================================================
# Constant outputs
# ===============================================================

# Outputs that synthesis ties to one net get a tie cell each, so that no
# two ports share a net. The tie goes to the free site nearest its pin
# once the rest is legal, since any earlier step would move other cells.
foreach port $own_tie_ports {
    set bterm  [$block findBTerm $port]
    set shared [$bterm getNet]
    set driver [net_driver $shared]
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        error "place: $port is not driven by a tie cell"
    }
    if {[llength [$shared getBTerms]] < 2} {
        continue
    }
    set tie [odb::dbInst_create $block [[$driver getInst] getMaster] tie_[string map {[ {} ] {}} $port]]
    set net [odb::dbNet_create $block $port]
    $bterm disconnect
    $bterm connect $net
    [$tie findITerm [[$driver getMTerm] getName]] connect $net
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $tie setLocation [$pin xMin] [dbu [expr {[lindex $core_origin 1] + [lindex $core_size 1] - $row_height}]]
    $tie setPlacementStatus PLACED
    global_connect
    detailed_placement
    puts "TIE $port from [[$driver getInst] getName] to [$tie getName]"
}

check_placement -verbose

save_stage 5_place
