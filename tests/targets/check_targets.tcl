source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow macro_advance.tcl]

set start_band {50.5 53.5}              ;# 52% within the floorplan check's band
set aspect_range {3.6 4.5}              ;# the specification's table, depth 32 to depth 8
if {[info exists ::env(TARGET_ASPECT)] && $::env(TARGET_ASPECT) ne ""} {
  set aspect_range $::env(TARGET_ASPECT)   ;# another outline's, from its own make rules
}
set macro_advance_range $macro_advance_band   ;# the specification's band, a speed grade's from its own settings
set port_register_share 0.03            ;# port-register rule with macros, of the clk_core period
set port_register_floor 0.5
set clocks {clk_core clk_axi}
set tree_skew_limit 0.3                 ;# the port-register rule's 300 ps, held over every flop
set corners {slow fast}

set results {}
set failures 0
set passes 0

proc result {name corner figure bound ok} {
  lappend ::results [list $name $corner $figure $bound [expr {$ok ? "pass" : "FAIL"}]]
  if {$ok} {
    incr ::passes
  } else {
    incr ::failures
  }
}

proc report_only {name corner figure} {
  lappend ::results [list $name $corner $figure "reported" "-"]
}

proc print_results {} {
  set format "%-34s %-5s %-28s %-20s %s"
  puts [format $format target corner figure bound result]
  foreach row $::results {
    puts [format $format {*}$row]
  }
  puts "$::passes passed, $::failures failed"
}

# DESIGN
foreach name {TARGET_DEF TARGET_SPEF TARGET_START_DEF TARGET_SDC} {
  if {![file readable $::env($name)]} {
    result "read $name" - "missing: $::env($name)" readable 0
    print_results
    exit 1
  }
}
define_corners {*}$corners
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $pdk_refs/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_def $::env(TARGET_DEF)
read_sdc $::env(TARGET_SDC)
set_propagated_clock [all_clocks]
set core_period [get_property [get_clocks clk_core] period]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(TARGET_SPEF)].$corner.spef
}
set block [ord::get_db_block]

if {[info exists ::env(TARGET_FAULT)] && $::env(TARGET_FAULT) ne ""} {
  puts "planting $::env(TARGET_FAULT)"
  source $::env(TARGET_FAULT)
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# UTILIZATION
# Cells and macros over the core, fill left out. The start is the netlist as the floorplan took it.
set db [ord::get_db]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc master_area {master} {
  set dbu [$::block getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc placed_area {masters} {
  set area 0.0
  foreach name $masters {
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      continue
    }
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      error "no LEF view of $name"
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

set channel [open $::env(TARGET_START_DEF)]
set text [read $channel]
close $channel
if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
  error "no components in $::env(TARGET_START_DEF)"
}
set start_area [placed_area [lmap {all name master} [regexp -all -inline {\n\s*- (\S+) (\S+)} $components] {set master}]]
set final_area [placed_area [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
set core_area [expr {$core_width * $core_height}]
set start_percent [expr {100.0 * $start_area / $core_area}]
set final_percent [expr {100.0 * $final_area / $core_area}]
result "utilization at start" - [format "%.1f%%" $start_percent] [format "%.1f to %.1f%%" {*}$start_band] \
  [expr {$start_percent >= [lindex $start_band 0] && $start_percent <= [lindex $start_band 1]}]
report_only "utilization, finished" - [format "%.1f%%, %+.1f points" $final_percent [expr {$final_percent - $start_percent}]]

# PLACED CELLS
# Standard cells without fill and decap, spares included. An ECO revision may add its own allowance.
set placed_cell_limit [expr {[info exists ::env(TARGET_CELL_LIMIT)] ? $::env(TARGET_CELL_LIMIT) : 31500}]
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  incr placed_cells
}
result "placed standard cells" - $placed_cells "<= $placed_cell_limit" [expr {$placed_cells <= $placed_cell_limit}]

# ASPECT RATIO
set aspect [expr {$core_width / $core_height}]
result "core aspect ratio" - [format "%.2f:1 (%.0f x %.0f um)" $aspect $core_width $core_height] \
  [format "%.1f to %.1f" {*}$aspect_range] \
  [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}]

set die [$block getDieArea]
report_only "die" - [format "%.2f x %.2f um, %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]

# CLOCK TREES
# Insertion delay and skew over the flops of each clock. The macros are clocked early on purpose.
foreach clock $clocks {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no flops on $clock"
  }
  foreach corner $corners {
    lassign [spread [lmap pin $pins {clock_arrival $pin $corner}]] early mean late
    report_only "$clock insertion delay" $corner [format "%.3f / %.3f / %.3f ns" $early $mean $late]
    set skew [expr {$late - $early}]
    result "$clock skew, [llength $pins] flops" $corner [format "%.3f ns" $skew] \
      [format "<= %.3f ns" $tree_skew_limit] [expr {$skew <= $tree_skew_limit}]
  }
}

# CROSSING REGISTERS
# Each register's clock comes from the timer, and the nets that cross are found by labelling every net
# with the clocks of the registers that drive it through logic.
register_tables $clocks
set clock_inputs {CLK A_CLK B_CLK SCD SCE}      ;# the chains never cross, and scan_en comes from a port

set queue {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![dict exists $register_clock $name]} {
    continue
  }
  set clock [dict get $register_clock $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [signal_net $iterm]] ne ""} {
      lappend queue [list $net $clock]
    }
  }
}
set labelled [dict create]
set crossing_inputs {}
while {[llength $queue]} {
  set item [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  lassign $item net clock
  set key "[$net getName] $clock"
  if {[dict exists $labelled $key]} {
    continue
  }
  dict set labelled $key 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {[dict exists $register_clock $name]} {
      if {[dict get $register_clock $name] ne $clock && [[$iterm getMTerm] getName] ni $clock_inputs} {
        lappend crossing_inputs [list $iterm $clock]
      }
    } elseif {![[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [set next [signal_net $output]] ne ""} {
          lappend queue [list $next $clock]
        }
      }
    }
  }
}

