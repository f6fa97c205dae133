source [file join [file dirname [info script]] settings.tcl]
read_stage_input_modes
source $rc_file
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names are matched without the netlist's escapes, so a pattern writes a bracket as \[. A register's
# pattern also matches the tie cell of its reset pin, which repair names after it, so masters can be named.
proc find_one {pattern {masters *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [string match $masters [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {pattern pin {masters *}} {
  set net [[[find_one $pattern $masters] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$pattern/$pin is not connected"
  }
  return $net
}

# PATCH
# A write to HELD clears HELD_COUNT. The clear is the register block's accept (the enable of its operation
# data gate) with a write to index 13, and each count bit's next value is ANDed with its inverse, so the
# clear wins over an increment in the same cycle. The write decode and the clear cross the block from the
# register block to the count, so each gets a buffer of its driver's island. Each gate is named with its
# inputs, then its output net.
set index_bit {u_axi_regs.access_addr\[%d\]$*}
set gates {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [find_one "u_ctx_pipe.held_count\\\[$bit\\\]*" sg13g2_sdfrb*]
  lappend gates [list count$bit and2 [list [[$flop findITerm D] getNet] meco_held_clear_n] [list [$flop getName] D]]
}
lappend gates [list index_high nand2 [list [pin_net [format $index_bit 5] Q sg13g2_sdfrb*] [pin_net [format $index_bit 4] Q sg13g2_sdfrb*]] meco_index_high_n]
lappend gates [list index_match nor2 [list meco_index_high_n [pin_net [format $index_bit 3] Q sg13g2_sdfrb*]] meco_index_1101_high]
lappend gates [list write_low and2 [list [pin_net [format $index_bit 2] Q sg13g2_sdfrb*] [pin_net {u_axi_regs.access_write$*} Q sg13g2_sdfrb*]] meco_write_low]
lappend gates [list write_match and2 [list meco_index_1101_high meco_write_low] meco_held_write_local]
lappend gates [list write_drive buf [list meco_held_write_local] meco_held_write]
lappend gates [list clear nand2 [list meco_held_write [pin_net {u_reg_core.u_op_gate.u_gate} GATE]] meco_held_clear_local_n]
lappend gates [list clear_drive buf [list meco_held_clear_local_n] meco_held_clear_n]

# SPARES
# Each kind may stand in for the gate with the pins that keep the function, the rest staying on its tie.
set stand_ins {
  nand2 {sg13g2_nand2_1 {A B} Y}
  nor2  {sg13g2_nor2_1 {A B} Y}
  and2  {sg13g2_and2_1 {A B} X sg13g2_a21o_1 {A1 A2} X sg13g2_mux2_1 {S A1} X}
  buf   {sg13g2_buf_4 {A} X}
}
set free_spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie* [$inst getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      lappend free_spares $inst
    }
  }
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# The joined pins' centre, by the nets' drivers and the loads that the gate takes over. A gate in front of a
# flop goes by the flop alone, so that the spare's own output stays short.
proc anchor {inputs output} {
  if {[llength $output] == 2} {
    return [center [find_one [lindex $output 0] sg13g2_sdfrb*]]
  }
  set points {}
  foreach net $inputs {
    if {[string match meco_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [center [$iterm getInst]]
      }
    }
  }
  if {[llength $points] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / double([llength $points])}]
    set y [expr {$y + [lindex $point 1] / double([llength $points])}]
  }
  return [list $x $y]
}

# A spare of the weakest drive may take at most spare_wire um of routed wire at 120 MHz, a stronger one more.
set spare_wire 300.0
global_route -start_incremental
set touched [dict create]
set used {}
set report [open $reports/spares_used.rpt w]
puts $report [format "%-14s %-6s %-28s %-16s %9s" gate kind spare cell "reach um"]
set placed_at [dict create]
foreach gate $gates {
  lassign $gate name kind inputs output
  set input_nets [lmap input $inputs {expr {[string match meco_* $input] ? [net_named $input] : $input}}]
  set point [anchor $input_nets $output]
  if {$point eq ""} {
    set point [dict get $placed_at [lindex $inputs 0]]
  }
  lassign $point px py

  # Nearest free spare of a kind that stands in
  set best ""
  foreach {master pins out_pin} [dict get $stand_ins $kind] {
    foreach inst $free_spares {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      lassign [center $inst] sx sy
      set reach [expr {abs($sx - $px) + abs($sy - $py)}]
      if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $inst $reach $pins $out_pin]
      }
    }
  }
  if {$best eq ""} {
    error "no free spare stands in for $kind gate $name"
  }
  lassign $best spare reach pins out_pin
  set free_spares [lsearch -all -inline -not -exact $free_spares $spare]

  # A drive-1 spare farther from its flop than a weak cell may drive gets a buffer of its own island. The
  # gate then goes to the nearest island that still has both.
  set buffer ""
  if {[string match *_1 [[$spare getMaster] getName]] && $reach > $spare_wire * $dbu} {
    set free_spares [concat $free_spares [list $spare]]
    set pair ""
    foreach {master pins_try out_try} [dict get $stand_ins $kind] {
      foreach inst $free_spares {
        if {[[$inst getMaster] getName] ne $master} {
          continue
        }
        set island [lindex [split [$inst getName] _] 1]
        set island_buffer ""
        foreach other $free_spares {
          if {[[$other getMaster] getName] eq "sg13g2_buf_4" && [lindex [split [$other getName] _] 1] eq $island} {
            set island_buffer $other
          }
        }
        if {$island_buffer eq ""} {
          continue
        }
        lassign [center $inst] sx sy
        set candidate_reach [expr {abs($sx - $px) + abs($sy - $py)}]
        if {$pair eq "" || $candidate_reach < [lindex $pair 1]} {
          set pair [list $inst $candidate_reach $pins_try $out_try $island_buffer]
        }
      }
    }
    if {$pair eq ""} {
      error "no island has a free spare and buffer for gate $name"
    }
    lassign $pair spare reach pins out_pin buffer
    set free_spares [lsearch -all -inline -not -exact $free_spares $spare]
    set free_spares [lsearch -all -inline -not -exact $free_spares $buffer]
    $buffer setDoNotTouch 0
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }

  # The spare and its tie nets were kept from repair, and a fix may change them.
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  foreach pin $pins net $input_nets {
    set iterm [$spare findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  if {[llength $output] == 2} {
    set load [[find_one [lindex $output 0] sg13g2_sdfrb*] findITerm [lindex $output 1]]
    dict set touched [[$load getNet] getName] 1
    $load disconnect
    set out_net [net_named meco_${name}]
    $load connect $out_net
  } else {
    set out_net [net_named $output]
  }

  set driver_net $out_net
  if {$buffer ne ""} {
    set driver_net [net_named meco_${name}_local]
    set input [$buffer findITerm A]
    dict set touched [[$input getNet] getName] 1
    $input disconnect
    $input connect $driver_net
    [$buffer findITerm X] connect $out_net
    dict set touched [$driver_net getName] 1
  }
  [$spare findITerm $out_pin] connect $driver_net
  dict set touched [$out_net getName] 1
  dict set placed_at $output [center $spare]
  lappend used [list $name $spare [$driver_net getName]]
  puts $report [format "%-14s %-6s %-28s %-16s %9.1f" $name $kind [$spare getName] [[$spare getMaster] getName] \
    [expr {$reach / double($dbu)}]]
  if {$buffer ne ""} {
    lassign [center $buffer] bx by
    lappend used [list ${name}_drive $buffer [$out_net getName]]
    puts $report [format "%-14s %-6s %-28s %-16s %9.1f" ${name}_drive buf [$buffer getName] sg13g2_buf_4 \
      [expr {(abs($bx - $px) + abs($by - $py)) / double($dbu)}]]
  }
}
close $report

# ROUTE
# Only the touched nets lose their wires. The cells, fill and decap stay as they are.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/meco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $route_iterations -verbose 1
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

set wires [open $reports/spare_wires.rpt w]
puts $wires [format "%-14s %-28s %-26s %9s" gate spare net "wire um"]
set too_long {}
foreach entry $used {
  lassign $entry name spare net_name
  set wire [[$block findNet $net_name] getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
  puts $wires [format "%-14s %-28s %-26s %9.1f" $name [$spare getName] $net_name $length]
  if {[string match *_1 [[$spare getMaster] getName]] && $length > $spare_wire} {
    lappend too_long $name
  }
}
close $wires
if {[llength $too_long] > 0} {
  error "spares of drive 1 with more than $spare_wire um of wire: $too_long"
}

write_stage_output

# TIMING
extract_corners $::env(FLOW_OUT).def $::env(FLOW_OUT)
report_stage_timing $reports/meco_timing.rpt
write_endpoint_slacks $reports/endpoints.tsv

# Worst setup and hold through each spare used, at each corner and mode
set paths [open $reports/spare_paths.rpt w]
puts $paths [format "%-14s %-28s %-10s %9s %9s" gate spare scene "setup ns" "hold ns"]
foreach entry $used {
  lassign $entry name spare net
  foreach scene $timing_scenes {
    set setup [lindex [find_timing_paths -through [get_nets $net] -path_delay max -scene $scene -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -through [get_nets $net] -path_delay min -scene $scene -sort_by_slack] 0]
    puts $paths [format "%-14s %-28s %-10s %9s %9s" $name [$spare getName] $scene \
      [expr {$setup eq "" ? "none" : [format %.3f [get_property $setup slack]]}] \
      [expr {$hold eq "" ? "none" : [format %.3f [get_property $hold slack]]}]]
  }
}
close $paths
