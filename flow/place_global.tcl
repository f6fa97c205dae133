source [file join [file dirname [info script]] settings.tcl]
read_stage_input
read_sdc $::env(FLOW_SDC)
source $rc_file

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The placer's own buffering, done while the cells are still spread out, added over 7,000 buffers and
# inverters (10% of the cell area) that the repair after placement did not need, so it is left to that repair.
global_placement -density $place_density -timing_driven -routability_driven -keep_resize_below_overflow 0

write_stage_output