# Registers of the other clock behind each crossing input
proc launching_registers {iterm clock} {
  set found {}
  set seen [dict create]
  set nets [list [signal_net $iterm]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set name [plain [$inst getName]]
      if {[dict exists $::register_clock $name]} {
        if {[dict get $::register_clock $name] eq $clock} {
          lappend found $name
        }
      } elseif {![[$inst getMaster] isSequential]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [signal_net $input]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

set pairs {}
foreach item $crossing_inputs {
  lassign $item iterm clock
  set capture [plain [[$iterm getInst] getName]]
  foreach launch [launching_registers $iterm $clock] {
    lappend pairs [list $launch $capture]
  }
}

# Macros are clocked early on purpose and are timed at their own pins, so only flops count.
set clock_pins [dict create]
set kept {}
foreach pair [lsort -unique $pairs] {
  set flops 1
  foreach name $pair {
    if {[dict get $register_master $name] in $macro_masters} {
      set flops 0
    } elseif {![dict exists $register_pin $name]} {
      error "no single clock pin on $name"
    } else {
      dict set clock_pins $name [dict get $register_pin $name]
    }
  }
  if {$flops} {
    lappend kept $pair
  }
}
set pairs $kept
if {![llength $pairs]} {
  error "no flops found that talk between the clocks"
}
set units [dict create]
foreach name [dict keys $clock_pins] {
  dict incr units "[lindex [split $name .] 0] [dict get $register_clock $name]"
}

set crossing_limit [expr {max($port_register_share * $core_period, $port_register_floor)}]
foreach corner $corners {
  set arrivals [dict create]
  dict for {name pin} $clock_pins {
    dict set arrivals $name [clock_arrival $pin $corner]
  }
  set worst 0.0
  foreach pair $pairs {
    lassign $pair launch capture
    set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
  }
  set means {}
  foreach clock $clocks {
    lappend means [lindex [spread [lmap name [dict keys $arrivals] {
      if {[dict get $register_clock $name] ne $clock} continue
      dict get $arrivals $name
    }]] 1]
  }
  result "crossing skew, [llength $pairs] pairs" $corner [format "%+.3f ns" $worst] \
    [format "within %.3f ns" $crossing_limit] [expr {abs($worst) <= $crossing_limit}]
  report_only "crossing flops' mean, core / axi" $corner [format "%.3f / %.3f ns" {*}$means]
}
puts "crossing flops: [join [lmap {unit count} $units {format "%d %s" $count $unit}] {, }]"

# MACRO ADVANCE
foreach entry [macro_clock_sets $block] {
  lassign $entry name macro_pins own
  foreach corner $corners {
    set advance [macro_advance $macro_pins $own $corner]
    set label "advance [lindex [split $name .] 1], [llength $own] flops"
    if {$corner eq "slow"} {
      result $label $corner [format "%.3f ns" $advance] [format "%.2f to %.2f ns" {*}$macro_advance_range] \
        [expr {$advance >= [lindex $macro_advance_range 0] && $advance <= [lindex $macro_advance_range 1]}]
    } else {
      report_only $label $corner [format "%.3f ns" $advance]
    }
  }
}

# CLOCK SLEW LIMIT
# SEND DECISION RESERVE
# Every path into the registers that the send decision loads keeps the reserve that the credit rule's
# revision will spend, at the slow corner in functional mode. The ECO revision's own run asks for 0 ns.
set send_reserve [expr {[info exists ::env(TARGET_SEND_RESERVE)] ? $::env(TARGET_SEND_RESERVE) : 0.8}]
if {$send_reserve eq "none"} {
  report_only "send decision reserve" slow "not kept, the credit rule is built in"
} else {
set send_pins [get_pins -of_objects [get_cells $send_decision_endpoints] -filter "direction == input && is_clock == 0"]
set send_pins [lmap pin $send_pins {expr {[get_property $pin lib_pin_name] eq "D" ? $pin : [continue]}}]
if {![llength $send_pins]} {
  result "send decision reserve" slow "no registers match $send_decision_endpoints" "found" 0
} else {
  set path [lindex [find_timing_paths -path_delay max -scene slow -to $send_pins -sort_by_slack] 0]
  set slack [get_property $path slack]
  result "send decision reserve, [llength $send_pins] ends" slow [format "%+.3f ns" $slack] \
    [format ">= %.2f ns" $send_reserve] [expr {$slack >= $send_reserve}]
}
}

# GLOBAL ROUTE OVERFLOW
# Tracks over capacity in the final congestion table of the last global route in the stage's log, where
# TARGET_ROUTE_LOG names that log. A log without the table fails.
if {[info exists ::env(TARGET_ROUTE_LOG)] && $::env(TARGET_ROUTE_LOG) ne ""} {
  set overflow_limit $::env(TARGET_OVERFLOW_LIMIT)
  set overflow_rows {}
  if {[file readable $::env(TARGET_ROUTE_LOG)]} {
    set channel [open $::env(TARGET_ROUTE_LOG)]
    set overflow_rows [regexp -all -inline {Final congestion report:[^\n]*\n(?:[^\n]*\n){2}(?:Metal\d[^\n]*\n)+-+\nTotal +\d+ +\d+ +[0-9.]+% +(\d+) */ *(\d+) */ *(\d+)} [read $channel]]
    close $channel
  }
  if {![llength $overflow_rows]} {
    result "global route overflow" - "no final congestion table" "<= $overflow_limit tracks" 0
  } else {
    set overflow [lindex $overflow_rows end]
    result "global route overflow" - "$overflow tracks" "<= $overflow_limit tracks" [expr {$overflow <= $overflow_limit}]
  }
}

# No max transition in the constraints reaches a clock pin. A limit on the design or on clock paths would
# need the slew at every clock-tree pin, at every corner and in both modes, which this script does not measure.
set limits {}
foreach file $::env(TARGET_SDC_FILES) {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {[string match set_max_transition* $line] && ![string match *-data_path* $line]} {
      lappend limits "[file tail $file]: $line"
    }
  }
  close $channel
}
result "no max transition on clock paths" - "[llength $limits] in [llength $::env(TARGET_SDC_FILES)] SDC files" none \
  [expr {![llength $limits]}]
foreach limit $limits {
  puts "transition limit $limit"
}

print_results
exit [expr {$failures > 0}]
