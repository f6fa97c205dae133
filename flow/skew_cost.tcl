source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macro_advance.tcl]

# LAYOUT AT THE SLOW CORNER
define_corners slow
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $pdk_refs/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
read_def $::env(SKEW_DEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow [file rootname $::env(SKEW_DEF)].slow.spef

# FLOP ARRIVALS
set arrivals [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    continue
  }
  dict set arrivals [get_full_name $pin] [clock_arrival $pin slow]
}
set values [lsort -real [dict values $arrivals]]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# WORST PATHS
# Each path's clock skew is the capture flop's arrival minus the launch flop's. Paths to or from a macro
# carry its advance on purpose and are left out, as are ports.
set report [open $::env(SKEW_REPORT) w]
puts $report [format "clk_core flops %d, arrivals %.3f / %.3f / %.3f ns at slow" [llength $values] \
  [lindex $values 0] $mean [lindex $values end]]
puts $report [format "%-8s %-8s %-8s %-8s %s" slack launch capture skew endpoint]
set count 0
set costs {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_property $path endpoint]
  set launch_pin [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "is_register_clock == 1"]
  set capture_pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
  if {[llength $launch_pin] != 1 || [llength $capture_pin] != 1 ||
      ![dict exists $arrivals [get_full_name $launch_pin]] || ![dict exists $arrivals [get_full_name $capture_pin]]} {
    continue
  }
  set launch [expr {[dict get $arrivals [get_full_name $launch_pin]] - $mean}]
  set capture [expr {[dict get $arrivals [get_full_name $capture_pin]] - $mean}]
  set skew [expr {$capture - $launch}]
  lappend costs $skew
  if {[incr count] <= 20} {
    puts $report [format "%+.3f   %+.3f   %+.3f   %+.3f   %s" [get_property $path slack] $launch $capture $skew [get_full_name $end]]
  }
  if {$count == 200} {
    break
  }
}
set losing [lmap skew $costs {expr {$skew < 0 ? $skew : [continue]}}]
puts $report [format "%d worst flop-to-flop endpoints: %d lose to skew, %.3f ns at most, %.3f ns on average over all" \
  [llength $costs] [llength $losing] [expr {[llength $losing] ? [tcl::mathfunc::min {*}$losing] : 0.0}] \
  [expr {[tcl::mathop::+ 0.0 {*}$costs] / max(1, [llength $costs])}]]
close $report
