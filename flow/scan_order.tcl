source [file join [file dirname [info script]] settings.tcl]
read_stage_input

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pass_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# The scan flop or port buffer behind a net, through the buffers, inverters and delay cells that repair put on the way
proc cell_behind {net} {
  while {[set iterm [driver $net]] ne "NULL"} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::scan_masters || [string match scan_in_buffer* [$inst getName]] || ![pass_cell $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# CHAINS AS STITCHED
# Each chain is read back from its output buffer to its input buffer along the scan inputs.
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set head [$block findInst scan_in_buffer$k]
  set tail [$block findInst scan_out_buffer$k]
  if {$head eq "NULL" || $tail eq "NULL"} {
    error "chain $k has no port buffers"
  }
  set flops {}
  set cell [cell_behind [[$tail findITerm A] getNet]]
  while {$cell ne $head} {
    if {$cell eq "NULL" || [[$cell getMaster] getName] ni $scan_masters} {
      error "chain $k meets [expr {$cell eq "NULL" ? "no driver" : [$cell getName]}] behind [llength $flops] flops"
    }
    lappend flops $cell
    set cell [cell_behind [[$cell findITerm SCD] getNet]]
  }
  lappend chains [lreverse $flops]
}

# CLOCK LEAVES
# A flop's leaf is the net on its clock pin, and the leaf's parent the net into the cell that drives it.
set leaf_of [dict create]
set parent_of [dict create]
foreach flops $chains {
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaf_of $inst [$leaf getName]
    set parent ""
    set iterm [driver $leaf]
    if {$iterm ne "NULL"} {
      set leaf_driver [$iterm getInst]
      foreach pin {A CLK} {
        set input [$leaf_driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set parent [[$input getNet] getName]
          break
        }
      }
    }
    dict set parent_of [$leaf getName] $parent
  }
}

# Links by the clocks at their two ends: count and length in um
proc link_figures {chains} {
  set figures [dict create]
  foreach kind {"same leaf" "sibling leaves" "other leaves"} {
    dict set figures $kind {0 0.0}
  }
  foreach flops $chains {
    for {set i 1} {$i < [llength $flops]} {incr i} {
      set from [lindex $flops [expr {$i - 1}]]
      set to [lindex $flops $i]
      set from_leaf [dict get $::leaf_of $from]
      set to_leaf [dict get $::leaf_of $to]
      if {$from_leaf eq $to_leaf} {
        set kind "same leaf"
      } elseif {[dict get $::parent_of $from_leaf] eq [dict get $::parent_of $to_leaf]} {
        set kind "sibling leaves"
      } else {
        set kind "other leaves"
      }
      lassign [center $from] x0 y0
      lassign [center $to] x1 y1
      lassign [dict get $figures $kind] count length
      dict set figures $kind [list [incr count] [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]]
    }
  }
  return $figures
}

# ORDER
# The chains of one domain share their flops out again by clock leaf. Leaves are taken by height into
# horizontal strips, one for each chain with the chain's own length, so that a leaf is split only where
# a strip ends. Each strip runs east along its upper half and back west along its lower half, as the
# stitch stage's chains do, so that both ends stay near the scan pins on the west edge. Within a half
# the leaves of one parent follow each other.
proc mean_point {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc leaf_groups {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [dict get $::leaf_of $inst] $inst
  }
  return $groups
}

