# ---------------------------------------------------------------
# scan_netlist.tcl  placed awg netlist with its scan chains
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

load_stage 5_place

# Unlike the equivalence copy, this one keeps the scan outputs and the
# buffers that drive them.
write_verilog $::env(FLOW_NETLIST)
