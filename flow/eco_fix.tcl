source [file join [file dirname [info script]] settings.tcl]
read_stage_input_modes
source $rc_file
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# EXTRACTED TIMING
extract_corners [file rootname $::env(FLOW_IN)].def $::env(FLOW_OUT).before
report_stage_timing $reports/before_timing.rpt

# REPAIR
# On the base, paths under fix_setup_margin are repaired on the extracted wires, and their nets routed again
# in place. On the ECO revision only failing paths and limits change, since its frozen table holds the base.
set base [expr {![info exists ::env(FLOW_REVISION)]}]
set setup_margin [expr {$base ? $fix_setup_margin : $eco_setup_margin}]

# The repair takes one hold margin for every scene, and scan shift needs only the small one. The base's
# functional margins by corner come from scenes for the repair alone, whose hold uncertainty is larger
# by the difference.
if {$base} {
  foreach {corner margin} $fix_hold_margins {
    read_sdc -mode func_${corner}_hold $::env(FLOW_SDC)
    set_mode func_${corner}_hold
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $margin - $eco_hold_margin}] [all_clocks]
    define_scene ${corner}_hold -mode func_${corner}_hold -liberty [set ${corner}_libs]
    read_spef -corner ${corner}_hold $::env(FLOW_OUT).before.$corner.spef
  }
  set_mode func
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1

# The database is written before extraction, which drops the router's patches.
write_stage_output

# REPAIRED TIMING
extract_corners $::env(FLOW_OUT).def $::env(FLOW_OUT)
report_stage_timing $reports/after_timing.rpt
