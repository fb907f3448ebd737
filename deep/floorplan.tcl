# ---------------------------------------------------------------
# floorplan.tcl  die, macros and pins of the deep-memory derivative
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow floorplan_common.tcl]

# ===============================================================
# Macros
# ===============================================================

lassign [macro_size [one_macro seg0]] seg_width seg_height
lassign [macro_size [one_macro cal0]] cal_width cal_height
lassign [macro_size [one_macro desc]] desc_width desc_height

proc on_sites_above {x} {
    global core_x0 site_width
    return [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-9) * $site_width}]
}

# North row, flush with the corners, pins facing south onto the window
set north_window [expr {$core_width - 2.0 * $seg_width}]
if {$north_window < $north_window_min} {
    error "floorplan: window between the segment SRAMs is [format %.1f $north_window] um, under $north_window_min"
}
set north_y [expr {$core_y1 - $seg_height}]
put_macro seg0 $core_x0 $north_y
put_macro seg1 [expr {$core_x1 - $seg_width}] $north_y

# South row, mirrored so the pins face north. The rows in the DAC window
# are cut short by the calibration SRAMs, so their rails are fed only
# where TopMetal1 straps cross them. Centred as in release 1.0, the window
# held no VDD strap on this die, and the grid generator drew a short one
# of its own there, which the chip's feed points miss. The window is
# therefore placed nearest the centre where its rows begin half a micron
# west of a strap pair's first strap and end on the second.
set pair_start [expr {$core_x0 + $top_offset}]
set rows_start [expr {$pair_start - 0.5 + $top_pitch
                      * round(($core_xc - $dac_window / 2.0 + $macro_halo - $pair_start) / $top_pitch)}]
set cal0_x     [on_sites [expr {$rows_start - $macro_halo - $cal_width}]]
set cal1_x     [on_sites_above [expr {$cal0_x + $cal_width + $dac_window}]]
set dac_centre [expr {($cal0_x + $cal_width + $cal1_x) / 2.0}]
put_macro cal0 $cal0_x $core_y0
put_macro cal1 $cal1_x $core_y0

# Second tier, pins facing south onto the calibration logic, with u_cal3
# at the core's east edge
set tier_y [on_rows [expr {$core_y0 + $cal_height + $second_tier_gap}]]
set cal3_x [expr {$core_x0 + floor(($core_x1 - $cal_width - $core_x0) / $site_width) * $site_width}]

# u_desc stands on end in the south-west corner with its pins facing east,
# and u_cal2 straight above u_cal0, as in the product. In the tier, u_desc
# heads the second tier at the west edge, its pins facing north onto the
# sequencer in the band, and u_cal2 follows it beyond the two keep-outs.
if {$desc_place eq "corner"} {
    set desc_x1  [expr {$core_x0 + $desc_height}]
    set desc_top [expr {$core_y0 + $desc_width}]
    set desc_channel [expr {$cal0_x - $desc_x1 - 2.0 * $macro_halo}]
    if {$desc_channel < $desc_channel_min} {
        error "floorplan: rows between u_desc and u_cal0 are [format %.1f $desc_channel] um wide, under $desc_channel_min"
    }
    put_macro desc $core_x0 $core_y0
    set cal2_x $cal0_x
} elseif {$desc_place eq "tier"} {
    set desc_x1  [expr {$core_x0 + $desc_width}]
    set desc_top [expr {$tier_y + $desc_height}]
    set desc_channel 0.0
    put_macro desc $core_x0 $tier_y
    set cal2_x [on_sites_above [expr {$desc_x1 + 2.0 * $macro_halo}]]
} else {
    error "floorplan: u_desc place '$desc_place' is neither corner nor tier"
}

set tier_window [expr {$cal3_x - $cal2_x - $cal_width}]
if {$tier_window < $tier_window_min} {
    error "floorplan: window between u_cal2 and u_cal3 is [format %.1f $tier_window] um, under $tier_window_min"
}
put_macro cal2 $cal2_x $tier_y
put_macro cal3 $cal3_x $tier_y

