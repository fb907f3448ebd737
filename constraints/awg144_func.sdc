# ---------------------------------------------------------------
# awg144_func.sdc  functional mode constraints of the 144 MHz grade
# ---------------------------------------------------------------

# ===============================================================
# Clocks
# ===============================================================

create_clock -name clk_core -period 6.944                     [get_ports clk_core]
create_clock -name clk_axi  -period 13.888 -waveform {0 6.944} [get_ports clk_axi]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# clk_axi is divided from clk_core outside the block and may arrive up to
# 0.3 ns early or late against it at the ports, so transfers between the
# two clocks carry that skew on top of the common uncertainty.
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

# Functional mode holds scan_en low, so every scan flop takes D and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test_mode low, so both resets pass through their
# synchronizers rather than the test bypass.
set_case_analysis 0 [get_ports test_mode]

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

# Timestamp
set_input_delay  {*}$core_edge -max 4.3 [get_ports {ts_value[*] ts_strobe}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {ts_value[*] ts_strobe}]

# Event bus
set_input_delay  {*}$core_edge -max 3.9 [get_ports {evt_in_data[*] evt_in_valid}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {evt_in_data[*] evt_in_valid}]
set_output_delay {*}$core_edge -max 3.9 [get_ports {evt_out_data[*] evt_out_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {evt_out_data[*] evt_out_valid}]

# DAC bus
set_output_delay {*}$core_edge -max 3.5 [get_ports {dac_code[*] dac_channel[*] dac_valid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {dac_code[*] dac_channel[*] dac_valid}]

# AXI4-Lite and interrupt
set axi_inputs  [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
                            axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
                            axi_rdata[*] axi_rresp[*] axi_rvalid irq}]
set_input_delay  {*}$axi_edge  -max 7.8 $axi_inputs
set_input_delay  {*}$axi_edge  -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge  -max 7.8 $axi_outputs
set_output_delay {*}$axi_edge  -min 0.0 $axi_outputs

# Scan ports, chains 0 to 6 on clk_core and chain 7 on clk_axi
set_input_delay  {*}$core_edge -max 4.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                                     scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                                     scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set_input_delay  {*}$axi_edge  -max 4.3 [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_edge  -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_edge -max 3.9 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                                     scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                                     scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$axi_edge  -max 3.9 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge  -min 0.0 [get_ports {scan_out[7]}]

# ===============================================================
# Resets
# ===============================================================

# rst_core_n and rst_axi_n are asynchronous and feed only the first flop of
# their two-flop synchronizer here, so they get no clocked budget. The
# bound keeps the wire from the pin to that flop short, and the hold check
# is dropped because no clock launches the input.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold                    -from [get_ports {rst_core_n rst_axi_n}]
