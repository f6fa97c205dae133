# CLOCKS
create_clock -name clk_core -period 7.5 [get_ports clk_core]

# clk_axi is clk_core divided by two outside the block with rising edges aligned, so the two are timed together.
create_clock -name clk_axi -period 15.0 -waveform {0 7.5} [get_ports clk_axi]

# MODE
# Shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
# Nothing is shifted while scan_en is low, but the chain ends are functional flops.
# A small budget on each chain's own clock keeps those paths constrained.
set axi_chain [at_mean_arrival clk_axi]
set_input_delay {*}$axi_chain -max 2.0 [get_ports {scan_in[0]}]
set_input_delay {*}$axi_chain -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$axi_chain -max 2.0 [get_ports {scan_out[0]}]
set_output_delay {*}$axi_chain -min 0 [get_ports {scan_out[0]}]

set core_chain [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_scan_out [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$core_chain -max 2.0 $core_scan_in
set_input_delay {*}$core_chain -min 0 $core_scan_in
set_output_delay {*}$core_chain -max 2.0 $core_scan_out
set_output_delay {*}$core_chain -min 0 $core_scan_out

# RESETS
# Each reset pin reaches only the first stage of its domain's synchronizer, which asserts and releases the
# domain on its own clock, so the reset pins of all other flops are timed for recovery and removal.
# The pin to the first stage is bounded to one core cycle without clock latency. A hold miss there only
# moves the reset by one edge, which the minimum reset lengths allow.
# Each pin takes its own domain's clock, so that the first stage is a constrained endpoint.
set core_reset [at_mean_arrival clk_core]
set_input_delay {*}$core_reset -max 0 [get_ports rst_core_n]
set_input_delay {*}$core_reset -min 0 [get_ports rst_core_n]
set axi_reset [at_mean_arrival clk_axi]
set_input_delay {*}$axi_reset -max 0 [get_ports rst_axi_n]
set_input_delay {*}$axi_reset -min 0 [get_ports rst_axi_n]
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
