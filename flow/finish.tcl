# ---------------------------------------------------------------
# finish.tcl  fill cells and the final DEF for sign-off
# ---------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set route_dir $::env(FLOW_ROUTE)
set final_def $::env(FLOW_FINAL_DEF)

load_corner_stage $route_dir 8_eco

# ===============================================================
# Fill
# ===============================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# ===============================================================
# Final views
# ===============================================================

# Written before any extraction, which would drop the router's patches.
save_corner_stage $route_dir 9_fill
file mkdir [file dirname $final_def]
write_def $final_def
