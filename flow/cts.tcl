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
# The macros' clock pins leave clk_core while the tree is built, so that it balances the flops alone and
# leaves no branch behind when the macros are hung on earlier nets below.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk_core"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not clocked by clk_core directly"
    }
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}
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

# Tree buffers of clk_core with room for one more load. Buffers behind a clock gate carry a gated clock
# and are never taken, and a net keeps two of its eight fanout slots free for the credit rule's flops.
proc tap_candidates {} {
  set candidates {}
  foreach driver [$::block getInsts] {
    if {![string match clkbuf_*_clk_core [$driver getName]]} {
      continue
    }
    set output [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
    set net [get_nets -of_objects $output]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] > $::clock_leaf_fanout - 1} {
      continue
    }
    # A net behind an odd number of inverters has no rising arrival and is skipped.
    if {[catch {clock_arrival $output} arrival]} {
      continue
    }
    lappend candidates [list $driver [$::block findNet [get_full_name $net]] $arrival]
  }
  return $candidates
}

proc move_pins {inst clock_pins net} {
  foreach pin $clock_pins {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    $iterm disconnect
    $iterm connect $net
  }
}

# A chain of tap buffers from a tree net to the macro, one every macro_tap_span along the way
proc build_tap {inst clock_pins driver net} {
  set dbu [$::block getDbUnitsPerMicron]
  lassign [$driver getLocation] x0 y0
  lassign [[$inst findITerm [get_property [lindex $clock_pins 0] lib_pin_name]] getAvgXY] -> x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($distance / $::macro_tap_span)))}]
  move_pins $inst $clock_pins $net
  set cells {}
  set loads $clock_pins
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set share [expr {($stage - 1) / double($stages)}]
    set x [expr {($x0 + $share * ($x1 - $x0)) / double($dbu)}]
    set y [expr {($y0 + $share * ($y1 - $y0)) / double($dbu)}]
    set cell [insert_buffer -buffer_cell $::macro_tap_cell -load_pins $loads -location [list $x $y] \
      -buffer_name macro_tap -net_name macro_tap]
    lappend cells [$cell getName]
    set loads [get_pins [$cell getName]/A]
  }
  estimate_parasitics -global_routing
  return $cells
}

proc remove_tap {inst clock_pins cells} {
  remove_buffers [get_cells $cells]
  foreach pin $clock_pins {
    [$inst findITerm [get_property $pin lib_pin_name]] disconnect
  }
}

# A leaf left without loads goes, and so does each buffer above it that drives nothing after that.
proc remove_dead_tree {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set iterm [lindex [$net getITerms] 0]
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match clkbuf_* [$driver getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    lappend ::removed_tree_cells [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The macro's clock pins leave their leaf for tap buffers on the tree net that brings them nearest the target
# without passing it. Each of the nearest early nets is tried, and then the earliest nets of the whole tree,
# whose chains reach the ends of the strips. Delay cells then bring the pins to the target.
proc tap_macro {inst clock_pins target} {
  set dbu [$::block getDbUnitsPerMicron]
  lassign [[$inst findITerm [get_property [lindex $clock_pins 0] lib_pin_name]] getAvgXY] -> x y
  set near {}
  set early {}
  foreach candidate [tap_candidates] {
    lassign $candidate driver net arrival
    if {$arrival > $target - $::macro_tap_delay} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    if {$distance <= $::macro_tap_reach} {
      lappend near [list $distance $driver $net $arrival]
    }
    lappend early [list $arrival $driver $net $distance]
  }
  set trials {}
  foreach entry [lrange [lsort -real -index 0 $near] 0 [expr {$::macro_tap_trials - 1}]] {
    lappend trials [lrange $entry 1 2]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $early] 0 [expr {$::macro_tap_trials - 1}]] {
    lappend trials [lrange $entry 1 2]
  }
  set best ""
  set best_error ""
  foreach trial [lsort -unique $trials] {
    lassign $trial driver net
    set cells [build_tap $inst $clock_pins $driver $net]
    set arrival [mean_arrival $clock_pins]
    remove_tap $inst $clock_pins $cells
    puts [format "tap trial %s from %s: %.3f ns, target %.3f" [$inst getName] [$driver getName] $arrival $target]
    # Short of the target costs delay cells only, past it costs advance that nothing gives back.
    set error [expr {$arrival <= $target ? $target - $arrival : 10.0 * ($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $trial
      set best_error $error
    }
  }
  if {$best eq ""} {
    error "no tree net early enough for [$inst getName], target [format %.3f $target] ns"
  }
  lassign $best driver net
  foreach cell [build_tap $inst $clock_pins $driver $net] {
    set_dont_touch [get_cells $cell]
  }
}

set advanced {}
set removed_tree_cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set advance_report [open $reports/macro_advance.rpt w]
puts $advance_report "tapped"
puts $advance_report [format "%-34s %9s %9s %9s %7s" macro "macro ns" "flops ns" "advance" flops]
foreach inst $macros {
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
  tap_macro $inst $clock_pins $target
  lappend advanced [list [$inst getName] $clock_pins $own_pins]
  set macro_at [mean_arrival $clock_pins]
  set flops_at [mean_arrival $own_pins]
  puts $advance_report [format "%-34s %9.3f %9.3f %9.3f %7d" [$inst getName] $macro_at $flops_at \
    [expr {$flops_at - $macro_at}] [llength $own_pins]]
}
foreach name [lmap net [$block getNets] {$net getName}] {
  if {[string match clknet_* $name]} {
    remove_dead_tree [$block findNet $name]
  }
}
puts $advance_report "\nclock buffers left without loads and removed: [llength $removed_tree_cells]"
foreach name $removed_tree_cells {
  puts $advance_report "  $name"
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

# MACRO TRIM
# The cell that drives the macro's clock pins takes the size of its kind that brings them nearest the target.
proc size_driver {clock_pins target} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $clock_pins 0]] -filter "direction == output"]]
  set master [get_property $driver ref_name]
  set sizes {}
  foreach kind $::trim_sizes {
    if {$master in $kind} {
      set sizes $kind
    }
  }
  if {![llength $sizes]} {
    return
  }
  unset_dont_touch $driver
  set best $master
  set best_error [expr {abs([mean_arrival $clock_pins] - $target)}]
  foreach size $sizes {
    replace_cell $driver $size
    estimate_parasitics -global_routing
    set error [expr {abs([mean_arrival $clock_pins] - $target)}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  replace_cell $driver $best
  set_dont_touch $driver
  estimate_parasitics -global_routing
}

# The taps were timed on routes that their own new nets did not have yet. On fresh global routes after the
# repair, delay cells bring each macro to its target, which only a later macro clock can reach.
global_route -allow_congestion
estimate_parasitics -global_routing
set advance_report [open $reports/macro_advance.rpt a]
puts $advance_report "\ntrimmed after repair"
puts $advance_report [format "%-34s %9s %9s %9s %6s" macro "macro ns" "flops ns" "advance" delays]
foreach entry $advanced {
  lassign $entry name clock_pins own_pins
  set target [expr {[mean_arrival $own_pins] - $macro_advance}]
  set delays 0
  foreach {cell_type coarse} [list $delay_cell 1 $medium_delay_cell 1 {*}[concat {*}[lmap cell $trim_cells {list $cell 0}]]] {
    if {[mean_arrival $clock_pins] < $target} {
      incr delays [delay_loads $clock_pins $clock_pins $target macro_clock $cell_type $coarse]
    }
  }
  size_driver $clock_pins $target
  puts $advance_report [format "%-34s %9.3f %9.3f %9.3f %6d %s" $name [mean_arrival $clock_pins] [mean_arrival $own_pins] \
    [expr {[mean_arrival $own_pins] - [mean_arrival $clock_pins]}] $delays \
    [get_property [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $clock_pins 0]] -filter "direction == output"]] ref_name]]
}
close $advance_report
detailed_placement
check_placement -verbose

