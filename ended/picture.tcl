# ---------------------------------------------------------------
# picture.tcl  drawing of the release 1.4 spares and their wires
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [sram_view $master lef]
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set units [$block getDefUnits]
set die   [$block getDieArea]
set scale 0.5   ;# pixels per um
set top   [expr {[$die yMax] / double($units)}]

proc pixel_x {dbu} {
    return [expr {$dbu / double($::units) * $::scale}]
}

proc pixel_y {dbu} {
    return [expr {($::top - $dbu / double($::units)) * $::scale}]
}

# Macros light, logic grey, unused spares blue, used spares red, and the
# wires of the nets that the change made or rewired in orange. The
# drawing is written as ImageMagick's vector format; y runs downwards.
set out [open $::env(FLOW_IMAGE_MVG) w]
set width  [expr {int([pixel_x [$die xMax]])}]
set height [expr {int([pixel_y [$die yMin]])}]
puts $out "viewbox 0 0 $width $height"
puts $out "fill white rectangle 0,0 $width,$height"

set used_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$master isBlock]} {
        set colour "#dde4ee"
    } elseif {[string match ${spare_prefix}* $name]} {
        set output [expr {[$master findMTerm Y] ne "NULL" ? "Y" : ([$master findMTerm X] ne "NULL" ? "X" : "Q")}]
        set iterm  [$inst findITerm $output]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend used_cells $inst
            continue
        }
        set colour "#1f4fb4"
    } else {
        set colour "#c8c8c8"
    }
    puts $out [format "fill %s rectangle %.1f,%.1f %.1f,%.1f" $colour [pixel_x [$box xMin]] [pixel_y [$box yMax]] \
        [pixel_x [$box xMax]] [pixel_y [$box yMin]]]
}

# Only the nets that a used spare drives: the layout's own nets that feed
# the change keep their colour.
set drawn  [dict create]
set walker [odb::dbWireShapeItr]
set shape  [odb::dbShape]
puts $out "fill #f08c00 stroke #f08c00 stroke-width 1.5"
foreach inst $used_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getWire] eq "NULL"} {
            continue
        }
        if {[dict exists $drawn [$net getName]]} {
            continue
        }
        dict set drawn [$net getName] 1
        $walker begin [$net getWire]
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                continue
            }
            puts $out [format "rectangle %.1f,%.1f %.1f,%.1f" [pixel_x [$shape xMin]] [pixel_y [$shape yMax]] \
                [pixel_x [$shape xMax]] [pixel_y [$shape yMin]]]
        }
    }
}

# Used spares on top, each drawn larger than its cell so that it shows
puts $out "fill #d62728 stroke #7a0000 stroke-width 1"
foreach inst $used_cells {
    set box [$inst getBBox]
    set x [pixel_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [pixel_y [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $out [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {$x - 4}] [expr {$y - 4}] [expr {$x + 4}] [expr {$y + 4}]]
}
close $out
puts "PICTURE used spares: [llength $used_cells], nets drawn: [dict size $drawn]"
