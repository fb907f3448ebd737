# ---------------------------------------------------------------
# common.tcl  libraries and stage loading for the awg layout
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set build_dir   $::env(FLOW_BUILD)
set sdc_func    $::env(FLOW_SDC)

proc read_views {} {
    global tech_lef cell_lef cell_lib sram_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef [sram_view $master lef]
    }
    read_liberty $cell_lib
    foreach master $sram_masters {
        read_liberty [sram_view $master lib]
    }
}

# Reads the views, one saved stage and the constraints.
proc load_stage {stage} {
    global build_dir sdc_func layer_rc_file
    read_views
    read_db $build_dir/$stage.odb
    read_sdc $sdc_func
    source $layer_rc_file
}

# Writes a stage as database and DEF, since the sign-off tools read DEF.
proc save_stage {stage} {
    global build_dir
    write_db  $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Macros of one role, found by master and instance pattern
proc find_macros {role} {
    global macro_roles
    lassign [dict get $macro_roles $role] master pattern
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Driving pin of a net, or an empty word for a port or an undriven net
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# Port at the root of a clock pin, through clock gates, buffers and
# inverters, or an empty word where something else drives it.
proc clock_root {iterm} {
    global clock_gate_masters
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] in $clock_gate_masters} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc is_inverter {inst} {
    return [string match "sg13g2_inv_*" [[$inst getMaster] getName]]
}

# Port that drives a pin through buffers and pairs of inverters, or an
# empty word
proc buffered_port {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_inverter $inst]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A synchronizer's first stage samples an asynchronous port directly.
proc first_stage {inst} {
    global sync_inputs
    return [expr {[buffered_port [$inst findITerm D]] in $sync_inputs}]
}
