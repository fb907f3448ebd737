# ---------------------------------------------------------------
# check_rows.tcl  derivative's macro rows and pin windows
# ---------------------------------------------------------------

lassign [dict get $boxes seg0] s0x0 s0y0 s0x1 s0y1
lassign [dict get $boxes seg1] s1x0 s1y0 s1x1 s1y1
lassign [dict get $boxes desc] dx0 dy0 dx1 dy1
lassign [dict get $boxes cal0] c0x0 c0y0 c0x1 c0y1
lassign [dict get $boxes cal1] c1x0 c1y0 c1x1 c1y1

# ===============================================================
# Rows
# ===============================================================

if {$segment_corner eq "west"} {
    set edge_x       [expr {$core_x0 + $segment_edge_gap}]
    set segment_edge [expr {abs($s0x0 - $edge_x) < $site_width && abs($s1x0 - $edge_x) < $site_width}]
    set desc_edge    [expr {abs($dx1 - $core_x1) < $site_width}]
} else {
    set edge_x       [expr {$core_x1 - $segment_edge_gap}]
    set segment_edge [expr {abs($s0x1 - $edge_x) < $site_width && abs($s1x1 - $edge_x) < $site_width}]
    set desc_edge    [expr {abs($dx0 - $core_x0) < $tolerance}]
}
set channel [expr {$s0y0 - $s1y1}]
verdict rows/segments [expr {$segment_edge && abs($s0y1 - $core_y1) < $tolerance && $channel >= $segment_channel_min}] \
    [format "u_seg0 over u_seg1 %s the core's north-%s corner, %.0f um from its edge, channel %.1f um (at least %.0f)" \
        [expr {$segment_edge ? "in" : "away from"}] $segment_corner $segment_edge_gap $channel $segment_channel_min]

verdict rows/desc [expr {$desc_edge && abs($dy1 - $core_y1) < $tolerance}] \
    [format "u_desc %s the other north corner" [expr {$desc_edge ? "in" : "away from"}]]

verdict rows/south [expr {abs($c0y0 - $core_y0) < $tolerance && abs($c1y0 - $core_y0) < $tolerance && $c0x1 < $c1x0}] \
    [format "u_cal0 and u_cal1 on the core's south edge, window %.1f um" [expr {$c1x0 - $c0x1}]]

set band_low  [expr {max($c0y1, $c1y1)}]
set band_high [expr {$s1y0}]
set in_band {}
dict for {role box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $band_high && $y1 > $band_low} {
        lappend in_band $role
    }
}
verdict rows/band [expr {[llength $in_band] == 0 && $band_high - $band_low > $event_band_min}] \
    [format "band %.1f to %.1f um free of macros %s" $band_low $band_high $in_band]

# ===============================================================
# Pin windows
# ===============================================================

if {$segment_corner eq "west"} {
    set window_x0 $s0x1
    set window_x1 $dx0
} else {
    set window_x0 $dx1
    set window_x1 $s0x0
}
set outside {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    lassign [pin_centre $bterm] x y
    if {[string match "dac_*" $name] && ($x < $c0x1 || $x > $c1x0)} {
        lappend outside $name
    }
    if {[lindex [pin_side $bterm] 0] eq "north" && ($x < $window_x0 + $macro_halo || $x > $window_x1 - $macro_halo)} {
        lappend outside $name
    }
}
verdict pin_windows [expr {[llength $outside] == 0}] \
    "[llength $outside] DAC or north pins outside their windows [lrange $outside 0 2]"

set lowest_event $band_high
foreach bterm [$block getBTerms] {
    if {[string match "evt_in_*" [$bterm getName]]} {
        set lowest_event [expr {min($lowest_event, [lindex [pin_centre $bterm] 1])}]
    }
}
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[string match "ts_*" [$bterm getName]]} {
        set y [lindex [pin_centre $bterm] 1]
        if {$y < $band_low + $macro_halo || $y > $lowest_event} {
            lappend misplaced [$bterm getName]
        }
    }
}
verdict pin_timestamp [expr {[llength $misplaced] == 0}] \
    [format "%d timestamp pins outside %.1f to %.1f um, above the south row and below the event bus %s" \
        [llength $misplaced] [expr {$band_low + $macro_halo}] $lowest_event [lrange $misplaced 0 2]]

set centre [expr {($die_x0 + $die_x1) / 2}]
set far {}
foreach clock {clk_core clk_axi} {
    if {abs([lindex [pin_centre [$block findBTerm $clock]] 0] - $centre) > 0.05 * ($die_x1 - $die_x0)} {
        lappend far $clock
    }
}
verdict clock_pins [expr {[llength $far] == 0}] "[llength $far] clock pins more than 5 % of the width from the north centre $far"
