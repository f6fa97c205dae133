source [file join [file dirname [info script]] settings.tcl]
read_stage_input_modes
source $rc_file
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(FLOW_OUT).before.spef
read_spef $::env(FLOW_OUT).before.spef
report_stage_timing $reports/before_timing.rpt

# REPAIR
# Only cells on failing paths and limits change, and their nets are routed again in place.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1

# The database is written before extraction, which drops the router's patches.
write_stage_output

# REPAIRED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(FLOW_OUT).spef
read_spef $::env(FLOW_OUT).spef
report_stage_timing $reports/after_timing.rpt
