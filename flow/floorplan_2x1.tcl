source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_llx [expr {round($core_margin / $site_width) * $site_width}]
set core_lly [expr {round($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $core_llx}] [expr {$core_ury + $core_lly}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height \
  [expr {$core_urx + $core_llx}] [expr {$core_ury + $core_lly}]]

# TRACKS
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

# A macro's pin edge must not stand 0.26 to 0.30 um from the next Metal1 track beyond it. The router then
# takes the track, since its wire keeps Metal1's 0.18 um from the macro's edge shapes, but the kit's rule
# M1.e asks 0.22 um beside a line wider than 0.15 um, which the router's checker does not read. Run D5 left
# 60 such faults under descriptor bank 1, whose edge stood 0.295 um above a track.
proc clear_of_track {y height orientation} {
  set pitch 0.42
  if {$orientation eq "R0"} {
    set gap [expr {$y - floor($y / $pitch + 1e-9) * $pitch}]
    set sign 1
  } else {
    set edge [expr {$y + $height}]
    set gap [expr {ceil($edge / $pitch - 1e-9) * $pitch - $edge}]
    set sign -1
  }
  if {$gap >= 0.26 && $gap < 0.30} {
    set y [expr {$y + $sign * (0.32 - $gap)}]
  }
  return $y
}

proc place_at {inst x y orientation} {
  set grid 0.005
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  set height [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
  set y [expr {round([clear_of_track $y $height $orientation] / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

set context_macros [macros_of $context_macro]
set descriptor_macros [macros_of $descriptor_macro]
set status_macros [macros_of $status_macro]
if {[llength $context_macros] != 6 || [llength $descriptor_macros] != 4 || [llength $status_macros] != 1} {
  error "expected 6 context, 4 descriptor and 1 status macro"
}
lassign [size_of [lindex $context_macros 0]] context_width context_height
lassign [size_of [lindex $descriptor_macros 0]] descriptor_width descriptor_height
lassign [size_of [lindex $status_macros 0]] status_width status_height

# North row along the north edge, pins facing south: context banks 0 to 2 from the west, descriptor bank 3
# at the east end. The header channel is what lies between them.
set north_y [expr {$core_ury - $context_height}]
for {set i 0} {$i < 3} {incr i} {
  place_at [lindex $context_macros $i] [expr {$core_llx + $i * ($context_width + $context_gap)}] $north_y R0
}
set context_east [expr {$core_llx + 3 * $context_width + 2 * $context_gap}]
set east_x [expr {$core_urx - $descriptor_width}]
set north_mouth [list $context_east $east_x]
set north_bottom [expr {$north_y - $macro_halo}]

if {$macro_plan eq "three_row"} {
  place_at [lindex $descriptor_macros 3] $east_x [expr {$core_ury - $descriptor_height}] R0

  # Middle row under banks 0 to 2, pins facing north, band A of at least band_a_rows between them. A west
  # passage, where given, joins the two bands at the west end as the east passage does at the other.
  set middle_y [expr {$north_bottom - $band_a_rows - $macro_halo - $context_height}]
  set middle_x [expr {$core_llx + $west_passage}]
  for {set i 0} {$i < 3} {incr i} {
    place_at [lindex $context_macros [expr {$i + 3}]] [expr {$middle_x + $i * ($context_width + $context_gap)}] $middle_y MX
  }

  # South row along the south edge, pins facing north: status, banks 0 and 1, the DMA channel, bank 2
  set south_y $core_lly
  place_at [lindex $descriptor_macros 2] $east_x $south_y MX
  set x1 [expr {$east_x - $south_channel - $descriptor_width}]
  place_at [lindex $descriptor_macros 1] $x1 $south_y MX
  set x0 [expr {$x1 - $south_gap - $descriptor_width}]
  place_at [lindex $descriptor_macros 0] $x0 $south_y MX
  set status_x [expr {$x0 - $south_gap - $status_width}]
  if {$status_x < $core_llx} {
    error [format "the south row is %.2f um wider than the core" [expr {$core_llx - $status_x}]]
  }
  place_at [lindex $status_macros 0] $status_x $south_y MX
  set south_mouth [list [expr {$x1 + $descriptor_width}] $east_x]
  set south_top [expr {$south_y + $descriptor_height + $macro_halo}]

  set band_a [list [expr {$middle_y + $context_height + $macro_halo}] $north_bottom]
  set band_b [list $south_top [expr {$middle_y - $macro_halo}]]
  set bands [list $band_b $band_a]
  set loop_band $band_a
  set west_band [expr {$west_pin_band eq "A" ? $band_a : $band_b}]
} elseif {$macro_plan eq "two_row"} {
  # South row of context banks 3 to 5 facing the north row across one band
  for {set i 0} {$i < 3} {incr i} {
    place_at [lindex $context_macros [expr {$i + 3}]] [expr {$core_llx + $i * ($context_width + $context_gap)}] $core_lly MX
  }

  # East column, pairs facing small bands: bank 3 over bank 2, bank 1 over bank 0, and the status macro
  # facing the south mouth
  set column_bands [expr {($core_height - 5 * $descriptor_height - 8 * $macro_halo) / 3.0}]
  set y [expr {$core_ury - $descriptor_height}]
  place_at [lindex $descriptor_macros 3] $east_x $y R0
  set y [expr {$y - 2 * $macro_halo - $column_bands - $descriptor_height}]
  place_at [lindex $descriptor_macros 2] $east_x $y MX
  set y [expr {$y - $macro_halo - $descriptor_height}]
  place_at [lindex $descriptor_macros 1] $east_x $y R0
  set y [expr {$y - 2 * $macro_halo - $column_bands - $descriptor_height}]
  place_at [lindex $descriptor_macros 0] $east_x $y MX
  set y [expr {$y - $macro_halo - $status_height}]
  place_at [lindex $status_macros 0] $east_x $y R0
  set south_mouth [list $context_east [expr {$core_urx}]]
  set south_top [expr {$core_lly + $context_height + $macro_halo}]
  odb::dbBlockage_create $block [um $context_east] [um $core_lly] [um $east_x] [um $south_top]

  # The header and DMA buses run north and south between the context rows and the column, where the
  # column's bands also open, so global placement may keep that passage free, and the first rows of each
  # band behind its mouth, where the band's buses turn west.
  if {$passage_keepout} {
    [odb::dbBlockage_create $block [um $context_east] [um $south_top] [um [expr {$east_x + $band_mouth_depth}]] \
      [um $north_bottom]] setSoft
  }

  set bands [list [list $south_top $north_bottom]]
  set loop_band [lindex $bands 0]
  set west_band $loop_band
} else {
  error "unknown macro plan $macro_plan"
}
foreach band $bands setting $spare_bands {
  puts [format "band %.2f to %.2f um, %.2f um" {*}$band [expr {[lindex $band 1] - [lindex $band 0]}]]
  foreach y $band y_setting $setting {
    if {abs($y - $y_setting) > 0.01} {
      error [format "band edge at %.2f um, where the settings give %s" $y $y_setting]
    }
  }
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_halo
foreach inst [concat $context_macros $descriptor_macros $status_macros] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [um $macro_halo], [um $core_llx])}] [expr {max([$box yMin] - [um $macro_halo], [um $core_lly])}] \
    [expr {min([$box xMax] + [um $macro_halo], [um $core_urx])}] [expr {min([$box yMax] + [um $macro_halo], [um $core_ury])}]
}

# The channels hold no cells, and the first rows below the header mouth and above the DMA mouth are kept
# free in global placement, where the buses fan out.
lassign $north_mouth north_west north_east
odb::dbBlockage_create $block [um $north_west] [um $north_bottom] [um $north_east] [um $core_ury]
[odb::dbBlockage_create $block [um [expr {$north_west - $mouth_depth}]] [um [expr {$north_bottom - $mouth_depth}]] \
  [um [expr {$north_east + $mouth_depth}]] [um $north_bottom]] setSoft
lassign $south_mouth south_west south_east
if {$macro_plan eq "three_row"} {
  odb::dbBlockage_create $block [um $south_west] [um $core_lly] [um $south_east] [um $south_top]
  [odb::dbBlockage_create $block [um [expr {$south_west - $mouth_depth}]] [um $south_top] \
    [um [expr {$south_east + $mouth_depth}]] [um [expr {$south_top + $mouth_depth}]]] setSoft
}

# PINS
# Each link keeps the base's order, pitch and layers, centred on its own mouth.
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

proc place_edge_pins {names pitch center y} {
  set start [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set start [expr {round($start / $::site_width) * $::site_width}]
  set i 0
  foreach name $names {
    set layer [expr {$i % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$start + $i * $pitch}] $y] \
      -pin_size [list $::pin_width $::pin_depth] -force_to_die_boundary
    incr i
  }
  return [list $start [expr {$start + ([llength $names] - 1) * $pitch}]]
}

# A mouth must hold its pins with a track to spare on each side.
proc check_mouth {name mouth span} {
  lassign $mouth west east
  lassign $span first last
  if {$first < $west + 1.0 || $last > $east - 1.0} {
    error [format "%s pins from %.2f to %.2f um overrun the mouth from %.2f to %.2f um" $name $first $last $west $east]
  }
  puts [format "%s mouth %.2f to %.2f um, pins %.2f to %.2f um" $name $west $east $first $last]
}

set north_center [expr {($north_west + $north_east) / 2.0}]
if {$macro_plan eq "three_row"} {
  set south_center [expr {($south_west + $south_east) / 2.0}]
} else {
  # The DMA pins start just east of context bank 5 and run on under the east column's lowest band.
  set south_center [expr {$south_west + 5.0 + ([llength $south_pins] - 1) * $south_pin_pitch / 2.0}]
}
set span [place_edge_pins $north_pins $north_pin_pitch $north_center [expr {$die_ury - $pin_depth / 2.0}]]
check_mouth north $north_mouth $span
if {abs($south_center - $south_mouth_x) > 0.01} {
  error [format "DMA mouth centred at %.2f um, where the settings give %s" $south_center $south_mouth_x]
}
set span [place_edge_pins $south_pins $south_pin_pitch $south_center [expr {$pin_depth / 2.0}]]
check_mouth south $south_mouth $span

lassign $west_band west_lly west_ury
set y [expr {round((($west_lly + $west_ury) / 2.0 - ([llength $west_pins] - 1) * $west_pin_pitch / 2.0) / 0.42) * 0.42}]
if {$y < $west_lly || $y + ([llength $west_pins] - 1) * $west_pin_pitch > $west_ury} {
  error "the west pins overrun their band"
}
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

# Update loop at the centroid of the six context banks, in the middle of its band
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
set centroid_x 0.0
foreach macro $context_macros {
  set box [$macro getBBox]
  set centroid_x [expr {$centroid_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / 6.0}]
}
lassign $loop_guide loop_width loop_height
lassign $loop_band loop_band_lly loop_band_ury
set loop_llx [expr {round(($centroid_x - $loop_width / 2.0) / $site_width) * $site_width}]
set loop_lly [expr {round((($loop_band_lly + $loop_band_ury - $loop_height) / 2.0 - $core_lly) / $row_height) * $row_height + $core_lly}]
set loop_urx [expr {$loop_llx + $loop_width}]
set loop_ury [expr {$loop_lly + $loop_height}]
if {$loop_lly - $loop_moat < $loop_band_lly + $macro_row_depth || $loop_ury + $loop_moat > $loop_band_ury - $macro_row_depth} {
  error "the loop's guide and moat do not fit between the capture rows of its band"
}
fence update_loop $loop_llx $loop_lly $loop_urx $loop_ury [lsort -unique [concat $loop_regs [fanin_cone $cone_regs]]]

# Buses enter the guide from every side here, so the soft ring goes all round it.
set moat_boxes [dict create \
  west [list [expr {$loop_llx - $loop_moat}] [expr {$loop_lly - $loop_moat}] $loop_llx [expr {$loop_ury + $loop_moat}]] \
  east [list $loop_urx [expr {$loop_lly - $loop_moat}] [expr {$loop_urx + $loop_moat}] [expr {$loop_ury + $loop_moat}]] \
  north [list $loop_llx $loop_ury $loop_urx [expr {$loop_ury + $loop_moat}]] \
  south [list $loop_llx [expr {$loop_lly - $loop_moat}] $loop_urx $loop_lly]]
foreach side $loop_moat_sides {
  lassign [dict get $moat_boxes $side] llx lly urx ury
  [odb::dbBlockage_create $block [um $llx] [um $lly] [um $urx] [um $ury]] setSoft
}

# Capture and staging rows beside each context macro's pin edge, found by their nets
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
  if {[$macro getOrient] eq "R0"} {
    set row_top [expr {double([$box yMin]) / $dbu - $macro_halo}]
    set row_bottom [expr {$row_top - $macro_row_depth}]
  } else {
    set row_bottom [expr {double([$box yMax]) / $dbu + $macro_halo}]
    set row_top [expr {$row_bottom + $macro_row_depth}]
  }
  fence macro_row$slice [expr {double([$box xMin]) / $dbu}] $row_bottom [expr {double([$box xMax]) / $dbu}] $row_top \
    [lsort -unique $members]
  incr slice
}

# SAVE
write_stage_output
