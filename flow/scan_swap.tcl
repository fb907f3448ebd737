# ---------------------------------------------------------------
# scan_swap.tcl  swap of every flop for its scan twin
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_replace fails on this kit once the grid exists, so the flops are
# rebuilt here by hand, before the grid: each keeps its name, place and
# nets, SCE joins scan_en, and SCD stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $old_master]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_swap $old_master]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_swap [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left || !$swapped} {
    error "scan_swap: $swapped flops swapped, $left left without scan"
}

set report [open $build_dir/scan_swap.rpt w]
puts $report "flops swapped $swapped"
close $report

save_stage 3_scan
