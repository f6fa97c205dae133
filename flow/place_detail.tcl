source [file join [file dirname [info script]] settings.tcl]
read_stage_input
read_sdc $::env(FLOW_SDC)
source $rc_file
set reports $::env(FLOW_REPORTS)

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# TIES OF MACRO PINS
# The memories' fixed inputs (bit masks, BIST and delay pins) leave the repair with a tie cell for each pin,
# over 2,000 cells. Neighbouring pins of one value share a tie up to the fanout limit, and the shared nets
# are kept whole by later repairs.
proc share_macro_ties {fanout reach} {
  set dbu [$::block getDbUnitsPerMicron]
  set removed 0
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set tied {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if {$driver ne $inst && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
          lassign [$iterm getAvgXY] -> x y
          lappend tied [list [[$driver getMaster] getName] $x $iterm $driver $net]
        }
      }
    }
    set tied [lsort -index 0 [lsort -integer -index 1 $tied]]
    set groups {}
    set group {}
    foreach entry $tied {
      lassign $entry master x
      if {[llength $group] > 0} {
        lassign [lindex $group 0] first_master first_x
        if {$master ne $first_master || [llength $group] >= $fanout || $x - $first_x > $reach * $dbu} {
          lappend groups $group
          set group {}
        }
      }
      lappend group $entry
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }
    foreach group $groups {
      set keeper [lindex $group [expr {[llength $group] / 2}]]
      set keep_net [lindex $keeper 4]
      foreach entry $group {
        lassign $entry master x iterm driver net
        if {$net eq $keep_net} {
          continue
        }
        $iterm disconnect
        $iterm connect $keep_net
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
      }
      set_dont_touch [get_nets [$keep_net getName]]
    }
  }
  return $removed
}
set block [ord::get_db_block]
puts "macro ties shared: [share_macro_ties $tie_fanout $tie_reach] tie cells removed"
detailed_placement

# Setup is repaired on wires priced from the global routes, by layer. On the placement estimate's one
# average wire the long Metal5 transports read twice their load, and the repair strung inverters along them.
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin

# LEGALIZE
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# CONGESTION
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt

# PLACED TIMING
estimate_parasitics -global_routing
set timing [open $reports/placed_timing.rpt w]
puts $timing "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns"
puts $timing "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $timing "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 3] ns (ideal clocks)"
close $timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 >> $reports/placed_timing.rpt

# The send decision must keep 0.8 ns for the credit rule's revision, so its paths are reported apart.
# Its nets do not survive synthesis, so the paths are taken to the registers that it loads.
report_checks -path_delay max -to [get_cells $send_decision_endpoints] -group_path_count 5 -digits 3 \
  > $reports/send_decision.rpt

estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/placement_estimate.rpt
report_tns -digits 3 >> $reports/placement_estimate.rpt
report_design_area >> $reports/placement_estimate.rpt

write_stage_output
