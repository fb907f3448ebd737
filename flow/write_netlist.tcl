# ---------------------------------------------------------------
# write_netlist.tcl  placed netlist of awg without scan outputs
# ---------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_place

# The RTL ties the scan outputs low, so they and the buffers that drive
# them are taken off this copy; the equivalence check holds scan_en low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        set net  [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
    }
}

write_verilog $::env(FLOW_NETLIST)
