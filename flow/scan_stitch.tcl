source [file join [file dirname [info script]] settings.tcl]
read_stage_input

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# DOMAINS
set domain_flops [dict create clk_axi {} clk_core {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domain_flops $source]} {
    error "scan flop [$inst getName] is clocked from '$source'"
  }
  dict lappend domain_flops $source $inst
}

# ORDER
# Each chain takes a horizontal strip of equal count and runs east along its upper half and back west
# along its lower half, so that both its ends lie near the scan pins on the west edge.
proc strips {flops count} {
  set by_y [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[center $inst]}]]
  set total [llength $by_y]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $by_y [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set upper [lsort -integer -index 1 [lrange $strip $half end]]
    set lower [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    lappend chains [lmap item [concat $upper $lower] {lindex $item 0}]
  }
  return $chains
}
set chains [concat [strips [dict get $domain_flops clk_axi] 1] [strips [dict get $domain_flops clk_core] [expr {$scan_chains - 1}]]]

# STITCH
proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_buffer {name master input output x y} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Cells left driving nothing once a tied port is taken off its net
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || [[$driver getMaster] isSequential]} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set flops [lindex $chains $k]
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  lassign [center [lindex $flops 0]] x y
  set first_net [new_net "scan_chain${k}_in"]
  add_buffer "scan_in_buffer$k" sg13g2_buf_2 [$scan_in getNet] $first_net [expr {$x / 2}] $y
  [[lindex $flops 0] findITerm SCD] connect $first_net
  for {set i 1} {$i < [llength $flops]} {incr i} {
    [[lindex $flops $i] findITerm SCD] connect [output_net [lindex $flops [expr {$i - 1}]] Q]
  }
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $tied
  set out_net [new_net "scan_chain${k}_out"]
  $scan_out connect $out_net
  lassign [center [lindex $flops end]] x y
  add_buffer "scan_out_buffer$k" sg13g2_buf_2 [output_net [lindex $flops end] Q] $out_net [expr {$x / 2}] $y
  puts $report "chain $k [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "scan chain $k: [llength $flops] flops"
}
close $report

# SCAN ENABLE TREE
# Loads are taken in strips of 60 um, eight to a buffer, level by level until the port drives eight.
set enable_net [[$block findBTerm scan_en] getNet]
set level 0
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

while {[llength [set loads [loads_of $enable_net]]] > $scan_en_fanout} {
  set keyed {}
  foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    set strip [expr {$y / ($dbu * 60)}]
    lappend keyed [list $iterm $strip [expr {$strip % 2 ? -$x : $x}] $x $y]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]  ;# lsort is a stable merge sort
  set n 0
  for {set i 0} {$i < [llength $keyed]} {incr i $scan_en_fanout} {
    set group [lrange $keyed $i [expr {$i + $scan_en_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 3]
      incr sum_y [lindex $item 4]
    }
    set net [new_net "scan_en_${level}_$n"]
    foreach item $group {
      [lindex $item 0] connect $net
    }
    add_buffer "scan_en_buffer_${level}_$n" sg13g2_buf_4 $enable_net $net \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    incr n
  }
  puts "scan enable level $level: $n buffers"
  incr level
}

# The new buffers join the supply nets that the grid stage defined.
global_connect

write_stage_output
