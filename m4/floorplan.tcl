# ---------------------------------------------------------------
# floorplan.tcl  die, macros and pins of the four-mode derivative
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow floorplan_common.tcl]

# ===============================================================
# Macros
# ===============================================================

lassign [macro_size [one_macro seg0]] seg_width seg_height
lassign [macro_size [one_macro cal0]] cal_width cal_height
lassign [macro_size [one_macro desc]] desc_width desc_height

proc on_sites_below {x} {
    global core_x0 site_width
    return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-9) * $site_width}]
}

proc on_rows_below {y} {
    global core_y0 row_height
    return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-9) * $row_height}]
}

# Segment SRAMs in one north corner, with a channel to the core's edge at
# the far end of their pin channel, and u_desc in the other corner
if {$segment_corner eq "west"} {
    set seg_x  [on_sites [expr {$core_x0 + $segment_edge_gap}]]
    set desc_x [on_sites_below [expr {$core_x1 - $desc_width}]]
} elseif {$segment_corner eq "east"} {
    set seg_x  [on_sites_below [expr {$core_x1 - $seg_width - $segment_edge_gap}]]
    set desc_x $core_x0
} else {
    error "floorplan: segment corner '$segment_corner' is neither west nor east"
}
set seg0_y [expr {$core_y1 - $seg_height}]
set seg1_y [on_rows_below [expr {$seg0_y - $segment_channel - $seg_height}]]
set channel [expr {$seg0_y - $seg1_y - $seg_height}]
if {$channel < $segment_channel_min} {
    error "floorplan: channel between the segment SRAMs is [format %.1f $channel] um, under $segment_channel_min"
}
put_macro seg0 $seg_x $seg0_y
put_macro seg1 $seg_x $seg1_y
set desc_y [expr {$core_y1 - $desc_height}]
put_macro desc $desc_x $desc_y

# South row, mirrored so the pins face north. The rows in the DAC window
# are cut short by the calibration SRAMs, so their rails are fed only where
# TopMetal1 straps cross them; at the core's centre no VSS strap did, and
# the grid generator drew a short strap of its own there, which the chip's
# feed points miss. The window is therefore placed nearest the centre
# where its rows begin half a micron west of a strap pair's first strap
# and end on the second, as the centred window of release 1.0 does.
proc on_sites_above {x} {
    global core_x0 site_width
    return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-9) * $site_width}]
}

set pair_start [expr {$core_x0 + $top_offset}]
set rows_start [expr {$pair_start - 0.5 + $top_pitch
                      * round(($core_xc - $dac_window / 2.0 + $macro_halo - $pair_start) / $top_pitch)}]
set cal0_x     [on_sites [expr {$rows_start - $macro_halo - $cal_width}]]
set cal1_x     [on_sites_above [expr {$cal0_x + $cal_width + $dac_window}]]
set dac_centre [expr {($cal0_x + $cal_width + $cal1_x) / 2.0}]
put_macro cal0 $cal0_x $core_y0
put_macro cal1 $cal1_x $core_y0

# Band from the south row to u_seg1, free of macros from edge to edge
set band_low  [expr {$core_y0 + $cal_height + $macro_halo}]
set band_high [expr {$seg1_y - $macro_halo}]
if {$band_high - $band_low < $event_band_min} {
    error "floorplan: band between the south row and u_seg1 is [format %.1f [expr {$band_high - $band_low}]] um high"
}

# North window between the halos of the segment SRAMs and u_desc
if {$segment_corner eq "west"} {
    set window_x0 [expr {$seg_x + $seg_width + $macro_halo}]
    set window_x1 [expr {$desc_x - $macro_halo}]
} else {
    set window_x0 [expr {$desc_x + $desc_width + $macro_halo}]
    set window_x1 [expr {$seg_x - $macro_halo}]
}
if {$window_x1 - $window_x0 < $north_window_min} {
    error "floorplan: north window is [format %.1f [expr {$window_x1 - $window_x0}]] um, under $north_window_min"
}

# Keep-outs: no rows within the halo of an SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ===============================================================
# Pins
# ===============================================================

# West: timestamp and scan inputs at the foot of the band, then the event
# bus over the rest of it, bit i at the same height as on the east edge.
set ts_ports   [concat [bus ts_value 48] ts_strobe]
set ts_start   $band_low
set scan_start [expr {$ts_start + ([llength $ts_ports] + 1) * $pin_pitch_west}]
set evt_start  [expr {$scan_start + 9 * $pin_pitch_west}]
edge_pins $ts_ports        west $ts_start   $pin_pitch_west
edge_pins [bus scan_in 8]  west $scan_start $pin_pitch_west

