# ---------------------------------------------------------------
# blockages.tcl  partial placement blockages at the SRAM windows
# ---------------------------------------------------------------

set block [ord::get_db_block]

proc corner_macro {role} {
    set found [find_macros $role]
    if {[llength $found] != 1} {
        error "blockages: [llength $found] macros found for $role, expected one"
    }
    return [lindex $found 0]
}

# ===============================================================
# Corners
# ===============================================================

# Each entry holds the cell density down in a rectangle round one corner
# of a macro, given by its west, south, east and north offsets from the
# corner in um. The wires that turn round the corner then find the tracks
# that local pins and short nets would otherwise take. Rows under the
# macro and its halo are already cut, so only the part outside them counts.
foreach {role corner offsets density} $corner_blockages {
    if {$corner ni {sw se nw ne}} {
        error "blockages: corner '$corner' of $role is none of sw se nw ne"
    }
    lassign $offsets west south east north
    set box  [[corner_macro $role] getBBox]
    set core [$block getCoreArea]
    set x [microns [expr {[string index $corner 1] eq "e" ? [$box xMax] : [$box xMin]}]]
    set y [microns [expr {[string index $corner 0] eq "n" ? [$box yMax] : [$box yMin]}]]
    set area [list [expr {max([microns [$core xMin]], $x + $west)}] [expr {max([microns [$core yMin]], $y + $south)}] \
                   [expr {min([microns [$core xMax]], $x + $east)}] [expr {min([microns [$core yMax]], $y + $north)}]]
    create_blockage -region $area -max_density $density
    puts [format "KEEPOUT %-4s %-8s (%.2f %.2f) (%.2f %.2f) um at %d %%" $role $corner {*}$area $density]
}

# ===============================================================
# Windows between macros
# ===============================================================

# Each entry holds the cell density down in the window between two macros
# of one tier, from the lower of their bottom edges to the higher of their
# top edges, so that the window keeps tracks for the nets that pass the
# tier through it.
foreach {west_role east_role density} $window_blockages {
    set west [[corner_macro $west_role] getBBox]
    set east [[corner_macro $east_role] getBBox]
    if {[$east xMin] <= [$west xMax]} {
        error "blockages: $east_role does not stand east of $west_role"
    }
    set area [list [microns [$west xMax]] [microns [expr {min([$west yMin], [$east yMin])}]] \
                   [microns [$east xMin]] [microns [expr {max([$west yMax], [$east yMax])}]]]
    create_blockage -region $area -max_density $density
    puts [format "KEEPOUT %-4s to %-4s (%.2f %.2f) (%.2f %.2f) um at %d %%" $west_role $east_role {*}$area $density]
}
