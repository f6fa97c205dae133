source [file join [file dirname [info script]] settings.tcl]
read_stage_input_modes
source $rc_file
set reports $::env(FLOW_REPORTS)

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR ON GLOBAL ROUTES
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ROUTE
# Detailed routing starts only from a route without overflow, so this one may not end congested.
global_route -verbose -congestion_report_file $reports/congestion.rpt

# ROUTED TIMING
estimate_parasitics -global_routing
report_stage_timing $reports/global_route_timing.rpt

write_stage_output