set evt_pitch [expr {floor(($band_high - $evt_start) / 97.0 / $track_y_pitch) * $track_y_pitch}]
if {$evt_pitch < $pin_pitch_west} {
    error "floorplan: event bus pitch [format %.2f $evt_pitch] um is under $pin_pitch_west"
}
edge_pins [concat [bus evt_in_data 96] evt_in_valid]   west $evt_start $evt_pitch
edge_pins [concat [bus evt_out_data 96] evt_out_valid] east $evt_start $evt_pitch

# East: scan outputs at the south end, clear of u_cal1
edge_pins [bus scan_out 8] east [expr {$core_y0 + 20.0}] $pin_pitch_scan

# South: the DAC bus inside the window between u_cal0 and u_cal1
set dac_ports [concat [bus dac_code 16] [bus dac_channel 5] dac_valid]
set dac_pitch [expr {min($pin_pitch_south, floor($dac_window / ([llength $dac_ports] + 1) / $track_x_pitch) * $track_x_pitch)}]
edge_pins $dac_ports south [expr {$dac_centre - ([llength $dac_ports] - 1) * $dac_pitch / 2.0}] $dac_pitch

# North: the order of release 1.0, with the clocks as near the centre as
# the window between the segment SRAMs and u_desc allows
set north_west [concat [bus axi_awaddr 16] axi_awvalid axi_awready [bus axi_wdata 32] [bus axi_wstrb 4] \
                    axi_wvalid axi_wready [bus axi_bresp 2] axi_bvalid axi_bready]
set north_mid  {scan_en rst_core_n clk_core clk_axi rst_axi_n test_mode}
set north_east [concat [bus axi_araddr 16] axi_arvalid axi_arready [bus axi_rdata 32] [bus axi_rresp 2] \
                    axi_rvalid axi_rready irq]
set north_ports  [concat $north_west $north_mid $north_east]
set north_length [expr {([llength $north_ports] - 1) * $pin_pitch_north}]
set north_start  [expr {$core_xc - ([llength $north_west] + 2.5) * $pin_pitch_north}]

# The pins are put on tracks, so the row starts on a track inside the window.
set north_low    [expr {ceil($window_x0 / $track_x_pitch - 1e-9) * $track_x_pitch}]
set north_high   [expr {floor(($window_x1 - $north_length) / $track_x_pitch + 1e-9) * $track_x_pitch}]
set north_start  [expr {min(max(round($north_start / $track_x_pitch) * $track_x_pitch, $north_low), $north_high)}]
edge_pins $north_ports north $north_start $pin_pitch_north

# ===============================================================
# Report
# ===============================================================

set report [open $build_dir/floorplan.rpt w]
puts $report [format "%-28s %12s" item value]
puts $report [format "%-28s %12d" "standard cells"            $cell_count]
puts $report [format "%-28s %12d" "flops to swap"             $flop_count]
puts $report [format "%-28s %12.1f" "cell area (um2)"         $cell_area]
puts $report [format "%-28s %12.1f" "scan area added (um2)"   $scan_area]
puts $report [format "%-28s %12.1f" "macro area (um2)"        $macro_area]
puts $report [format "%-28s %12.2f" "die width (um)"          $die_width]
puts $report [format "%-28s %12.2f" "die height (um)"         $die_height]
puts $report [format "%-28s %12.1f" "die area (um2)"          [expr {$die_width * $die_height}]]
puts $report [format "%-28s %12.2f" "core width (um)"         $core_width]
puts $report [format "%-28s %12.2f" "core height (um)"        $core_height]
puts $report [format "%-28s %12.4f" "die aspect"              [expr {$die_width / $die_height}]]
puts $report [format "%-28s %12.4f" "utilization"             $utilization]
puts $report [format "%-28s %12s"   "segment corner"          $segment_corner]
puts $report [format "%-28s %12.2f" "segment channel (um)"    $channel]
puts $report [format "%-28s %12.2f" "north window (um)"       [expr {$window_x1 - $window_x0}]]
puts $report [format "%-28s %12.2f" "north pins from (um)"    $north_start]
puts $report [format "%-28s %12.2f" "DAC window (um)"         [expr {$cal1_x - $cal0_x - $cal_width}]]
puts $report [format "%-28s %12.2f" "DAC window centre (um)"  $dac_centre]
puts $report [format "%-28s %12.2f" "band low (um)"           $band_low]
puts $report [format "%-28s %12.2f" "band high (um)"          $band_high]
puts $report [format "%-28s %12.2f" "event bus from (um)"     $evt_start]
puts $report [format "%-28s %12.2f" "event pin pitch (um)"    $evt_pitch]
close $report

save_stage 2_floorplan
