# ---------------------------------------------------------------
# awg_capture.sdc  scan capture mode constraints of awg
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================

create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi  -period 40.0 [get_ports clk_axi]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The chip top may deliver clk_axi up to 0.3 ns early or late against
# clk_core in this mode too, so transfers between the two clocks carry
# that skew on top of the common uncertainty.
set_clock_uncertainty -from clk_core -to clk_axi  -setup 0.56
set_clock_uncertainty -from clk_axi  -to clk_core -setup 0.56
set_clock_uncertainty -from clk_core -to clk_axi  -hold  0.35
set_clock_uncertainty -from clk_axi  -to clk_core -hold  0.35

# ===============================================================
# On-chip variation
# ===============================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ===============================================================
# Test controls
# ===============================================================

# The tester moves scan_en like any other input, 0 to 16 ns after an
# edge, so it keeps its port budget below and every path from it to the
# scan enables of the flops and clock gates is timed.

# Capture holds test_mode high, so each raw reset reaches its domain
# through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

# ===============================================================
# Drivers and loads
# ===============================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ===============================================================
# Port budgets
# ===============================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set axi_edge  [at_mean_arrival clk_axi]

set axi_inputs  [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
                            axi_bready axi_araddr[*] axi_arvalid axi_rready scan_in[7]}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
                            axi_rdata[*] axi_rresp[*] axi_rvalid irq scan_out[7]}]
set core_inputs  [get_ports {ts_value[*] ts_strobe evt_in_data[*] evt_in_valid scan_en test_mode
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {evt_out_data[*] evt_out_valid dac_code[*] dac_channel[*] dac_valid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Tester budget, 40 % of the capture period on every port
set_input_delay  {*}$core_edge -max 16.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs
set_input_delay  {*}$axi_edge  -max 16.0 $axi_inputs
set_input_delay  {*}$axi_edge  -min 0.0  $axi_inputs
set_output_delay {*}$axi_edge  -max 16.0 $axi_outputs
set_output_delay {*}$axi_edge  -min 0.0  $axi_outputs

# ===============================================================
# Resets
# ===============================================================

# A pattern may pulse a reset in place of the capture edge. The bypass
# sends each raw reset straight to the reset pins of its domain, so the
# bound covers that tree and leaves the release 8 ns before the next edge.
# The hold check is dropped because the pulse replaces the clock edge of
# its tester cycle, so the last edge before a release is a cycle earlier.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold                     -from [get_ports {rst_core_n rst_axi_n}]

# From release 1.9 the readies of a core access are held low through one
# gate while rst_core_n is low in test mode. That path from port to port
# gets the reset's 16 ns and the 8 ns that the 40 ns cycle leaves between
# the input and output budgets. Earlier releases have no such gate.
if {[llength [get_cells -quiet {u_axi.core_access*}]]} {
    set_max_delay 24.0 -ignore_clock_latency -from [get_ports rst_core_n] \
        -to [get_ports {axi_awready axi_wready axi_arready}]
}
