# ---------------------------------------------------------------
# scan_stitch.tcl  scan chains of awg stitched by location
# ---------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ===============================================================
# Flops and their clocks
# ===============================================================

set scan_masters [dict values $scan_swap]
set core_flops {}
set axi_flops  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    # Spare flops stay off the chains, with their clock and scan pins tied.
    if {$spare_pitch ne "" && [string match ${spare_prefix}* [$inst getName]]} {
        continue
    }
    switch -- [clock_root [$inst findITerm CLK]] {
        clk_core { lappend core_flops $inst }
        clk_axi  { lappend axi_flops $inst }
        default  { error "scan_stitch: [$inst getName] has no clock from a port" }
    }
}

# ===============================================================
# Order
# ===============================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Passes of scan_row_height across the group, an odd number of them, so
# that the chain starts at the west edge and ends at the east edge.
proc serpentine {insts} {
    global scan_row_height
    set low  1e9
    set high -1e9
    foreach inst $insts {
        set y [lindex [centre $inst] 1]
        set low  [expr {min($low, $y)}]
        set high [expr {max($high, $y)}]
    }
    set passes [expr {max(1, int(round(($high - $low) / $scan_row_height)))}]
    if {$passes % 2 == 0} {
        incr passes
    }
    set height [expr {($high - $low) / $passes + 1e-6}]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set pass  [expr {min($passes - 1, int(($y - $low) / $height))}]
        set along [expr {$pass % 2 ? -$x : $x}]
        lappend keyed [list $pass $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $ordered {lindex $entry 2}]
}

# Moves a synchronizer's first stage off the end of a chain.
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set at $last} {$at > 0 && [first_stage [lindex $chain $at]]} {incr at -1} {}
    if {$at != $last} {
        set keep [lindex $chain $at]
        set chain [lreplace $chain $at $at]
        lappend chain $keep
    }
    if {[first_stage [lindex $chain end]]} {
        error "scan_stitch: a chain holds only first synchronizer stages"
    }
    return $chain
}

set by_height [lsort -real -index 0 [lmap inst $core_flops {list [lindex [centre $inst] 1] $inst}]]
set per_chain [expr {double([llength $by_height]) / $scan_chains_core}]
set chains {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set first [expr {int(round($chain * $per_chain))}]
    set last  [expr {int(round(($chain + 1) * $per_chain)) - 1}]
    set band  [lmap entry [lrange $by_height $first $last] {lindex $entry 1}]
    dict set chains $chain [safe_end [serpentine $band]]
}
dict set chains $scan_chain_axi [safe_end [serpentine $axi_flops]]

# ===============================================================
# Wiring
# ===============================================================

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin label} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $label]
        $iterm connect $net
    }
    return $net
}

# A scan output is tied low in the RTL. Its tie goes once nothing else
# reads it, and a buffer beside the last flop drives the port.
proc drive_scan_out {chain from_net near} {
    global block db scan_out_buffer
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    $bterm disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]]} {
        if {[$old_net getName] eq [$bterm getName]} {
            $old_net rename "scan_tie_$chain"
        }
    } elseif {$old_net ne "NULL"} {
        set loads 0
        set ties {}
        foreach pin [$old_net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend ties [$pin getInst]
            } else {
                incr loads
            }
        }
        if {!$loads} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old_net
        }
    }
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    lassign [$near getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $from_net
        } elseif {[$pin isOutputSignal]} {
            $pin connect $port_net
        }
    }
}

set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock flops first last]
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set step 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q "scan_link_${chain}_$step"]
        incr step
    }
    drive_scan_out $chain $previous [lindex $flops end]
    set clock [expr {$chain == $scan_chain_axi ? "clk_axi" : "clk_core"}]
    puts $report [format "%-6d %-9s %7d  %-40s %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
