source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The cells are counted with their scan twins, so the start figure holds after the swap.
set twin_master [dict create]
foreach {plain scan} $scan_twins {
  dict set twin_master $plain [[ord::get_db] findMaster $scan]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twin_master $name]} {
    set master [dict get $twin_master $name]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$core_height eq ""} {
  set rows [expr {int(ceil($area / $core_utilization / $core_width / $row_height))}]
  set core_height [expr {$rows * $row_height}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
puts [format "core %.2f x %.2f um, cells and macros %.0f um2, utilization %.1f%%" \
  $core_width $core_height $area [expr {100.0 * $area / $core_width / $core_height}]]

set core_llx [expr {round($core_margin / $site_width) * $site_width}]
set core_lly [expr {round($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $core_llx}] [expr {$core_ury + $core_lly}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# TRACKS
# Tracks on the cells' own grid, not the layers' pitch, so that pins sit on them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set index [lindex [concat 0 [regexp -all -inline {[0-9]+} [$inst getName]]] end]
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc place_at {inst x y orientation} {
  set grid 0.005
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

set center_x [expr {($core_llx + $core_urx) / 2.0}]
set context_macros [macros_of $context_macro]
set descriptor_macros [macros_of $descriptor_macro]
set status_macros [macros_of $status_macro]
if {[llength $context_macros] != 6 || [llength $descriptor_macros] != 4 || [llength $status_macros] != 1} {
  error "expected 6 context, 4 descriptor and 1 status macro"
}

# North strip, pins facing south, three macros either side of the channel
set master [[lindex $context_macros 0] getMaster]
set context_width [expr {double([$master getWidth]) / $dbu}]
set context_height [expr {double([$master getHeight]) / $dbu}]
set north_y [expr {$core_ury - $context_height}]
for {set i 0} {$i < 3} {incr i} {
  set west_x [expr {$center_x - $north_channel / 2.0 - (3 - $i) * $context_width - (2 - $i) * $context_gap}]
  set east_x [expr {$center_x + $north_channel / 2.0 + $i * ($context_width + $context_gap)}]
  place_at [lindex $context_macros $i] $west_x $north_y R0
  place_at [lindex $context_macros [expr {$i + 3}]] $east_x $north_y R0
}

# South strip, mirrored so the pins face north
set master [[lindex $descriptor_macros 0] getMaster]
set descriptor_width [expr {double([$master getWidth]) / $dbu}]
set status_width [expr {double([[[lindex $status_macros 0] getMaster] getWidth]) / $dbu}]
set south_y $core_lly
set x1 [expr {$center_x - $south_channel / 2.0 - $descriptor_width}]
set x0 [expr {$x1 - $south_gap - $descriptor_width}]
place_at [lindex $descriptor_macros 1] $x1 $south_y MX
place_at [lindex $descriptor_macros 0] $x0 $south_y MX
place_at [lindex $status_macros 0] [expr {$x0 - $south_gap - $status_width}] $south_y MX
set x2 [expr {$center_x + $south_channel / 2.0}]
place_at [lindex $descriptor_macros 2] $x2 $south_y MX
place_at [lindex $descriptor_macros 3] [expr {$x2 + $descriptor_width + $south_gap}] $south_y MX

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_halo

# Cut rows alone do not keep global placement out of the halos.
foreach inst [concat $context_macros $descriptor_macros $status_macros] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [um $macro_halo], [um $core_llx])}] [expr {max([$box yMin] - [um $macro_halo], [um $core_lly])}] \
    [expr {min([$box xMax] + [um $macro_halo], [um $core_urx])}] [expr {min([$box yMax] + [um $macro_halo], [um $core_ury])}]
}

# The placer would fill both channels with logic and choke their mouths, so they hold no cells.
set north_bottom [expr {$north_y - $macro_halo}]
set south_top [expr {$south_y + [[[lindex $descriptor_macros 0] getMaster] getHeight] / double($dbu) + $macro_halo}]
odb::dbBlockage_create $block [um [expr {$center_x - $north_channel / 2.0}]] [um $north_bottom] \
  [um [expr {$center_x + $north_channel / 2.0}]] [um $core_ury]
odb::dbBlockage_create $block [um [expr {$center_x - $south_channel / 2.0}]] [um $core_lly] \
  [um [expr {$center_x + $south_channel / 2.0}]] [um $south_top]

# The DMA buses fan out east and west at the south mouth, where the chain sequencer's port registers packed
# the rows, so global placement keeps the first rows above the mouth and beside it free as well.
[odb::dbBlockage_create $block [um [expr {$center_x - $south_channel / 2.0 - $mouth_depth}]] [um $south_top] \
  [um [expr {$center_x + $south_channel / 2.0 + $mouth_depth}]] [um [expr {$south_top + $mouth_depth}]]] setSoft

# A speed grade may keep the rows west of the mouth free too, where the TopMetal1 straps' via stacks take
# horizontal tracks over bank 1's capture rows and the DMA buses turn into the channel.
if {[info exists mouth_corner_keepout]} {
  lassign $mouth_corner_keepout corner_width corner_height
  set corner_east [expr {$center_x - $south_channel / 2.0 - $mouth_depth}]
  [odb::dbBlockage_create $block [um [expr {$corner_east - $corner_width}]] [um $south_top] \
    [um $corner_east] [um [expr {$south_top + $corner_height}]]] setSoft
}
if {[info exists mouth_east_keepout]} {
  lassign $mouth_east_keepout corner_width corner_height
  set corner_west [expr {$center_x + $south_channel / 2.0 + $mouth_depth}]
  [odb::dbBlockage_create $block [um $corner_west] [um $south_top] \
    [um [expr {$corner_west + $corner_width}]] [um [expr {$south_top + $corner_height}]]] setSoft
}

# PINS
set die_ury [expr {$core_ury + $core_lly}]
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_property $port name}]]
}

