source [file join [file dirname [info script]] settings.tcl]
read_stage_input_corners
read_sdc $::env(FLOW_SDC)
source $rc_file
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PORT BUFFERS
# The test inputs are constant in every mode, so the port buffering leaves them out.
buffer_ports -inputs -outputs
foreach name {test_mode scan_en} {
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets $name] -buffer_name ${name}_port -net_name ${name}_port
}
detailed_placement

# TREES
clock_tree_synthesis -sink_clustering_size $clock_leaf_fanout {*}$clock_tree_options
set ::clock_tree_built 1
# The tree is timed on global routes while macros and clk_axi are adjusted. On the placement estimate
# clk_core read 0.26 ns later than on the routed wires and clk_axi as early, which undid the alignment.
global_route -allow_congestion
estimate_parasitics -global_routing

# Clock arrival at a pin, midway between early and late at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {insts} {
  set pins {}
  foreach inst $insts {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Cells ahead of the given loads, one at a time, while each brings the measured pins nearer the target.
# A coarse cell must not pass the target, and a fine one may, by less than it was short.
proc delay_loads {loads measured target name cell_type coarse} {
  set added 0
  while {$added < 8} {
    set before [mean_arrival $measured]
    set cell [insert_buffer -buffer_cell $cell_type -load_pins $loads -buffer_name $name -net_name $name]
    estimate_parasitics -global_routing
    set after [mean_arrival $measured]
    if {($coarse && $after > $target) || abs($target - $after) >= abs($target - $before)} {
      remove_buffers [get_cells [$cell getName]]
      estimate_parasitics -global_routing
      break
    }
    set_dont_touch [get_cells [$cell getName]]
    incr added
  }
  return $added
}

# MACRO ADVANCE
# A macro's own registers are those that take its outputs, or drive its inputs, through two cells at most.
proc near_registers {iterm forward depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  foreach other [$net getITerms] {
    if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
      continue
    }
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend found {*}[near_registers $next $forward [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# The macro's clock pins leave their leaf for a buffer of their own on the nearest net of the tree that is early
# enough and has a fanout slot free. Delay cells then bring them to the target.
proc move_up_tree {inst clock_pins target} {
  set dbu [$::block getDbUnitsPerMicron]
  lassign [[$inst findITerm [get_property [lindex $clock_pins 0] lib_pin_name]] getAvgXY] -> x y
  set candidates {}
  foreach driver [$::block getInsts] {
    # Buffers behind a clock gate carry a gated clock and are never taken.
    if {![string match clkbuf_*_clk_core [$driver getName]]} {
      continue
    }
    set output [get_pins [$driver getName]/X]
    set net [get_nets -of_objects $output]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] >= 8} {
      continue
    }
    lassign [$driver getLocation] dx dy
    lappend candidates [list [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}] $driver $net $output]
  }
  # Room for the tap buffer and its wire, narrowed where no net nearby is that early
  set best ""
  foreach room {0.3 0.2 0.1} {
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance driver net output
      if {$distance > $::macro_tap_reach} {
        break
      }
      if {[clock_arrival $output] <= $target - $room} {
        set best $net
        set best_driver $driver
        break
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 9] {
      lassign $candidate distance driver net output
      puts [format "candidate %s at %.0f um, %.3f ns" [$driver getName] $distance [clock_arrival $output]]
    }
    error "no tree net early enough within $::macro_tap_reach um of [$inst getName], target [format %.3f $target] ns"
  }
  set tap_net [$::block findNet [get_full_name $best]]
  foreach pin $clock_pins {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    $iterm disconnect
    $iterm connect $tap_net
  }
  lassign [$best_driver getLocation] tap_x tap_y
  set cell [insert_buffer -buffer_cell $::macro_tap_cell -load_pins $clock_pins \
    -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] -buffer_name macro_tap -net_name macro_tap]
  set_dont_touch [get_cells [$cell getName]]
  estimate_parasitics -global_routing
}

