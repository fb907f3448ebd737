# ---------------------------------------------------------------
# views.tcl  abstract, netlists and parasitics of awg for hand-off
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set view_dir  $::env(FLOW_VIEW_DIR)
set view_work $::env(FLOW_VIEW_WORK)

read_views
read_db $::env(FLOW_VIEW_SOURCE)
set block [ord::get_db_block]

# ===============================================================
# Abstract
# ===============================================================

# Every layer that the block uses is closed over the whole die, which
# leaves TopMetal2 to the chip. The supply pins are the TopMetal1 straps.
write_abstract_lef -bloat_occupied_layers $view_dir/awg.lef

# ===============================================================
# Netlists
# ===============================================================

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}

set placed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical_only} {
        dict incr placed $master
    }
}
puts "VIEWS netlist: [llength [$block getInsts]] instances, physical only\
    [join [lmap {master count} $placed { format "%s %d" $master $count }] {, }]"

# The netlist with every cell carries the supply connections too, as
# layout versus schematic at the chip needs them.
write_verilog -include_pwr_gnd $view_dir/awg_physical.v
write_verilog -remove_cells $physical_only $view_dir/awg.v

# ===============================================================
# Parasitics
# ===============================================================

# The flow's rules hold one model, the nominal one, so both corners come
# from one extraction. The slow corner takes every capacitance 12 % up
# and the fast corner 12 % down, with resistance as extracted; sign-off
# sets its max and min RC apart in the same way.
set corner_capacitance [list $slow_corner 1.12 $fast_corner 0.88]

# Scales every ground and coupling capacitance and each net's total.
proc scale_capacitance {nominal scaled factor} {
    set in  [open $nominal r]
    set out [open $scaled w]
    fconfigure $in  -buffersize 1048576
    fconfigure $out -buffersize 1048576
    set section ""
    set nets 0
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set word [lindex [split $line] 0]
            if {$word eq "*D_NET"} {
                lassign $line word net total
                set line [format "*D_NET %s %.6g" $net [expr {$total * $factor}]]
                incr nets
            } elseif {$word eq "*C_UNIT"} {
                puts $out $line
                set line [format "// capacitance of the nominal extraction times %s" $factor]
            }
            set section $word
        } elseif {$section eq "*CAP" && $line ne ""} {
            set fields [split $line]
            set value  [lindex $fields end]
            set line   [join [lreplace $fields end end [format %.6g [expr {$value * $factor}]]]]
        }
        puts $out $line
    }
    close $in
    close $out
    return $nets
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $view_work/awg_nominal.spef

dict for {corner factor} $corner_capacitance {
    set nets [scale_capacitance $view_work/awg_nominal.spef $view_dir/awg_$corner.spef $factor]
    puts "VIEWS parasitics: $corner, $nets nets, capacitance times $factor"
}