# CLOCK TREE TIMING
estimate_parasitics -placement
report_clock_latency > $reports/clock_latency.rpt
report_clock_skew > $reports/clock_skew.rpt
report_stage_timing $reports/cts_timing.rpt

# FREE FANOUT SLOTS
# The credit rule's flops join the clk_core leaves in the loop's guide and beside the register read mux.
set guide_box ""
foreach region [$block getRegions] {
  if {[$region getName] eq "update_loop"} {
    set guide_box [lindex [$region getBoundaries] 0]
  }
}
set read_flops [get_cells u_reg_core.rsp_rdata*]
set read_x 0.0
set read_y 0.0
foreach cell $read_flops {
  lassign [[$block findInst [get_full_name $cell]] getLocation] cx cy
  set read_x [expr {$read_x + $cx / double([llength $read_flops])}]
  set read_y [expr {$read_y + $cy / double([llength $read_flops])}]
}
set slots_report [open $reports/free_fanout_slots.rpt w]
puts $slots_report [format "%-30s %-10s %8s %8s %6s %5s" leaf place "x um" "y um" loads free]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set in_guide 0
  set at_mux 0
  foreach sink $sinks {
    lassign [[$block findInst [get_full_name [get_cells -of_objects $sink]]] getLocation] sx sy
    if {$guide_box ne "" && $sx >= [$guide_box xMin] && $sx <= [$guide_box xMax] && $sy >= [$guide_box yMin] && $sy <= [$guide_box yMax]} {
      incr in_guide
    } elseif {hypot($sx - $read_x, $sy - $read_y) <= $free_slot_reach * [$block getDbUnitsPerMicron]} {
      incr at_mux
    }
  }
  if {$in_guide == 0 && $at_mux == 0} {
    continue
  }
  lassign [$inst getLocation] lx ly
  set dbu [$block getDbUnitsPerMicron]
  puts $slots_report [format "%-30s %-10s %8.1f %8.1f %6d %5d" [$inst getName] [expr {$in_guide >= $at_mux ? "guide" : "read_mux"}] \
    [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [llength $sinks] [expr {8 - [llength $sinks]}]]
}
close $slots_report

# The advance is read on global routes, as it was set.
global_route -allow_congestion
estimate_parasitics -global_routing
set advance_report [open $reports/macro_advance.rpt a]
puts $advance_report "\nlegalized"
foreach entry $advanced {
  lassign $entry name clock_pins own_pins
  puts $advance_report [format "%-34s %9.3f %9.3f %9.3f" $name [mean_arrival $clock_pins] [mean_arrival $own_pins] \
    [expr {[mean_arrival $own_pins] - [mean_arrival $clock_pins]}]]
}
close $advance_report

write_stage_output
