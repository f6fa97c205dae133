source [file join [file dirname [info script]] settings.tcl]
read_stage_input
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# OCCUPIED SITES
# Rows by their lower edge, and the spans that cells, hard blockages and fences take in each
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict lappend rows_by_y [[$row getBBox] yMin] $row
}
set row_pitch [um $row_height]
set rows_lly [lindex [lsort -integer [dict keys $rows_by_y]] 0]
set taken [dict create]
proc take {llx lly urx ury} {
  foreach y [dict keys $::rows_by_y] {
    if {$y + $::row_pitch > $lly && $y < $ury} {
      dict lappend ::taken $y [list $llx $urx]
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set lly [$box yMin]
  set ury [$box yMax]
  for {set y [expr {$lly - ($lly - $rows_lly) % $row_pitch}]} {$y < $ury} {incr y $row_pitch} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
# The fences' free sites are left to the ECO, which places the credit rule's logic there.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ROUTING USE
# Decap goes in after global routing, from its map. Gcells whose guides count more nets than
# decap_route_share of their adjusted tracks on the signal layers take none, nor do the rows above the
# south strip beside its channel, where the straps' via stacks meet the banks' read data.
set tech [$db getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell_width [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_height [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set grid_llx [lindex $grid_x 0]
set grid_lly [lindex $grid_y 0]
set tracks 0.0
foreach {name adjustment} $layer_adjustments {
  set layer [$tech findLayer $name]
  set span [expr {[$layer getDirection] eq "HORIZONTAL" ? $gcell_height : $gcell_width}]
  set tracks [expr {$tracks + double($span) / [$layer getPitch] * (1.0 - $adjustment)}]
  set signal_layer($name) 1
}
array set gcell_nets {}
set guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {![info exists signal_layer([[$guide getLayer] getName])]} {
      continue
    }
    incr guides
    set box [$guide getBox]
    for {set i [expr {([$box xMin] - $grid_llx) / $gcell_width}]} {$i <= ([$box xMax] - 1 - $grid_llx) / $gcell_width} {incr i} {
      for {set j [expr {([$box yMin] - $grid_lly) / $gcell_height}]} {$j <= ([$box yMax] - 1 - $grid_lly) / $gcell_height} {incr j} {
        incr gcell_nets($i,$j)
      }
    }
  }
}
if {$guides == 0} {
  error "decap: no route guides in the database, so no map of routing use"
}
proc route_use {x y} {
  set key [expr {($x - $::grid_llx) / $::gcell_width}],[expr {($y - $::grid_lly) / $::gcell_height}]
  return [expr {[info exists ::gcell_nets($key)] ? $::gcell_nets($key) / $::tracks : 0.0}]
}

set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set strip_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getBBox] yMin] <= [$core yMin]} {
    set strip_top [expr {max($strip_top, [[$inst getBBox] yMax] + [um $macro_halo])}]
  }
}
set channel_x [expr {[info exists south_mouth_x] ? [um $south_mouth_x] : $center_x}]
set channel_half [um [expr {$south_channel / 2.0 + [lindex $decap_channel_keepout 0]}]]
set channel_box [list [expr {$channel_x - $channel_half}] $strip_top [expr {$channel_x + $channel_half}] \
  [expr {$strip_top + [um [lindex $decap_channel_keepout 1]]}]]
proc in_channel_box {x y} {
  lassign $::channel_box llx lly urx ury
  return [expr {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury}]
}

# PRIORITY
# Windows in reach of the macros' clock and control pins and of the clock tree's large buffers fill first.
set hot_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      foreach pattern $decap_macro_pins {
        if {[string match $pattern $pin]} {
          lassign [$iterm getAvgXY] -> x y
          lappend hot_points [list $x $y macro]
          break
        }
      }
    }
  } elseif {[$master getName] in $decap_clock_cells} {
    set output [$inst findITerm X]
    if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      set box [$inst getBBox]
      lappend hot_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] clock]
    }
  }
}
set reach [um $decap_reach]
proc near_hot {x y} {
  foreach point $::hot_points {
    lassign $point px py kind
    if {abs($px - $x) + abs($py - $y) <= $::reach} {
      return $kind
    }
  }
  return ""
}

