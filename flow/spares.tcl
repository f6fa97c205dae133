source [file join [file dirname [info script]] settings.tcl]
read_stage_input
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# KEEP-OUTS
# Spares stay off hard blockages and the macros' capture rows, and out of the rows above the south strip
# beside the channel, where the strap columns' via stacks leave the global route short of tracks.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set guide_group "NULL"
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  if {[$region getName] eq "update_loop"} {
    set guide_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set guide_group [$block findGroup update_loop]
  } else {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set rows_lly [$core yMax]
set rows_ury [$core yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_lly [expr {min($rows_lly, [$box yMin])}]
  set rows_ury [expr {max($rows_ury, [$box yMax])}]
}
set band_lly $rows_lly
set band_ury $rows_ury
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] <= [$core yMin]} {
    set band_lly [expr {max($band_lly, [$box yMax] + [um $macro_halo])}]
  } else {
    set band_ury [expr {min($band_ury, [$box yMin] - [um $macro_halo])}]
  }
}
set channel_x [expr {[info exists south_mouth_x] ? [um $south_mouth_x] : $center_x}]
set channel_half [um [expr {$south_channel / 2.0 + [lindex $spare_channel_keepout 0]}]]
lappend keepouts [list [expr {$channel_x - $channel_half}] $band_lly [expr {$channel_x + $channel_half}] \
  [expr {$band_lly + [um [lindex $spare_channel_keepout 1]]}]]

# An outline with more than two macro rows names its bands.
if {[info exists spare_bands]} {
  set bands [lmap band $spare_bands {lmap y $band {um $y}}]
} else {
  set bands [list [list $band_lly $band_ury]]
}

proc overlaps {llx lly urx ury boxes} {
  foreach box $boxes {
    lassign $box bllx blly burx bury
    if {$llx < $burx && $urx > $bllx && $lly < $bury && $ury > $blly} {
      return 1
    }
  }
  return 0
}

# ISLAND SITES
# An island fills spare_island_rows rows from its row upward, packed from the west. Its cells take
# legal sites now, and stay FIXED, so that legalization places the logic around them.
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set island_cells {}
foreach {master count} $spare_island {
  for {set k 0} {$k < $count} {incr k} {
    lappend island_cells $master
  }
}
set island_width 0
set widest 0
foreach master [concat $island_cells [lrepeat 6 $spare_tie_cell]] {
  set width [[$db findMaster $master] getWidth]
  incr island_width $width
  set widest [expr {max($widest, $width)}]
}
set site [um $site_width]
set row_width [expr {int(ceil(double($island_width) / $spare_island_rows / $site)) * $site + $widest}]

proc row_at {x y} {
  if {![dict exists $::rows_by_y $y]} {
    return "NULL"
  }
  foreach row [dict get $::rows_by_y $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + $::row_width <= [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

# The island's lower-left corner nearest to (x, y) on the row grid that keeps every rule
proc island_origin {x y taken} {
  set row_pitch [um $::row_height]
  set y0 [expr {$::rows_lly + round(double($y - $::rows_lly) / $row_pitch) * $row_pitch}]
  set x0 [expr {[$::core xMin] + round(double($x - [$::core xMin]) / $::site) * $::site}]
  set height [expr {$::spare_island_rows * $row_pitch}]
  for {set step 0} {$step < 200} {incr step} {
    foreach {dx dy} [list 0 0 $step 0 -$step 0 0 $step 0 -$step] {
      set llx [expr {$x0 + $dx * 10 * $::site}]
      set lly [expr {$y0 + $dy * $row_pitch}]
      set urx [expr {$llx + $::row_width}]
      set ury [expr {$lly + $height}]
      set usable 1
      for {set r 0} {$r < $::spare_island_rows} {incr r} {
        if {[row_at $llx [expr {$lly + $r * $row_pitch}]] eq "NULL"} {
          set usable 0
        }
      }
      if {$usable && ![overlaps $llx $lly $urx $ury $::keepouts] && ![overlaps $llx $lly $urx $ury $taken]} {
        return [list $llx $lly $urx $ury]
      }
    }
  }
  error "no place for a spare island near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
}

# TARGETS
# A staggered grid over the band, so that a point of the band's middle lies within about 270 um of an island,
# then more islands in the loop's guide and around the register read mux, where a late fix of the send
# decision or of a register is most likely. Odd lines sit half a pitch east and leave out the ends.
set targets {}
set pitch_x [um [lindex $spare_pitch 0]]
set pitch_y [um [lindex $spare_pitch 1]]
set columns [expr {int(([$core xMax] - [$core xMin]) / $pitch_x)}]
foreach band $bands {
  lassign $band band_lly band_ury
  set lines [expr {max(1, int(($band_ury - $band_lly) / $pitch_y))}]
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$band_lly + ($line + 0.5) * ($band_ury - $band_lly) / $lines}]
    set shift [expr {$line % 2 ? 1.0 : 0.5}]
    for {set column 0} {$column < $columns - ($line % 2)} {incr column} {
      set x [expr {[$core xMin] + ($column + $shift) * ([$core xMax] - [$core xMin]) / $columns}]
      lappend targets [list grid $x $y]
    }
  }
}
lassign $guide_box gllx glly gurx gury
foreach {fx fy} $spare_guide_points {
  lappend targets [list guide [expr {$gllx + $fx * ($gurx - $gllx)}] [expr {$glly + $fy * ($gury - $glly)}]]
}
set read_x 0.0
set read_y 0.0
set read_flops [get_cells u_reg_core.rsp_rdata*]
foreach cell $read_flops {
  lassign [center [$block findInst [get_full_name $cell]]] cx cy
  set read_x [expr {$read_x + $cx / double([llength $read_flops])}]
  set read_y [expr {$read_y + $cy / double([llength $read_flops])}]
}
foreach {dx dy} $spare_read_mux_offsets {
  lappend targets [list read_mux [expr {$read_x + [um $dx]}] [expr {$read_y + [um $dy]}]]
}

