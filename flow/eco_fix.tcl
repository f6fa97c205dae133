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

set block [ord::get_db_block]
set stage_cells [dict create]
foreach inst [$block getInsts] {
  dict set stage_cells [$inst getName] [list {*}[lrange [$inst getLocation] 0 1] [$inst getOrient]]
}

# On the ECO revision the repair buffers and never resizes a cell of the stage, since a base cell made
# larger in its place overlapped its neighbour or left its row once returned there.
set held_cells {}
if {!$base} {
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# HOLD CHAINS
# The repair pads an end one sg13g2_buf_1 at a time, which leaves chains where one delay cell would do.
# On the base each chain becomes its first cell as the smallest delay cell that keeps its loads' hold slack
# in every scene above the margin with a guard for the new wires, their setup slack above the margin and
# the design's worst slacks, and the rest of the chain goes. A chain that no delay cell serves gets its
# buffers back.
proc hold_chains {} {
  set chains {}
  foreach inst [$::block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set driver ""
    foreach other [[[$inst findITerm A] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    if {[string match hold* $driver]} {
      continue
    }
    set chain [list [$inst getName]]
    set cell $inst
    while 1 {
      set loads [lsearch -all -inline -not [[[$cell findITerm X] getNet] getITerms] [$cell findITerm X]]
      if {[llength $loads] != 1 || ![string match hold* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      set cell [[lindex $loads 0] getInst]
      lappend chain [$cell getName]
    }
    if {[llength $chain] > 1} {
      lappend chains $chain
    }
  }
  return $chains
}

if {$base} {
  set hold_worst [sta::worst_slack_cmd min]
  set setup_worst [sta::worst_slack_cmd max]
  set collapsed 0
  set removed 0
  set chains [hold_chains]
  foreach chain $chains {
    set head [get_cells [lindex $chain 0]]
    set original [get_property $head ref_name]
    set tail [get_cells [lrange $chain 1 end]]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [lindex $chain end]/X]] -filter "direction == input"]
    if {![llength $loads]} {
      continue
    }
    remove_buffers $tail
    set kept 0
    foreach cell $hold_chain_cells {
      replace_cell $head $cell
      set hold_slack [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_min}]]
      set setup_slack [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin slack_max}]]
      if {$hold_slack >= $eco_hold_margin + $hold_chain_guard && $setup_slack >= $setup_margin &&
          [sta::worst_slack_cmd min] >= $hold_worst && [sta::worst_slack_cmd max] >= $setup_worst} {
        set kept 1
        break
      }
    }
    if {$kept} {
      incr collapsed
      incr removed [llength $tail]
      continue
    }
    replace_cell $head $original
    foreach name [lrange $chain 1 end] {
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads -buffer_name hold_chain -net_name hold_chain
    }
  }
  puts "hold chains: $collapsed of [llength $chains] made one delay cell, $removed buffers taken out"
}

# LEGALIZE
# On the ECO revision the cells that the stage found go back to their places, which the repair can shift
# by a site beside a cell that it adds, and stay there, so that the frozen table holds. Only the repair's
# new cells move to legal sites.
set held {}
set returned 0
if {!$base} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $stage_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $stage_cells $name] x y orient
    if {[lrange [$inst getLocation] 0 1] ne [list $x $y] || [$inst getOrient] ne $orient} {
      $inst setLocation $x $y
      $inst setOrient $orient
      incr returned
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  puts "cells returned to their places after the repair: $returned"
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1

# The database is written before extraction, which drops the router's patches.
write_stage_output

# REPAIRED TIMING
extract_corners $::env(FLOW_OUT).def $::env(FLOW_OUT)
report_stage_timing $reports/after_timing.rpt