# FREE SPANS AND WINDOWS
# Each window keeps at least 1 - decap_share of its free sites empty for the ECO's cells and repairs. Away
# from the hot pins, a window takes decap only where its own cells draw current.
set site [um $site_width]
set window [um $decap_window]
set masters [lmap name $decap_cells {$db findMaster $name}]
set windows {}
set skipped_windows 0
foreach y [lsort -integer [dict keys $rows_by_y]] {
  foreach row [dict get $rows_by_y $y] {
    set box [$row getBBox]
    set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    for {set wx [$box xMin]} {$wx < [$box xMax]} {incr wx $window} {
      set wend [expr {min($wx + $window, [$box xMax])}]
      set free {}
      set cursor $wx
      foreach span $spans {
        lassign $span sx ex
        if {$ex <= $cursor || $sx >= $wend} {
          continue
        }
        if {$sx > $cursor} {
          lappend free [list $cursor $sx]
        }
        set cursor [expr {max($cursor, $ex)}]
      }
      if {$cursor < $wend} {
        lappend free [list $cursor $wend]
      }
      set free_width 0
      foreach gap $free {
        incr free_width [expr {[lindex $gap 1] - [lindex $gap 0]}]
      }
      if {$free_width == 0} {
        continue
      }
      set busy 0
      for {set x $wx} {$x < $wend} {incr x $gcell_width} {
        if {[route_use $x $y] > $decap_route_share || [in_channel_box $x $y]} {
          set busy 1
          break
        }
      }
      if {$busy} {
        incr skipped_windows
        continue
      }
      set kind [near_hot [expr {($wx + $wend) / 2}] [expr {$y + $row_pitch / 2}]]
      if {$kind eq "" && $free_width > (1.0 - $decap_least_use) * ($wend - $wx)} {
        continue
      }
      lappend windows [list [expr {$kind eq "" ? 1 : 0}] $kind $row $y $free $free_width]
    }
  }
}

# PLACEMENT
set placed [dict create macro 0 clock 0 other 0]
set by_master [dict create]
set count 0
foreach entry [lsort -integer -index 0 $windows] {
  lassign $entry order kind row y free free_width
  set budget [expr {int($decap_share * $free_width)}]
  foreach gap $free {
    lassign $gap gx gend
    set gx [expr {[[$row getBBox] xMin] + (($gx - [[$row getBBox] xMin] + $site - 1) / $site) * $site}]
    foreach master $masters {
      set width [$master getWidth]
      while {$gx + $width <= $gend && $width <= $budget} {
        set inst [odb::dbInst_create $block $master [format "decap_%d" $count]]
        $inst setOrient [$row getOrient]
        $inst setLocation $gx $y
        $inst setPlacementStatus FIRM
        incr count
        incr gx $width
        incr budget -$width
        dict incr placed [expr {$kind eq "" ? "other" : $kind}]
        dict incr by_master [$master getName]
      }
    }
  }
}
global_connect
check_placement -verbose

# REPORT
set out [open $reports/decap.rpt w]
puts $out "decap cells: $count"
foreach master [dict keys $by_master] {
  puts $out [format "  %-16s %6d" $master [dict get $by_master $master]]
}
puts $out "by place: [dict get $placed macro] beside macro clock and control pins, [dict get $placed clock] beside large clock buffers, [dict get $placed other] elsewhere"
puts $out "windows left empty for routing use over $decap_route_share or beside the south channel: $skipped_windows"
set shares [dict create]
foreach key [array names gcell_nets] {
  dict incr shares [expr {min(int($gcell_nets($key) / $tracks * 10), 15)}]
}
puts $out "gcells by routing use (nets per adjusted track, steps of 0.1):"
foreach step [lsort -integer [dict keys $shares]] {
  puts $out [format "  %4.1f %6d" [expr {$step / 10.0}] [dict get $shares $step]]
}
close $out
puts [exec cat $reports/decap.rpt]

write_stage_output
