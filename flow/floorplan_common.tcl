# ---------------------------------------------------------------
# floorplan_common.tcl  die, rows and tracks of awg
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $::env(FLOW_NETLIST)
link_design awg
read_sdc $sdc_func
source $layer_rc_file

# Synthesis leaves buffer trees for placement to rebuild.
remove_buffers

set block [ord::get_db_block]
set db    [ord::get_db]

# ===============================================================
# Size
# ===============================================================

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[dict exists $scan_swap $name]} {
        set twin [$db findMaster [dict get $scan_swap $name]]
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
        incr flop_count
    }
}

# The outline is fixed, so a netlist that no longer fits the band of
# starting utilization stops here rather than growing or shrinking the die.
lassign $die_size    die_width die_height
lassign $core_origin core_margin core_margin_y
lassign $core_size   core_width core_height
set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN starting utilization %.2f %%" [expr {100 * $utilization}]]
lassign $start_utilization low high
if {$utilization < $low || $utilization > $high} {
    error [format "floorplan: starting utilization %.2f %% is outside the band %.0f to %.0f %% on the fixed core" \
        [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin_y [expr {$core_margin + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks $top_supply_layer

set core_x0 $core_margin
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
set core_xc [expr {($core_x0 + $core_x1) / 2.0}]

proc on_sites {x} {
    global core_x0 site_width
    return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

proc on_rows {y} {
    global core_y0 row_height
    return [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-9) * $row_height}]
}

# ===============================================================
# Macros and pins
# ===============================================================

proc one_macro {role} {
    set found [find_macros $role]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros found for $role, expected one"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc put_macro {role x y} {
    global macro_orient
    set inst [one_macro $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $macro_orient $role] -exact
    $inst setPlacementStatus FIRM
}

proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Places ports in order along one edge, from start in steps of pitch.
proc edge_pins {ports edge start pitch} {
    global die_width die_height pin_layer_west_east pin_layer_north_south pin_depth track_x_pitch track_y_pitch
    set at $start
    foreach port $ports {
        switch $edge {
            west  { set spot [list 0.0 [on_track $at $track_y_pitch]] }
            east  { set spot [list $die_width [on_track $at $track_y_pitch]] }
            south { set spot [list [on_track $at $track_x_pitch] 0.0] }
            north { set spot [list [on_track $at $track_x_pitch] $die_height] }
        }
        if {$edge in {west east}} {
            place_pin -pin_name $port -layer $pin_layer_west_east -location $spot \
                -pin_size [list $pin_depth 0.20] -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $pin_layer_north_south -location $spot \
                -pin_size [list 0.20 $pin_depth] -force_to_die_boundary
        }
        set at [expr {$at + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
