# CLOCK MARGINS
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
# A data edge may take an eighth of the functional period at the slow corner, where Liberty's own limit of
# 2.5 ns let one gate's edge take a quarter of it. The limit is set on the clocks' data paths only, so
# the clock nets keep the tree's own bound.
set_max_fanout 8 [current_design]
set_max_transition -data_path 0.94 [all_clocks]

# DRIVERS AND LOADS
set north_in [get_ports {hdr_valid hdr_data[*] crd_valid crd_data[*]}]
set north_out [get_ports {hdr_ready crd_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $north_in
set_load 0.010 $north_out

set south_in [get_ports {dma_cmd_ready dma_cpl_valid dma_cpl_data[*]}]
set south_out [get_ports {dma_cmd_valid dma_cmd_data[*] dma_cpl_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $south_in
set_load 0.010 $south_out

set west_in [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set west_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $west_in
set_load 0.020 $west_out

# Clocks, resets and scan ports are driven like the links.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_axi rst_core_n rst_axi_n scan_in*}]
set_load 0.020 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# NORTH LINKS
set north [at_mean_arrival clk_core]
set_input_delay {*}$north -max 3.3 $north_in
set_input_delay {*}$north -min 0 $north_in
set_output_delay {*}$north -max 3.3 $north_out
set_output_delay {*}$north -min 0 $north_out

# SOUTH LINKS
set south [at_mean_arrival clk_core]
set_input_delay {*}$south -max 3.75 $south_in
set_input_delay {*}$south -min 0 $south_in
set_output_delay {*}$south -max 3.75 $south_out
set_output_delay {*}$south -min 0 $south_out

# REGISTER SLAVE AND INTERRUPT
set west [at_mean_arrival clk_axi]
set_input_delay {*}$west -max 7.5 $west_in
set_input_delay {*}$west -min 0 $west_in
set_output_delay {*}$west -max 7.5 $west_out
set_output_delay {*}$west -min 0 $west_out

# IN-RESET STATE
# Each domain's out-of-reset flag changes just after an edge of its own clock and reaches the other domain through a two-stage synchronizer.
# The wire to the first stage is bounded without clock latency. A hold miss there only moves the capture by a cycle, which the synchronizer allows.
set first_stages [get_pins {u_reg_core.u_axi_up.meta*/D u_axi_regs.u_core_up.meta*/D}]
set_max_delay 7.0 -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages
