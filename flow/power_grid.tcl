# ---------------------------------------------------------------
# power_grid.tcl  supply grid of awg and its SRAMs
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan

# ===============================================================
# Supply nets
# ===============================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===============================================================
# Standard cell grid
# ===============================================================

# Metal1 rails under TopMetal1 straps, which also form the block's supply
# pins. Metal5 runs the same way as the rails and so joins nothing there;
# it is drawn over the SRAMs only. TopMetal2 stays free for the chip, so no
# ring is drawn, and the kit's 5 um spacing between wide TopMetal2 lines
# has nothing to hold in this block.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_supply_layer -width $top_width \
    -pitch $top_pitch -offset $top_offset -spacing [expr {$top_pitch / 2.0 - $top_width}] -extend_to_boundary

add_pdn_connect -grid core -layers [list Metal1 $top_supply_layer] -max_columns $rail_via_columns

# ===============================================================
# SRAM grid
# ===============================================================

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes, which run
# north-south at R0 and MX. Metal5 straps cross them and rise to the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 MX MY R180} \
    -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo] -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width \
    -pitch $sram_metal5_pitch -offset $sram_metal5_offset -spacing [expr {$sram_metal5_pitch / 2.0 - $sram_metal5_width}]

add_pdn_connect -grid sram -layers [list Metal4 Metal5]
add_pdn_connect -grid sram -layers [list Metal5 $top_supply_layer]

# An SRAM turned by 90 degrees has its Metal4 stripes east-west, along the
# Metal5 direction, so Metal5 straps would not cross them. The TopMetal1
# straps of the core grid cross them instead and drop to Metal4 in stacked
# vias. On u_desc the VDD! stripes are 39 um long, under the 60 um pitch of
# the VDD straps, so they are reached only where the macro stands now; the
# floorplan check counts a via on every stripe.
define_pdn_grid -name sram_turned -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
    -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo] -grid_over_boundary

add_pdn_connect -grid sram_turned -layers [list Metal4 $top_supply_layer]

pdngen

save_stage 4_grid
