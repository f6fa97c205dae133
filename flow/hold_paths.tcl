source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macro_advance.tcl]

# INPUTS
set layout $::env(HOLD_DEF)
set parasitics [file rootname $layout]
foreach file [list $layout $parasitics.slow.spef $parasitics.fast.spef $::env(FLOW_SDC)] {
  if {![file readable $file]} {
    error "hold paths: no $file"
  }
}

# MODE
# The fix stage's hold aim in each mode, over the constraints' own uncertainty
set mode [expr {[info exists ::env(HOLD_MODE)] && $::env(HOLD_MODE) ne "" ? $::env(HOLD_MODE) : "func"}]
if {$mode eq "func"} {
  set aims $fix_hold_margins
} elseif {$mode eq "scan_shift"} {
  set aims [list slow $eco_hold_margin fast $eco_hold_margin]
} else {
  error "hold paths: mode $mode is neither func nor scan_shift"
}

# LAYOUT AT BOTH CORNERS
# One mode a run, since with both modes in one openroad session the port budgets lose the clock arrival of
# their reference register. The constraints are read on the extracted wires, as at the finish stage, because
# they pick that register when read.
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $pdk_refs/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_def $layout
read_spef -corner slow $parasitics.slow.spef
read_spef -corner fast $parasitics.fast.spef
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# HOLD CELLS
# The same rule as hold_cells.py: the repair's name and number, on one of its masters.
set hold_cells {}
foreach cell [get_cells hold*] {
  set name [get_full_name $cell]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[123]_1)$} $master]} {
    error "hold paths: hold cell $name is a $master"
  }
  lappend hold_cells [list $name $master]
}
if {![llength $hold_cells]} {
  error "hold paths: no hold cells in $layout"
}

# WORST HOLD PATH THROUGH EACH CELL
# One record a line for hold_paths.py, each path as the timer's own JSON report on one line, after the mean
# clock arrivals at its launch and capture clock pins.
proc report_text {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  return $text
}

proc pin_arrival {name corner} {
  if {![dict exists $::arrivals $corner $name]} {
    dict set ::arrivals $corner $name [format %.6f [clock_arrival [get_pins $name] $corner]]
  }
  return [dict get $::arrivals $corner $name]
}

# The last pin of one of the report's clock paths, which ends where the next key begins. A path from a
# port has no launch clock path.
proc clock_pin {text path next} {
  set start [string first "\"$path\":" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "\"$next\":" $text $start]
  if {$end < 0} {
    error "hold paths: no $next after $path in a report"
  }
  set pins [regexp -all -inline {"pin": "([^"]*)"} [string range $text $start $end]]
  return [lindex $pins end]
}

set arrivals [dict create]
set report [open $::env(HOLD_REPORT) w]
puts $report [join [list design $layout [llength $hold_cells]] \t]
puts $report [join [list mode $mode $::env(FLOW_SDC)] \t]
foreach {corner aim} $aims {
  puts $report [join [list aim $corner $aim] \t]
}
foreach corner {fast slow} {
  foreach cell $hold_cells {
    lassign $cell name master
    set text [report_text [list report_checks -path_delay min -corner $corner -through [get_pins $name/X] -format json]]
    if {![string match {*"checks":*} $text]} {
      error "hold paths: no report of the paths through $name at $corner"
    }
    set count [regexp -all {"type": } $text]
    if {!$count} {
      puts $report [join [list none $corner $name $master] \t]
      continue
    }
    if {$count != 1} {
      error "hold paths: $count paths reported through $name at $corner"
    }
    set launch [clock_pin $text source_clock_path source_path]
    set capture [clock_pin $text target_clock_path data_arrival_time]
    set launch_mean [expr {$launch eq "" ? "-" : [pin_arrival $launch $corner]}]
    set capture_mean [expr {$capture eq "" ? "-" : [pin_arrival $capture $corner]}]
    puts $report [join [list path $corner $name $master $launch_mean $capture_mean [string map {\n ""} $text]] \t]
  }
}
puts $report end
close $report
