source [file join [file dirname [info script]] settings.tcl]
read_stage_input_modes
source $rc_file
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# BASE CELLS
set base_cells [dict create]
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [$inst getPlacementStatus]
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Port that a clock pin is fed from, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
          set input [$inst findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
        break
      }
    }
    set net $next
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# A leaf that also feeds a buffer, such as a macro's early tap, or a clock gate is not a register leaf.
proc drives_flops_only {net} {
  set flops [concat [dict keys $::scan_twins] [dict values $::scan_twins]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $flops} {
      return 0
    }
  }
  return 1
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

global_route -start_incremental

# NETLIST
# The routed layout takes the patched netlist. Cells that still serve stay where they are, and the
# patch's cells are placed beside the pins they join.
source $::env(FLOW_ECO_HOOK)
take_netlist $::env(ECO_NETLIST)

set new_cells {}
set new_flops {}
set new_gates {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    continue
  }
  lappend new_cells [$inst getName]
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend new_flops [$inst getName]
  } else {
    lappend new_gates [$inst getName]
  }
}
set removed_cells {}
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_cells $name
  }
}
set report [open $reports/eco.rpt w]
puts $report "cells added by the patch: [llength $new_cells], of them flops: [llength $new_flops]"
puts $report "cells removed by the patch: [llength $removed_cells]"
foreach name [lsort $removed_cells] {
  puts $report "  removed $name"
}

# PLACEMENT
# The patch's gates go to the median of the cells they join, and each new flop beside the gate that drives
# its D input, so that a long wire hangs on a flop's output and never on a weak gate. A few passes let
# chains of new cells settle, and base cells stay where they are.
proc move_center {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A wide net counts only by its driver, since a reset or enable tree says nothing of where a gate belongs.
proc neighbour_centers {inst} {
  set centers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    foreach other $pins {
      if {[$other getInst] eq $inst || ([llength $pins] > $::eco_net_pins && ![$other isOutputSignal])} {
        continue
      }
      lappend centers [center [$other getInst]]
    }
  }
  return $centers
}

proc data_driver {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
  }
  return "NULL"
}

# The flop whose D input alone a gate drives
proc data_load {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 1 && [[[lindex $sinks 0] getMTerm] getName] eq "D"} {
    return [[lindex $sinks 0] getInst]
  }
  return "NULL"
}

# With flops fixed, a gate that drives only the D input of one of them goes beside it.
proc place_new_cells {names flops fixed_flops passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach name $names {
      set inst [[ord::get_db_block] findInst $name]
      if {$name in $flops} {
        set driver [data_driver $inst]
        if {$driver ne "NULL"} {
          move_center $inst {*}[center $driver]
        }
        continue
      }
      set load [data_load $inst]
      if {$load ne "NULL" && [$load getName] in $fixed_flops} {
        move_center $inst {*}[center $load]
        continue
      }
      set centers [neighbour_centers $inst]
      if {[llength $centers] > 0} {
        move_center $inst [median [lmap point $centers {lindex $point 0}]] [median [lmap point $centers {lindex $point 1}]]
      }
    }
  }
}

place_new_cells $new_cells $new_flops {} $eco_place_passes

# CLOCK LEAVES
# Each new flop joins the nearest leaf of its own clock's tree that has a fanout slot left, which the
# tree stage kept free, that drives flops alone, never a macro's early tap, and that is one of
# eco_leaf_cells: two more flops on a buf_2 leaf took its slew from 100 to 138 ps at the slow corner.
# A flop farther than eco_leaf_reach from its leaf moves toward it, since the leaf's wire sets the clock
# slew at its flops, and the gates then settle again around the flops.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [dict exists $base_cells [$inst getName]] &&
      [[$inst getMaster] getName] in $eco_leaf_cells} {
    lappend leaves $inst
  }
}
set reach [expr {$eco_leaf_reach * $dbu}]
set flop_leaves [dict create]
foreach name $new_flops {
  set flop [$block findInst $name]
  set clock_pin [$flop findITerm CLK]
  set source [clock_source $clock_pin]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set net [output_net $leaf]
    if {$net eq "NULL" || ![string match *_$source [$net getName]] || [input_count $net] >= $max_fanout ||
        ![drives_flops_only $net]} {
      continue
    }
    set gap [distance $flop $leaf]
    if {$best eq "" || $gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no leaf of $source with a free fanout slot for $name"
  }
  if {$best_distance > $eco_leaf_aim * $reach} {
    lassign [center $flop] x y
    lassign [center $best] leaf_x leaf_y
    set scale [expr {$eco_leaf_aim * $reach / double($best_distance)}]
    move_center $flop [expr {$leaf_x + ($x - $leaf_x) * $scale}] [expr {$leaf_y + ($y - $leaf_y) * $scale}]
  }
  $clock_pin disconnect
  $clock_pin connect [output_net $best]
  dict set flop_leaves $name $best
}

place_new_cells $new_gates {} $new_flops $eco_place_passes

