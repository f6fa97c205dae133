source [file join [file dirname [info script]] settings.tcl]
read_stage_input_modes
source $rc_file
set reports $::env(FLOW_REPORTS)

set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
write_stage_output

# ROUTED TIMING
extract_corners $::env(FLOW_OUT).def $::env(FLOW_OUT)
report_stage_timing $reports/routed_timing.rpt