# ISLANDS
proc tie_net {island count} {
  set net [odb::dbNet_create $::block [format "spare_%02d_low%d" $island $count]]
  set tie [odb::dbInst_create $::block [$::db findMaster $::spare_tie_cell] [format "spare_%02d_tie%d" $island $count]]
  [$tie findITerm $::spare_tie_output] connect $net
  return [list $tie $net]
}

set taken {}
set spares {}
set island 0
set table {}
foreach target $targets {
  lassign $target zone x y
  if {$zone eq "grid" && [overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] [list $guide_box]]} {
    continue
  }
  set box [island_origin [expr {round($x)}] [expr {round($y)}] $taken]
  lappend taken $box
  lassign $box llx lly urx ury

  # Cells, then ties for their inputs, each tie loading at most max_fanout inputs
  set names {}
  set kinds [dict create]
  set insts {}
  foreach master $island_cells {
    set kind [string map {sg13g2_ ""} $master]
    set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
    dict set kinds $kind [expr {$index + 1}]
    lappend insts [odb::dbInst_create $block [$db findMaster $master] [format "spare_%02d_%s_%d" $island $kind $index]]
  }
  set ties 0
  set loads $max_fanout
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$loads >= $max_fanout} {
        lassign [tie_net $island $ties] tie tie_net
        lappend insts $tie
        incr ties
        set loads 0
      }
      $iterm connect $tie_net
      incr loads
    }
  }

  # Packed west to east, row by row
  set row_pitch [um $row_height]
  set x_at $llx
  set r 0
  foreach inst $insts {
    set width [[$inst getMaster] getWidth]
    if {$x_at + $width > $urx} {
      incr r
      set x_at $llx
    }
    set y_at [expr {$lly + $r * $row_pitch}]
    set row [row_at $llx $y_at]
    $inst setOrient [$row getOrient]
    $inst setLocation $x_at $y_at
    $inst setPlacementStatus FIRM
    if {$zone eq "guide" && $guide_group ne "NULL"} {
      $guide_group addInst $inst
    }
    set x_at [expr {$x_at + $width}]
    set master [[$inst getMaster] getName]
    dict incr table [list $island $zone $master]
    lappend spares $inst
  }
  if {$r >= $spare_island_rows} {
    error "spare island $island does not fit in $spare_island_rows rows"
  }
  lappend islands [list $island $zone [expr {$llx / double($dbu)}] [expr {$lly / double($dbu)}] \
    [expr {$urx / double($dbu)}] [expr {$ury / double($dbu)}] [llength $insts]]
  incr island
}

foreach inst $spares {
  set_dont_touch [get_cells [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
global_connect

# REPORT
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr placed
  }
}
set out [open $reports/spares.rpt w]
puts $out [format "spare cells: %d in %d islands, %.2f%% of %d standard cells" [llength $spares] $island \
  [expr {100.0 * [llength $spares] / $placed}] $placed]
puts $out "\nby type"
set by_master [dict create]
foreach key [dict keys $table] {
  dict incr by_master [lindex $key 2] [dict get $table $key]
}
foreach master [lsort [dict keys $by_master]] {
  puts $out [format "  %-20s %5d" $master [dict get $by_master $master]]
}
puts $out "\nislands (um)"
puts $out [format "  %-6s %-9s %9s %9s %9s %9s %6s" island zone llx lly urx ury cells]
foreach entry $islands {
  puts $out [format "  %-6d %-9s %9.2f %9.2f %9.2f %9.2f %6d" {*}$entry]
}
close $out
puts [exec head -1 $reports/spares.rpt]

write_stage_output