set tier_top  [expr {$tier_y + $cal_height}]
set band_low  [expr {max($tier_top, $desc_top) + $macro_halo}]
set band_high [expr {$north_y - $macro_halo}]
if {$band_high - $band_low < $event_band_min} {
    error "floorplan: event bus band is [format %.1f [expr {$band_high - $band_low}]] um high, under $event_band_min"
}

# Keep-outs: no rows within the halo of an SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ===============================================================
# Pins
# ===============================================================

# West: the timestamp and scan inputs beside the sequencer, just above
# u_desc in the corner or at the foot of the band, then the event bus
# spread over the band, bit i at the same height as on the east edge.
set ts_ports   [concat [bus ts_value 48] ts_strobe]
set ts_start   [expr {$desc_place eq "corner" ? $desc_top + $macro_halo : $band_low}]
set scan_start [expr {$ts_start + ([llength $ts_ports] + 1) * $pin_pitch_west}]
set west_end   [expr {$scan_start + 8 * $pin_pitch_west}]
set evt_start  [expr {$desc_place eq "corner" ? $band_low : $west_end + $pin_pitch_west}]
if {$desc_place eq "corner" && $west_end > $band_low} {
    error "floorplan: timestamp and scan pins reach [format %.1f $west_end] um, into the event bus band at [format %.1f $band_low]"
}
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

# North: AXI write channels, then the clocks at the centre between the
# resets and test controls, then the read channels and the interrupt, all
# inside the window and on tracks.
set north_west [concat [bus axi_awaddr 16] axi_awvalid axi_awready [bus axi_wdata 32] [bus axi_wstrb 4] \
                    axi_wvalid axi_wready [bus axi_bresp 2] axi_bvalid axi_bready]
set north_mid  {scan_en rst_core_n clk_core clk_axi rst_axi_n test_mode}
set north_east [concat [bus axi_araddr 16] axi_arvalid axi_arready [bus axi_rdata 32] [bus axi_rresp 2] \
                    axi_rvalid axi_rready irq]
set north_ports  [concat $north_west $north_mid $north_east]
set north_length [expr {([llength $north_ports] - 1) * $pin_pitch_north}]
set north_start  [expr {round(($core_xc - ([llength $north_west] + 2.5) * $pin_pitch_north) / $track_x_pitch) * $track_x_pitch}]
if {$north_start < $core_x0 + $seg_width + $macro_halo
    || $north_start + $north_length > $core_x1 - $seg_width - $macro_halo} {
    error "floorplan: north pins do not fit the window between the segment SRAMs"
}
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
puts $report [format "%-28s %12s"   "u_desc place"            $desc_place]
puts $report [format "%-28s %12.2f" "north window (um)"       $north_window]
puts $report [format "%-28s %12.2f" "north pins from (um)"    $north_start]
puts $report [format "%-28s %12.2f" "DAC window (um)"         [expr {$cal1_x - $cal0_x - $cal_width}]]
puts $report [format "%-28s %12.2f" "DAC window centre (um)"  $dac_centre]
puts $report [format "%-28s %12.2f" "tier window (um)"        $tier_window]
puts $report [format "%-28s %12.2f" "second tier gap (um)"    [expr {$tier_y - $core_y0 - $cal_height}]]
puts $report [format "%-28s %12.2f" "u_desc channel (um)"     $desc_channel]
puts $report [format "%-28s %12.2f" "u_desc top (um)"         $desc_top]
puts $report [format "%-28s %12.2f" "event band low (um)"     $band_low]
puts $report [format "%-28s %12.2f" "event band high (um)"    $band_high]
puts $report [format "%-28s %12.2f" "event bus from (um)"     $evt_start]
puts $report [format "%-28s %12.2f" "event pin pitch (um)"    $evt_pitch]
close $report

save_stage 2_floorplan
