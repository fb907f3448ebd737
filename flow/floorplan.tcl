# ---------------------------------------------------------------
# floorplan.tcl  die, macros and pins of awg
# ---------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_common.tcl]

# ===============================================================
# Macros
# ===============================================================

lassign [macro_size [one_macro seg0]] seg_width seg_height
lassign [macro_size [one_macro cal0]] cal_width cal_height
lassign [macro_size [one_macro desc]] desc_length desc_depth

# North row, flush with the corners, pins facing south onto the window
set north_window [expr {$core_width - 2.0 * $seg_width}]
if {$north_window < $north_window_min} {
    error "floorplan: window between the segment SRAMs is [format %.1f $north_window] um, under $north_window_min"
}
set north_y [expr {$core_y1 - $seg_height}]
put_macro seg0 $core_x0 $north_y
put_macro seg1 [expr {$core_x1 - $seg_width}] $north_y

# South row, mirrored so the pins face north, DAC window at the centre
set cal0_x [on_sites [expr {$core_xc - $dac_window / 2.0 - $cal_width}]]
set cal1_x [on_sites [expr {$core_xc + $dac_window / 2.0}]]
put_macro cal0 $cal0_x $core_y0
put_macro cal1 $cal1_x $core_y0

# Second tier, pins facing south onto the calibration logic: u_cal2
# straight above u_cal0, and u_cal3 at the core's east edge. A window as
# narrow as the DAC window made the tier a wall, and placement then split
# the stage 2 adder tree of u_calib across u_cal3.
set tier_y [on_rows [expr {$core_y0 + $cal_height + $second_tier_gap}]]
set cal3_x [expr {$core_x0 + floor(($core_x1 - $cal_width - $core_x0) / $site_width) * $site_width}]
set tier_window [expr {$cal3_x - $cal0_x - $cal_width}]
if {$tier_window < $tier_window_min} {
    error "floorplan: window between u_cal2 and u_cal3 is [format %.1f $tier_window] um, under $tier_window_min"
}
put_macro cal2 $cal0_x $tier_y
put_macro cal3 $cal3_x $tier_y

# u_desc stands on end in the south-west corner with its pins facing east,
# which keeps the band above the second tier free from edge to edge.
set desc_x1      [expr {$core_x0 + $desc_depth}]
set desc_top     [expr {$core_y0 + $desc_length}]
set desc_channel [expr {$cal0_x - $desc_x1 - 2.0 * $macro_halo}]
if {$desc_channel < $desc_channel_min} {
    error "floorplan: rows between u_desc and u_cal0 are [format %.1f $desc_channel] um wide, under $desc_channel_min"
}
put_macro desc $core_x0 $core_y0

set tier_top  [expr {$tier_y + $cal_height}]
set band_low  [expr {max($tier_top, $desc_top) + $macro_halo}]
set band_high [expr {$north_y - $macro_halo}]
if {$band_high - $band_low < $event_band_min} {
    error "floorplan: event bus band is [format %.1f [expr {$band_high - $band_low}]] um high"
}

# Keep-outs: no rows within the halo of an SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ===============================================================
# Pins
# ===============================================================

# West: timestamp just above u_desc, then the scan inputs, then the event
# bus spread over the band, bit i at the same height as on the east edge.
set ts_ports   [concat [bus ts_value 48] ts_strobe]
set ts_start   [expr {$desc_top + $macro_halo}]
set scan_start [expr {$ts_start + ([llength $ts_ports] + 1) * $pin_pitch_west}]
set west_end   [expr {$scan_start + 8 * $pin_pitch_west}]
if {$west_end > $band_low} {
    error "floorplan: timestamp and scan pins reach [format %.1f $west_end] um, into the event bus band at [format %.1f $band_low]"
}
edge_pins $ts_ports        west $ts_start   $pin_pitch_west
edge_pins [bus scan_in 8]  west $scan_start $pin_pitch_west

set evt_pitch [expr {floor(($band_high - $band_low) / 97.0 / $track_y_pitch) * $track_y_pitch}]
edge_pins [concat [bus evt_in_data 96] evt_in_valid]   west $band_low $evt_pitch
edge_pins [concat [bus evt_out_data 96] evt_out_valid] east $band_low $evt_pitch

# East: scan outputs at the south end, clear of u_cal1
edge_pins [bus scan_out 8] east [expr {$core_y0 + 20.0}] $pin_pitch_scan

# South: the DAC bus inside the window between u_cal0 and u_cal1
set dac_ports [concat [bus dac_code 16] [bus dac_channel 5] dac_valid]
set dac_pitch [expr {min($pin_pitch_south, floor($dac_window / ([llength $dac_ports] + 1) / $track_x_pitch) * $track_x_pitch)}]
edge_pins $dac_ports south [expr {$core_xc - ([llength $dac_ports] - 1) * $dac_pitch / 2.0}] $dac_pitch

# North: AXI write channels, then the clocks at the centre between the
# resets and test controls, then the read channels and the interrupt, all
# inside the window.
set north_west [concat [bus axi_awaddr 16] axi_awvalid axi_awready [bus axi_wdata 32] [bus axi_wstrb 4] \
                    axi_wvalid axi_wready [bus axi_bresp 2] axi_bvalid axi_bready]
set north_mid  {scan_en rst_core_n clk_core clk_axi rst_axi_n test_mode}
set north_east [concat [bus axi_araddr 16] axi_arvalid axi_arready [bus axi_rdata 32] [bus axi_rresp 2] \
                    axi_rvalid axi_rready irq]
set north_ports [concat $north_west $north_mid $north_east]
set north_start [expr {$core_xc - ([llength $north_west] + 2.5) * $pin_pitch_north}]
if {$north_start < $core_x0 + $seg_width + $macro_halo
    || $north_start + [llength $north_ports] * $pin_pitch_north > $core_x1 - $seg_width - $macro_halo} {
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
puts $report [format "%-28s %12.2f" "core width (um)"         $core_width]
puts $report [format "%-28s %12.2f" "core height (um)"        $core_height]
puts $report [format "%-28s %12.4f" "die aspect"              [expr {$die_width / $die_height}]]
puts $report [format "%-28s %12.4f" "utilization"             $utilization]
puts $report [format "%-28s %12.2f" "north window (um)"       $north_window]
puts $report [format "%-28s %12.2f" "DAC window (um)"         [expr {$cal1_x - $cal0_x - $cal_width}]]
puts $report [format "%-28s %12.2f" "tier window (um)"        $tier_window]
puts $report [format "%-28s %12.2f" "second tier gap (um)"    [expr {$tier_y - $core_y0 - $cal_height}]]
puts $report [format "%-28s %12.2f" "u_desc channel (um)"     [expr {$cal0_x - $desc_x1}]]
puts $report [format "%-28s %12.2f" "u_desc top (um)"         $desc_top]
puts $report [format "%-28s %12.2f" "event band low (um)"     $band_low]
puts $report [format "%-28s %12.2f" "event band high (um)"    $band_high]
puts $report [format "%-28s %12.2f" "event pin pitch (um)"    $evt_pitch]
close $report

save_stage 2_floorplan
