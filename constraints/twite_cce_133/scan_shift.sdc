# CLOCKS
# The tester shifts both domains at 25 MHz on aligned edges.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]

# MODE
# Shift with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
# Chain 0 holds the clk_axi flops and chains 1 to 7 the clk_core flops.
set axi_chain [at_mean_arrival clk_axi]
set_input_delay {*}$axi_chain -max 16.0 [get_ports {scan_in[0]}]
set_input_delay {*}$axi_chain -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$axi_chain -max 16.0 [get_ports {scan_out[0]}]
set_output_delay {*}$axi_chain -min 0 [get_ports {scan_out[0]}]

set core_chain [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_scan_out [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core_chain -max 16.0 $core_scan_in
set_input_delay {*}$core_chain -min 0 $core_scan_in
set_output_delay {*}$core_chain -max 16.0 $core_scan_out
set_output_delay {*}$core_chain -min 0 $core_scan_out

# RESETS
# test_mode takes each reset pin straight to its domain's reset pins. The tester drives it on its own
# domain's clock with the scan ports' budget, so these are recovery and removal paths too.
set_input_delay {*}$core_chain -max 16.0 [get_ports rst_core_n]
set_input_delay {*}$core_chain -min 0 [get_ports rst_core_n]
set_input_delay {*}$axi_chain -max 16.0 [get_ports rst_axi_n]
set_input_delay {*}$axi_chain -min 0 [get_ports rst_axi_n]
