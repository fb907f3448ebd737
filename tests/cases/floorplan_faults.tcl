# ---------------------------------------------------------------
# floorplan_faults.tcl  faulted copy of the placed awg layout
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

load_stage 5_place
set block [ord::get_db_block]

# u_cal0 turned back to R0 in the same box, so its pins face south
set cal0 [lindex [find_macros cal0] 0]
set old  [$cal0 getBBox]
set x0   [$old xMin]
set y0   [$old yMin]
$cal0 setPlacementStatus PLACED
$cal0 setOrient R0
set new  [$cal0 getBBox]
lassign [$cal0 getLocation] x y
$cal0 setLocation [expr {$x + $x0 - [$new xMin]}] [expr {$y + $y0 - [$new yMin]}]
$cal0 setPlacementStatus FIRM

# One event bus output moved to the north edge
set die [$block getDieArea]
place_pin -pin_name {evt_out_data[5]} -layer $pin_layer_north_south \
    -location [list [expr {[microns [$die xMax]] / 2.0 + 40.0}] [microns [$die yMax]]] \
    -pin_size [list 0.20 $pin_depth] -force_to_die_boundary

# A standard cell inside the keep-out below u_seg0
set seg0 [lindex [find_macros seg0] 0]
set box  [$seg0 getBBox]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setLocation [expr {[$box xMin] + [dbu 20.0]}] [expr {[$box yMin] - [dbu 8.0]}]
        break
    }
}

# A flop of clk_axi moved from chain 7 to the head of chain 3
set head ""
set moved ""
set after ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_swap]} {
        continue
    }
    if {[buffered_port [$inst findITerm SCD]] eq "scan_in\[3\]"} {
        set head $inst
    }
    if {$moved eq "" && [clock_root [$inst findITerm CLK]] eq "clk_axi"} {
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} {
                set moved $inst
                set after [$load getInst]
            }
        }
    }
}
set moved_in  [[$moved findITerm SCD] getNet]
set head_in   [[$head findITerm SCD] getNet]
set moved_out [[$moved findITerm Q] getNet]
foreach {inst net} [list $after $moved_in $moved $head_in $head $moved_out] {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $net
}

save_stage 5_place_faulted
