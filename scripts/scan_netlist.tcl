# ---------------------------------------------------------------
# scan_netlist.tcl  awg netlist with its scan chains
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

# The placed stage, unless a later database is named
if {[info exists ::env(FLOW_DATABASE)]} {
    set database $::env(FLOW_DATABASE)
} else {
    set database $build_dir/5_place.odb
}
read_views
read_db $database

# ===============================================================
# Physical-only cells
# ===============================================================

# Fill, decap and antenna cells drive no signal, so they have no function
# in simulation and are left out. Clock tree, hold and repair buffers all
# drive one and stay in.
set block [ord::get_db_block]
set left_out [dict create]
set written 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set drives 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] in {OUTPUT INOUT}} {
            set drives 1
        }
    }
    if {$drives} {
        incr written
    } else {
        dict incr left_out [$master getName]
    }
}
puts "NETLIST $database: $written cells written"
foreach name [lsort [dict keys $left_out]] {
    puts [format "NETLIST left out %-20s %6d" $name [dict get $left_out $name]]
}

# Unlike the equivalence copy, this one keeps the scan outputs and the
# buffers that drive them.
write_verilog -remove_cells [dict keys $left_out] $::env(FLOW_NETLIST)
