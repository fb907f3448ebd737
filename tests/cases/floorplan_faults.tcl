# ---------------------------------------------------------------
# floorplan_faults.tcl  faulted copy of the placed awg layout
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

load_stage 5_place
set block [ord::get_db_block]

# Turns a macro in place, keeping the lower-left corner of its box.
proc turn_macro {role orient} {
    set inst [lindex [find_macros $role] 0]
    set old  [$inst getBBox]
    set x0   [$old xMin]
    set y0   [$old yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    set new  [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x0 - [$new xMin]}] [expr {$y + $y0 - [$new yMin]}]
    $inst setPlacementStatus FIRM
}

# u_cal0 turned back to R0, so its pins face south
turn_macro cal0 R0

# u_desc turned the other way round and moved 20 um east, so its pins
# face west and the rows between it and u_cal0 narrow
turn_macro desc R270
set desc [lindex [find_macros desc] 0]
lassign [$desc getLocation] x y
$desc setPlacementStatus PLACED
$desc setLocation [expr {$x + [dbu 20.0]}] $y
$desc setPlacementStatus FIRM

# u_cal3 moved back over u_cal1, which narrows the window in the tier.
# The four-mode derivative has no u_cal3, so there u_seg1 is moved 40 um
# north, which narrows the channel under u_seg0.
if {[dict exists $macro_roles cal3]} {
    set cal1 [lindex [find_macros cal1] 0]
    set cal3 [lindex [find_macros cal3] 0]
    lassign [$cal3 getLocation] x y
    $cal3 setPlacementStatus PLACED
    $cal3 setLocation [[$cal1 getBBox] xMin] $y
    $cal3 setPlacementStatus FIRM
} else {
    set seg1 [lindex [find_macros seg1] 0]
    lassign [$seg1 getLocation] x y
    $seg1 setPlacementStatus PLACED
    $seg1 setLocation $x [expr {$y + [dbu 40.0]}]
    $seg1 setPlacementStatus FIRM
}

# The grid's Metal4 vias over u_seg1 taken off its VDD! and VDDARRAY! stripes
set seg1_box [[lindex [find_macros seg1] 0] getBBox]
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} {
            continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
            set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"
            && [$box xMin] >= [$seg1_box xMin] && [$box xMax] <= [$seg1_box xMax]
            && [$box yMin] >= [$seg1_box yMin] && [$box yMax] <= [$seg1_box yMax]} {
            odb::dbSBox_destroy $box
        }
    }
}

# One event bus output moved to the north edge
set die [$block getDieArea]
place_pin -pin_name {evt_out_data[5]} -layer $pin_layer_north_south \
    -location [list [expr {[microns [$die xMax]] / 2.0 + 40.0}] [microns [$die yMax]]] \
    -pin_size [list 0.20 $pin_depth] -force_to_die_boundary

# ts_strobe moved up the west edge into the event bus band
set strobe_y [expr {[[[lindex [find_macros seg0] 0] getBBox] yMin] - [dbu 40.0]}]
place_pin -pin_name ts_strobe -layer $pin_layer_west_east -location [list 0.0 [microns $strobe_y]] \
    -pin_size [list $pin_depth 0.20] -force_to_die_boundary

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

# The die drawn 10 um wider than the fixed outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [dbu 10.0]}] [$die yMax]]

save_stage 5_place_faulted
