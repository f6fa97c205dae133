source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] macro_advance.tcl]
read_stage_input_modes
source $rc_file
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# EXTRACTED ADVANCE
extract_corners [file rootname $::env(FLOW_IN)].def $::env(FLOW_OUT).before
register_tables {clk_core clk_axi}
set macros [macro_clock_sets $block]

proc core_flop_spread {} {
  set arrivals [lmap pin [dict values $::register_pin] {
    set name [plain [get_full_name [get_cells -of_objects $pin]]]
    if {[dict get $::register_clock $name] ne "clk_core" || [dict get $::register_master $name] in $::macro_masters} continue
    clock_arrival $pin slow
  }]
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

proc advance_table {title} {
  set rows {}
  foreach entry $::macros {
    lassign $entry name macro_pins flop_pins
    lappend rows [list $name [macro_advance $macro_pins $flop_pins slow] [macro_advance $macro_pins $flop_pins fast]]
  }
  lassign [core_flop_spread] early mean late
  set report [open $::reports/macro_trim.rpt a]
  puts $report "\n$title"
  puts $report [format "clk_core flops, slow: %.3f / %.3f / %.3f ns, skew %.3f ns" $early $mean $late [expr {$late - $early}]]
  puts $report [format "%-34s %10s %10s" macro "slow ns" "fast ns"]
  foreach row $rows {
    puts $report [format "%-34s %10.3f %10.3f" {*}$row]
  }
  close $report
  return $rows
}

close [open $reports/macro_trim.rpt w]
advance_table "extracted, before the trim"

# TAP CHAINS
# The cells between a macro's clock pins and the tree, each of which drives nothing but the chain
proc tap_chain {macro_pins} {
  set cells {}
  set net [get_nets -of_objects [lindex $macro_pins 0]]
  while {1} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {![string match macro_* $name]} {
      break
    }
    lappend cells $name
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $cells
}

proc size_kind {master} {
  foreach kind $::trim_sizes {
    if {$master in $kind} {
      return $kind
    }
  }
  return {}
}

# MACRO TRIM
# A macro outside the guard band takes the one size change in its chain that brings its advance nearest
# the middle of the band, read on the extracted wires, for as many steps as each gains at least a step's worth.
# A macro still early takes out one of the buffers that the tree stage added as delay, whose own delay
# on the extracted wires gives the gain, since a resized buffer's larger input load eats what it gains.
# That buffer may be one that a size step above has just changed.
global_route -start_incremental
set trimmed {}
set reroute_pins {}
set band_middle [expr {([lindex $macro_trim_guard 0] + [lindex $macro_trim_guard 1]) / 2.0}]
set report [open $reports/macro_trim.rpt a]
puts $report "\nsteps"
foreach entry $macros {
  lassign $entry name macro_pins flop_pins
  set chain [tap_chain $macro_pins]
  set inside 0
  for {set step 0} {$step < $macro_trim_steps} {incr step} {
    set advance [macro_advance $macro_pins $flop_pins slow]
    if {$advance >= [lindex $macro_trim_guard 0] && $advance <= [lindex $macro_trim_guard 1]} {
      set inside 1
      break
    }
    set best ""
    set best_error [expr {abs($advance - $band_middle) - $macro_trim_least_gain}]
    foreach cell $chain {
      set master [get_property [get_cells $cell] ref_name]
      foreach size [size_kind $master] {
        if {$size eq $master} {
          continue
        }
        unset_dont_touch [get_cells $cell]
        replace_cell [get_cells $cell] $size
        set error [expr {abs([macro_advance $macro_pins $flop_pins slow] - $band_middle)}]
        replace_cell [get_cells $cell] $master
        set_dont_touch [get_cells $cell]
        if {$error < $best_error} {
          set best [list $cell $master $size]
          set best_error $error
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best cell master size
    unset_dont_touch [get_cells $cell]
    replace_cell [get_cells $cell] $size
    set_dont_touch [get_cells $cell]
    lappend trimmed $cell
    puts $report [format "%-34s %.3f to %.3f ns, %s from %s to %s" $name $advance \
      [macro_advance $macro_pins $flop_pins slow] $cell $master $size]
  }
  set advance [macro_advance $macro_pins $flop_pins slow]
  if {!$inside && $advance < [lindex $macro_trim_guard 0]} {
    set best ""
    set best_error [expr {abs($advance - $band_middle) - $macro_trim_least_gain}]
    foreach cell $chain {
      if {![string match macro_clock* $cell]} {
        continue
      }
      set input [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
      set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
      set gain [expr {[clock_arrival $output slow] - [clock_arrival $input slow]}]
      set error [expr {abs($advance + $gain - $band_middle)}]
      if {$error < $best_error} {
        set best [list $cell $gain]
        set best_error $error
      }
    }
    if {$best ne ""} {
      lassign $best cell gain
      set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      lappend reroute_pins {*}[lmap pin $loads {get_full_name $pin}]
      set victim [get_cells $cell]
      if {[llength $victim] != 1} {
        error "macro trim: $cell does not name one cell"
      }
      unset_dont_touch $victim
      remove_buffers $victim
      set trimmed [lsearch -all -inline -not -exact $trimmed $cell]
      puts $report [format "%-34s %.3f ns, %s taken out, %.3f ns expected" $name $advance $cell [expr {$advance + $gain}]]
      set advance [expr {$advance + $gain}]
    }
  }
  if {$advance < [lindex $macro_trim_guard 0] || $advance > [lindex $macro_trim_guard 1]} {
    puts $report [format "%-34s %.3f ns, nothing in its chain of %d brings it nearer %.2f ns" $name $advance [llength $chain] $band_middle]
  }
}
set trimmed [lsort -unique $trimmed]
puts $report "cells resized: [llength $trimmed], buffers taken out: [llength [lsort -unique $reroute_pins]] loads moved"
close $report

# LEGALIZE AND ROUTE
# Only the resized cells may move, and their nets are routed again in place.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $trimmed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set reroute {}
foreach name $trimmed {
  foreach iterm [[$block findInst $name] getITerms] {
    lappend reroute [$iterm getNet]
  }
}
foreach name $reroute_pins {
  lappend reroute [get_nets -of_objects [get_pins $name]]
}
foreach net [lsort -unique $reroute] {
  if {[string match _* $net]} {
    set net [$block findNet [get_full_name $net]]
  }
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/trim_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
write_stage_output

# TRIMMED ADVANCE
extract_corners $::env(FLOW_OUT).def $::env(FLOW_OUT)
set outside 0
foreach row [advance_table "extracted, after the trim"] {
  lassign $row name slow
  if {$slow < [lindex $macro_advance_band 0] || $slow > [lindex $macro_advance_band 1]} {
    puts "macro trim: $name at [format %.3f $slow] ns, outside [join $macro_advance_band { to }] ns"
    incr outside
  }
}
report_stage_timing $reports/trim_timing.rpt
if {$outside} {
  error "macro trim: $outside macros outside the band after the trim"
}
