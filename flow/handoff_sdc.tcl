# ---------------------------------------------------------------
# handoff_sdc.tcl  resolved constraints of one mode for hand-off
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The port budgets count from the mean clock arrival at the registers,
# which the project's constraints work out with a sign-off procedure. Written
# back after the tree is built, each budget stands as a plain delay with a
# reference pin, and the file needs nothing but the block's netlist.
read_views
read_db $::env(FLOW_VIEW_SOURCE)
set ::clock_tree_built 1
read_sdc $sdc_func

write_sdc -no_timestamp -digits 4 $::env(FLOW_HANDOFF_SDC)
