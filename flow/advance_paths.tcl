source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macro_advance.tcl]
read_stage_input_modes
source $rc_file
set_propagated_clock [all_clocks]

# The paths are priced on fresh global routes of the stage's placement, before detailed routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
set block [ord::get_db_block]
register_tables {clk_core}
set aim $::env(ADVANCE_AIM)

# PATHS BY MACRO
# The worst setup slack into each macro's data, address and enable pins and out of its DOUT, at the slow
# corner, and the worst hold slack into its inputs at both corners, beside its advance.
set report [open $::env(ADVANCE_REPORT) w]
puts $report [format "%-34s %8s %9s %9s %9s %9s %9s %9s" macro advance "in setup" "out setup" "hold slow" "hold fast" "most" "least"]
set highest 99.0
set lowest -99.0
foreach entry [macro_clock_sets $block] {
  lassign $entry name macro_pins own
  set cell [dict get $register_cell $name]
  set advance [macro_advance $macro_pins $own slow]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  set in_path [lindex [find_timing_paths -path_delay max -scene slow -to $inputs -sort_by_slack] 0]
  set out_path [lindex [find_timing_paths -path_delay max -scene slow -from $cell -sort_by_slack] 0]
  set hold_slow [lindex [find_timing_paths -path_delay min -scene slow -to $inputs -sort_by_slack] 0]
  set hold_fast [lindex [find_timing_paths -path_delay min -scene fast -to $inputs -sort_by_slack] 0]
  set in_slack [get_property $in_path slack]
  set out_slack [get_property $out_path slack]
  set most [expr {$advance + $in_slack - $aim}]
  set least [expr {$advance - $out_slack + $aim}]
  set highest [expr {min($highest, $most)}]
  set lowest [expr {max($lowest, $least)}]
  puts $report [format "%-34s %8.3f %+9.3f %+9.3f %+9.3f %+9.3f %9.3f %9.3f" $name $advance $in_slack $out_slack \
    [get_property $hold_slow slack] [get_property $hold_fast slack] $most $least]
}
puts $report [format "advance that keeps %.2f ns of setup on every macro path: %.3f to %.3f ns" $aim $lowest $highest]
close $report
