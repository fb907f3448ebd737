# ---------------------------------------------------------------
# synth.tcl  gatesyn synthesis of awg at the slow corner
# ---------------------------------------------------------------

lassign $argv out_dir modes sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# ===============================================================
# Libraries
# ===============================================================

# Same views as the layout
source [file join [file dirname [info script]] .. flow settings.tcl]

# The cell library comes first, since it sets the units.
read_liberty $cell_lib
foreach master $sram_masters {
    read_liberty [sram_view $master lib]
}

# Wires from the kit's layers, not the library's wire load model
read_lef -tech $tech_lef
read_lef       $cell_lef
foreach master $sram_masters {
    read_lef [sram_view $master lef]
}

set_thread_count 8

# Scan flops come in after the floorplan, and clock gates only where the
# RTL places them. Delay, tristate, latch and physical cells stay out.
set_dont_use {
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_dl*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
}

# ===============================================================
# Registers as written
# ===============================================================

# Registers keep the RTL's names and polarity, and constant or equal ones
# stay, so the register-by-register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ===============================================================
# Design
# ===============================================================

read_rtl -top awg -parameter MODES=$modes {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# An always-enabled clock gate would be swept without this.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# Extra margin on the compound adds, from the layout settings. A part's
# settings may name further stage registers in synth_margin_stages.
set margin_stages {u_interp.stage2_acc* u_interp.stage4_acc* u_interp.stage6_value* u_calib.stage3_code*}
if {[info exists synth_margin_stages]} {
    lappend margin_stages {*}$synth_margin_stages
}
foreach stage $margin_stages {
    set registers [get_cells $stage]
    if {![llength $registers]} {
        error "synth: no registers match $stage"
    }
    set_path_margin $synth_adder_margin -to $registers
}

synthesize -effort $synth_effort -stages $out_dir/stages

# ===============================================================
# Results
# ===============================================================

report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_cells.txt
report_checks -path_count 20  > $out_dir/synth_paths.txt
write_netlist $out_dir/awg.v

# Cell counts: logic cells leave out buffers and ties, as sign-off counts
set all_cells   0
set logic_cells 0
set macro_cells 0
set area        0.0
foreach cell [get_cells *] {
    incr all_cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macro_cells
    } elseif {![get_property $cell is_buffer] && ![string match "sg13g2_tie*" [get_property $cell ref_name]]} {
        incr logic_cells
    }
}
set counts [open $out_dir/synth_counts.txt w]
puts $counts [format "%-12s %s" modes $modes]
puts $counts [format "%-12s %d" cells $all_cells]
puts $counts [format "%-12s %d" logic_cells $logic_cells]
puts $counts [format "%-12s %d" macros $macro_cells]
puts $counts [format "%-12s %.1f" area_um2 $area]
close $counts