set advanced {}
set advance_report [open $reports/macro_advance.rpt w]
puts $advance_report [format "%-34s %9s %9s %9s %7s %6s" macro "macro ns" "flops ns" "advance" flops delays]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set own {}
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *BIST* $pin]} {
      continue
    }
    if {[regexp {^[AB]_CLK$} $pin]} {
      lappend clock_pins [get_pins [$inst getName]/$pin]
    } elseif {[string match *_DOUT* $pin]} {
      lappend own {*}[near_registers $iterm 1 2]
    } elseif {[$iterm isInputSignal]} {
      lappend own {*}[near_registers $iterm 0 2]
    }
  }
  set own_pins [register_clock_pins [lsort -unique $own]]
  if {![llength $own_pins]} {
    error "no registers found beside [$inst getName]"
  }
  set target [expr {[mean_arrival $own_pins] - $macro_advance}]
  set delays 0
  if {[mean_arrival $clock_pins] > $target} {
    move_up_tree $inst $clock_pins $target
  }
  foreach {cell_type coarse} [list $delay_cell 1 $trim_cell 0] {
    if {[mean_arrival $clock_pins] < $target} {
      incr delays [delay_loads $clock_pins $clock_pins $target macro_clock $cell_type $coarse]
    }
  }
  lappend advanced [list [$inst getName] $clock_pins $own_pins]
  set macro_at [mean_arrival $clock_pins]
  set flops_at [mean_arrival $own_pins]
  puts $advance_report [format "%-34s %9.3f %9.3f %9.3f %7d %6d" [$inst getName] $macro_at $flops_at \
    [expr {$flops_at - $macro_at}] [llength $own_pins] $delays]
}
close $advance_report

# CROSSING REGISTERS
# clk_axi is brought to the insertion delay of clk_core at the registers between the two, ahead of its whole tree.
proc register_pins_of {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $::macro_masters || [string match *gcp* $master]} {
    return {}
  }
  return [get_pins -of_objects $cell -filter "is_clock == 1"]
}

proc path_pins {from to} {
  set starts {}
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scene slow \
                  -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![get_property $start is_port]} {
      lappend starts {*}[register_pins_of $start]
    }
    if {![get_property $end is_port]} {
      lappend ends {*}[register_pins_of $end]
    }
  }
  return [list $starts $ends]
}
lassign [path_pins clk_axi clk_core] axi_starts core_ends
lassign [path_pins clk_core clk_axi] core_starts axi_ends
set axi_crossing [lsort -unique [concat $axi_starts $axi_ends]]
set core_crossing [lsort -unique [concat $core_starts $core_ends]]

set axi_root [get_nets clk_axi]
set axi_loads [get_pins -of_objects $axi_root -filter "direction == input"]
set axi_delays 0
if {[mean_arrival $axi_crossing] < [mean_arrival $core_crossing]} {
  # Buffers, not delay cells, so that clk_axi follows clk_core from corner to corner
  incr axi_delays [delay_loads $axi_loads $axi_crossing [mean_arrival $core_crossing] axi_clock $trim_cell 0]
}
set crossing_report [open $reports/crossing.rpt w]
puts $crossing_report [format "clk_core at %d crossing registers %.3f ns" [llength $core_crossing] [mean_arrival $core_crossing]]
puts $crossing_report [format "clk_axi at %d crossing registers %.3f ns, after %d delay cells" \
  [llength $axi_crossing] [mean_arrival $axi_crossing] $axi_delays]
close $crossing_report

# REPAIR
# The port budgets follow the tree once it is built, so the constraints are read again.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZE
detailed_placement
check_placement -verbose

# CLOCK TREE TIMING
estimate_parasitics -placement
report_clock_latency > $reports/clock_latency.rpt
report_clock_skew > $reports/clock_skew.rpt
report_stage_timing $reports/cts_timing.rpt
set advance_report [open $reports/macro_advance.rpt a]
puts $advance_report "\nafter repair"
foreach entry $advanced {
  lassign $entry name clock_pins own_pins
  puts $advance_report [format "%-34s %9.3f %9.3f %9.3f" $name [mean_arrival $clock_pins] [mean_arrival $own_pins] \
    [expr {[mean_arrival $own_pins] - [mean_arrival $clock_pins]}]]
}
close $advance_report

write_stage_output