# Within a leaf each next flop is the nearest to the last one.
proc half_route {units direction} {
  set parents [dict create]
  foreach unit $units {
    dict lappend parents [dict get $::parent_of [lindex $unit 0]] $unit
  }
  set keyed {}
  dict for {parent members} $parents {
    set sum 0
    foreach unit $members {
      incr sum [lindex $unit 2]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  set last ""
  foreach entry [lsort -integer -index 0 $direction $keyed] {
    foreach unit [lsort -integer -index 2 $direction [lindex $entry 1]] {
      set left [lsort -integer -index 1 $direction [lmap inst [lindex $unit 1] {list $inst {*}[center $inst]}]]
      if {$last eq ""} {
        set last [lrange [lindex $left 0] 1 2]
      }
      while {[llength $left]} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $left]} {incr i} {
          lassign [lindex $left $i] inst x y
          set distance [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set last [list $x $y]
        set left [lreplace $left $best $best]
      }
    }
  }
  return $order
}

proc reorder {chains} {
  set lengths [lmap flops $chains {llength $flops}]
  set leaves {}
  dict for {leaf insts} [leaf_groups [concat {*}$chains]] {
    lassign [mean_point $insts] x y
    set members [lmap item [lsort -integer -index 2 [lmap inst $insts {list $inst {*}[center $inst]}]] {lindex $item 0}]
    lappend leaves [list $leaf $y $x $members]
  }
  set by_height {}
  foreach leaf [lsort -integer -index 1 [lsort -integer -index 2 $leaves]] {
    lappend by_height {*}[lindex $leaf 3]
  }
  set ordered {}
  set start 0
  foreach length $lengths {
    set strip [lrange $by_height $start [expr {$start + $length - 1}]]
    incr start $length
    set units {}
    dict for {leaf insts} [leaf_groups $strip] {
      lassign [mean_point $insts] x y
      lappend units [list $leaf $insts $x $y [llength $insts]]
    }
    set units [lsort -integer -index 3 $units]
    set lower {}
    set upper {}
    set count 0
    foreach unit $units {
      if {$count < $length / 2} {
        lappend lower $unit
      } else {
        lappend upper $unit
      }
      incr count [lindex $unit 4]
    }
    lappend ordered [concat [half_route $upper -increasing] [half_route $lower -decreasing]]
  }
  return $ordered
}

set old_chains $chains
set new_chains [concat [reorder [lrange $chains 0 0]] [reorder [lrange $chains 1 end]]]
for {set k 0} {$k < $scan_chains} {incr k} {
  set last [[lindex $new_chains $k end] getName]
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern $last]} {
      error "chain $k would end on the synchronizer stage $last"
    }
  }
}

# RESTITCH
# Every scan input that changes source leaves its old net, and buffers and delay cells left without loads
# go, hold cells that the tree stage put on the old links among them.
set old_nets {}
set links {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set flops [lindex $new_chains $k]
  set source [[[$block findInst scan_in_buffer$k] findITerm X] getNet]
  foreach inst $flops {
    lappend links [$inst findITerm SCD] $source
    set source [[$inst findITerm Q] getNet]
  }
  lappend links [[$block findInst scan_out_buffer$k] findITerm A] $source
}
set changed 0
foreach {iterm net} $links {
  if {[$iterm getNet] ne $net} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    incr changed
  }
}
foreach {iterm net} $links {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $net
  }
}

set removed {}
foreach net $old_nets {
  while {[loads $net] == 0 && [set iterm [driver $net]] ne "NULL" && [pass_cell [$iterm getInst]]} {
    set inst [$iterm getInst]
    set input [[$inst findITerm A] getNet]
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# PORT BUFFERS
# Each port buffer goes halfway between the west edge and its chain's new end, as the stitch stage put it.
for {set k 0} {$k < $scan_chains} {incr k} {
  foreach {name flop} [list scan_in_buffer$k [lindex $new_chains $k 0] scan_out_buffer$k [lindex $new_chains $k end]] {
    lassign [center $flop] x y
    [$block findInst $name] setLocation [expr {$x / 2}] $y
  }
}
detailed_placement
check_placement -verbose

# REPORT
set report [open $::env(FLOW_REPORTS)/scan_order.rpt w]
puts $report [format "%-5s %7s %7s  %-40s %s" chain before after first last]
for {set k 0} {$k < $scan_chains} {incr k} {
  set flops [lindex $new_chains $k]
  puts $report [format "%-5d %7d %7d  %-40s %s" $k [llength [lindex $old_chains $k]] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts $report ""
puts $report [format "%-16s %10s %10s %10s %10s" links before "before um" after "after um"]
set before [link_figures $old_chains]
set after [link_figures $new_chains]
set totals {0 0.0 0 0.0}
foreach kind {"same leaf" "sibling leaves" "other leaves"} {
  set row [concat [dict get $before $kind] [dict get $after $kind]]
  puts $report [format "%-16s %10d %10.0f %10d %10.0f" $kind {*}$row]
  set totals [lmap total $totals value $row {expr {$total + $value}}]
}
puts $report [format "%-16s %10d %10.0f %10d %10.0f" all {*}$totals]
puts $report "\nscan inputs moved to another source: $changed"
puts $report "buffers and delay cells left without loads and removed: [llength $removed]"
foreach line $removed {
  puts $report "  $line"
}
close $report
puts "scan order: $changed scan inputs moved, [llength $removed] cells removed"
puts "links on one leaf: [lindex [dict get $before {same leaf}] 0] before, [lindex [dict get $after {same leaf}] 0] after"

write_stage_output
