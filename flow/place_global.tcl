source [file join [file dirname [info script]] settings.tcl]
read_stage_input
read_sdc $::env(FLOW_SDC)
source $rc_file

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -density $place_density -timing_driven -routability_driven

write_stage_output