set north_pins [concat hdr_valid hdr_ready [port_names hdr_data*] crd_valid crd_ready [port_names crd_data*]]
set south_pins [concat dma_cmd_valid dma_cmd_ready [port_names dma_cmd_data*] \
  dma_cpl_valid dma_cpl_ready [port_names dma_cpl_data*]]
set west_pins {}
foreach name [port_names *] {
  if {[lsearch -exact $north_pins $name] < 0 && [lsearch -exact $south_pins $name] < 0} {
    lappend west_pins $name
  }
}

# North and south pins alternate between Metal2 and Metal4, so each layer is two pins' pitch apart.
proc place_edge_pins {names pitch y} {
  set start [expr {$::center_x - ([llength $names] - 1) * $pitch / 2.0}]
  set start [expr {round($start / $::site_width) * $::site_width}]
  set i 0
  foreach name $names {
    set layer [expr {$i % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$start + $i * $pitch}] $y] \
      -pin_size [list $::pin_width $::pin_depth] -force_to_die_boundary
    incr i
  }
}
place_edge_pins $north_pins $north_pin_pitch [expr {$die_ury - $pin_depth / 2.0}]
place_edge_pins $south_pins $south_pin_pitch [expr {$pin_depth / 2.0}]

set band_y [expr {($south_top + $north_bottom) / 2.0}]
set y [expr {round(($band_y - ([llength $west_pins] - 1) * $west_pin_pitch / 2.0) / 0.42) * 0.42}]
foreach name $west_pins {
  place_pin -pin_name $name -layer Metal3 -location [list [expr {$pin_depth / 2.0}] $y] \
    -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
  set y [expr {$y + $west_pin_pitch}]
}

# GUIDES
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] eq "BLOCK"}]
}

# Combinational cells behind the given registers, up to other registers and ports
proc fanin_cone {registers} {
  set seen [dict create]
  set queue $registers
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $seen [$source getName]] || [is_register $source]} {
          continue
        }
        dict set seen [$source getName] $source
        lappend queue $source
      }
    }
  }
  return [dict values $seen]
}

proc fence {name llx lly urx ury insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $llx] [um $lly] [um $urx] [um $ury]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set cells 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  puts [format "fence %s: %d cells, %.0f%% of %.0f x %.0f um" $name [llength $insts] \
    [expr {100.0 * $cells / ($urx - $llx) / ($ury - $lly)}] [expr {$urx - $llx}] [expr {$ury - $lly}]]
}

# Update loop at the centre of the band, under the north channel
set loop_regs {}
foreach pattern $loop_registers {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_register $inst]} {
      lappend loop_regs $inst
    }
  }
}
set loop_regs [lsort -unique $loop_regs]
if {![llength $loop_regs]} {
  error "no update loop register matches $loop_registers"
}
set cone_regs {}
foreach inst $loop_regs {
  foreach pattern $loop_cone_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend cone_regs $inst
    }
  }
}
lassign $loop_guide loop_width loop_height
set loop_llx [expr {$center_x - $loop_width / 2.0}]
set loop_lly [expr {round(($band_y - $loop_height / 2.0) / $row_height) * $row_height + $core_lly}]
fence update_loop $loop_llx $loop_lly [expr {$loop_llx + $loop_width}] [expr {$loop_lly + $loop_height}] \
  [lsort -unique [concat $loop_regs [fanin_cone $cone_regs]]]

# The capture and staging buses enter the guide from east and west, so a soft ring keeps global placement
# off its edges. Without it the global route overflowed again at two or three places.
set moat_llx [expr {$loop_llx - $loop_moat}]
set moat_urx [expr {$loop_llx + $loop_width + $loop_moat}]
set moat_ury [expr {$loop_lly + $loop_height + $loop_moat}]
foreach box [list \
    [list $moat_llx $loop_lly $loop_llx $moat_ury] \
    [list [expr {$loop_llx + $loop_width}] $loop_lly $moat_urx $moat_ury] \
    [list $loop_llx [expr {$loop_lly + $loop_height}] [expr {$loop_llx + $loop_width}] $moat_ury]] {
  lassign $box llx lly urx ury
  [odb::dbBlockage_create $block [um $llx] [um $lly] [um $urx] [um $ury]] setSoft
}

# Capture and staging rows, found by their nets to each context macro
set row_top [expr {$north_bottom}]
set row_bottom [expr {$row_top - $macro_row_depth}]
set slice 0
foreach macro $context_macros {
  set members {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential]} {
        continue
      }
      if {[string match A_DOUT* $pin] && [$other isInputSignal]} {
        lappend members $inst
      } elseif {[string match B_* $pin] && [$other isOutputSignal]} {
        lappend members $inst
      }
    }
  }
  set box [$macro getBBox]
  fence macro_row$slice [expr {double([$box xMin]) / $dbu}] $row_bottom [expr {double([$box xMax]) / $dbu}] $row_top \
    [lsort -unique $members]
  incr slice
}

# SAVE
write_stage_output