# SCAN
# Each new flop becomes its scan twin and joins the chain in front of the nearest scan flop of its clock.
set scan_masters [dict values $scan_twins]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [dict exists $base_cells [$inst getName]]} {
    lappend scan_flops $inst
  }
}
puts $report "\nscan insertion"
foreach name $new_flops {
  set flop [$block findInst $name]
  set connections {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$flop getLocation]
  set master [dict get $scan_twins [[$flop getMaster] getName]]
  odb::dbInst_destroy $flop
  set flop [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED

  set source [clock_source [$flop findITerm CLK]]
  set next ""
  set next_distance 0
  foreach other $scan_flops {
    if {[clock_source [$other findITerm CLK]] ne $source} {
      continue
    }
    set gap [distance $flop $other]
    if {$next eq "" || $gap < $next_distance} {
      set next $other
      set next_distance $gap
    }
  }
  if {$next eq ""} {
    error "no scan flop of $source for $name"
  }
  set chain_net [[$next findITerm SCD] getNet]
  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$flop findITerm Q] connect $output
  }
  [$flop findITerm SCD] connect $chain_net
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $output
  puts $report [format "  %-40s ahead of %s, %.1f um" $name [$next getName] [expr {$next_distance / double($dbu)}]]
}
close $report
global_connect

# ROOM
# Decap cells within eco_decap_clearance of a new cell's place give way, so that the patch's cells
# legalize beside the pins they join. Only decap goes: logic, spares, ties and the tree stay.
set decap_rows [dict create]
foreach inst [$block getInsts] {
  if {[string match decap_* [$inst getName]] && [[$inst getMaster] getName] in $decap_cells} {
    dict lappend decap_rows [lindex [$inst getLocation] 1] $inst
  }
}
set decap_removed [dict create]
proc clear_decap {names} {
  set clearance [expr {round($::eco_decap_clearance * $::dbu)}]
  set reach_y [expr {round(1.5 * $::row_height * $::dbu)}]
  foreach name $names {
    lassign [center [$::block findInst $name]] x y
    foreach row_y [dict keys $::decap_rows] {
      if {abs($row_y - $y) > $reach_y} {
        continue
      }
      set kept {}
      foreach decap [dict get $::decap_rows $row_y] {
        lassign [center $decap] dx dy
        if {abs($dx - $x) <= $clearance} {
          dict lappend ::decap_removed [[$decap getMaster] getName] [$decap getName]
          odb::dbInst_destroy $decap
        } else {
          lappend kept $decap
        }
      }
      dict set ::decap_rows $row_y $kept
    }
  }
}

clear_decap $new_cells

# LEGALIZE
# The base cells are locked, so only the patch's cells move to legal sites.
proc legalize_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [dict get $::base_cells $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

legalize_new_cells

# REPAIR
# The patch puts two more levels on the send decision, so its own cells are sized, buffered and rebuilt
# there, on the nets they join, with every other net and every base cell untouched. Base paths read far worse on the placement's wires than
# routed (reset recovery at u_reg_core.alive by 0.67 ns), and buffering them took 269 cells on one base.
# The last steps of the repair are left out because they change the clock tree.
estimate_parasitics -placement
set base_names {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    lappend base_names [$inst getName]
  }
}
set base_insts [get_cells $base_names]
set_dont_touch $base_insts
set patch_nets [dict create]
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set patch_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $base_nets [$net getName]] && ![dict exists $patch_nets [$net getName]] &&
      [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_timing -setup -setup_margin $eco_repair_margin -skip_last_gasp
unset_dont_touch $base_insts
foreach net $held_nets {
  $net setDoNotTouch 0
}

# The repair can still shift a base buffer by a site or two beside a cell that it rebuilds, so every base
# cell goes back to its place before the patch's cells are legalized around it.
set returned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} {
    continue
  }
  lassign [dict get $base_places $name] x y orient
  if {[lrange [$inst getLocation] 0 1] ne [list $x $y] || [$inst getOrient] ne $orient} {
    $inst setLocation $x $y
    $inst setOrient $orient
    lappend returned $name
  }
}
puts "base cells returned to their places after the repair: [llength $returned] [lrange $returned 0 9]"
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]] && [$inst getName] ni $new_cells} {
    lappend repair_cells [$inst getName]
  }
}
clear_decap $repair_cells
legalize_new_cells

set report [open $reports/eco.rpt a]
set removed_farads 0.0
set removed_count 0
puts $report "\ndecap removed for the patch's cells (within $eco_decap_clearance um), apart from the logic above"
foreach master [lsort [dict keys $decap_removed]] {
  set count [llength [dict get $decap_removed $master]]
  incr removed_count $count
  set removed_farads [expr {$removed_farads + $count * [dict get $decap_farads $master]}]
  puts $report [format "  %-16s %5d" $master $count]
}
puts $report [format "decap removed: %d cells, %.1f pF" $removed_count [expr {$removed_farads / 1000.0}]]
puts $report "\nclock leaves of the new flops, legalized (reach $eco_leaf_reach um)"
foreach name $new_flops {
  set flop [$block findInst $name]
  set leaf [dict get $flop_leaves $name]
  set gap [expr {[distance $flop $leaf] / double($dbu)}]
  set driver [data_driver $flop]
  set driver_gap [expr {$driver eq "NULL" ? 0.0 : [distance $flop $driver] / double($dbu)}]
  puts $report [format "  %-40s %-26s %6.1f um%s, %d loads, D driver %.1f um" $name [$leaf getName] $gap \
    [expr {$gap > $eco_leaf_reach ? " (over the reach)" : ""}] [input_count [output_net $leaf]] $driver_gap]
}
close $report

# ROUTE
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1
check_placement -verbose

# The database is written before extraction, which drops the router's patches.
write_stage_output

# ROUTED TIMING
extract_corners $::env(FLOW_OUT).def $::env(FLOW_OUT)
report_stage_timing $reports/eco_timing.rpt
write_endpoint_slacks $reports/endpoints.tsv
