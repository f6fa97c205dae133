proc fail {message} {
  puts "IR COUNTED FAIL: $message"
  exit 1
}

# INPUTS
# Sign-off's power run of the same layout gives the workload's activity, the port loads and its macro Liberty.
foreach name {IR_LAYOUT IR_SPEF IR_SOURCES IR_SRAM_REPORT IR_SIGNOFF IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set layout $::env(IR_LAYOUT)
set spef $::env(IR_SPEF)
set sources_file $::env(IR_SOURCES)
set report_file $::env(IR_SRAM_REPORT)
set signoff [file normalize $::env(IR_SIGNOFF)]
set out $::env(IR_OUT)
set stdcell $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set activity $signoff/activity/activity.tcl
set port_loads $signoff/power/ports.sdc
set macro_libs [lsort [glob -nocomplain $signoff/power/macro*.lib]]

foreach file [list $layout $spef $sources_file $report_file $stdcell $activity $port_loads] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {![llength $macro_libs]} {
  fail "no macro Liberty in $signoff/power"
}
file mkdir $out

# SRAM REPORT
set stream [open $report_file]
set lines [split [read $stream] \n]
close $stream
set columns {}
set counted [dict create]
set report_total ""
set passed 0
set number {^-?[0-9]+(\.[0-9]+)?$}
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trimright $line]
  set fields [regexp -all -inline {\S+} $line]
  if {$line eq "" || [regexp {^(sram counts|Workload|Sign-off): } $line]} {
    continue
  }
  if {[regexp {^macro\s} $line]} {
    if {[llength $columns]} {
      fail "$report_file: a second header on line $line_number"
    }
    set columns $fields
    set total_column [lsearch -exact $columns total_mW]
    if {$total_column < 1} {
      fail "$report_file: no total_mW column in the header"
    }
    continue
  }
  if {[regexp {^all eleven macros\s+this check\s+([0-9.]+) mW} $line -> report_total]} {
    continue
  }
  if {[regexp {^\S.*\S\s+this check\s+[0-9.]+ mW} $line]} {
    continue
  }
  if {[string match "SRAM POWER PASS*" $line]} {
    set passed 1
    continue
  }
  if {[llength $columns] && [regexp {^u_\S+$} [lindex $fields 0]] && [llength $fields] == [llength $columns]} {
    set figures [lrange $fields 1 end]
    if {[llength [lsearch -all -not -regexp $figures $number]]} {
      fail "$report_file: line $line_number: not a number among '$figures'"
    }
    set macro [lindex $fields 0]
    if {[dict exists $counted $macro]} {
      fail "$report_file: $macro counted twice"
    }
    dict set counted $macro [lindex $fields $total_column]
    continue
  }
  fail "$report_file: line $line_number not understood: $line"
}
if {![llength $columns]} {
  fail "$report_file: no table of macros"
}
if {!$passed} {
  fail "$report_file: the count did not pass"
}
if {$report_total eq ""} {
  fail "$report_file: no line of all eleven macros"
}

# SUPPLY SOURCES
set stream [open $sources_file]
set lines [split [read $stream] \n]
close $stream
set sources [dict create]
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || $line eq {[power]}} {
    continue
  }
  if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)\]$} $line -> net body]} {
    fail "$sources_file: line $line_number not understood: [string range $line 0 80]"
  }
  set points [regexp -all -inline {\["(\w+)",\s*(-?[0-9.]+),\s*(-?[0-9.]+)\]} $body]
  set entries [regexp -all {\[} $body]
  if {[llength $points] / 4 != $entries} {
    fail "$sources_file: $net: [expr {[llength $points] / 4}] of $entries points understood"
  }
  foreach {- layer x y} $points {
    dict lappend sources $net [list $layer $x $y]
  }
}
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} {
    fail "$sources_file: no sources of $net"
  }
}

# DESIGN
set stream [open $spef]
set divider ""
while {[gets $stream line] >= 0 && $divider eq ""} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $stream
if {$divider ne "/"} {
  fail "$spef: divider '$divider', expected '/'"
}
read_liberty $stdcell
foreach lib $macro_libs {
  read_liberty $lib
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  set pdk_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_lef $pdk_refs/sg13g2_sram/lef/$master.lef
  }
  read_def $layout
}
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_loads
namespace eval ::so {}
source $activity

# WORKLOAD
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}
if {$unannotated} {
  fail "$unannotated pins without sign-off's activity: $activity is not of this layout"
}

# MACROS
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
foreach macro $macros {
  if {![dict exists $counted $macro]} {
    fail "$report_file: no figure for $macro"
  }
}
foreach macro [dict keys $counted] {
  if {$macro ni $macros} {
    fail "$report_file: $macro is not a macro of the layout"
  }
}
set row_sum 0.0
foreach figure [dict values $counted] {
  set row_sum [expr {$row_sum + $figure}]
}
# Rows carry four decimals and the total three.
if {abs($row_sum - $report_total) > 0.002} {
  fail "$report_file: the rows add up to [format %.4f $row_sum] mW, the report's total is $report_total mW"
}

# POWER
set scene [sta::cmd_scene]
set design_watts 0.0
foreach inst [sta::network_leaf_instances] {
  set design_watts [expr {$design_watts + [lindex [sta::instance_power $inst $scene] 3]}]
}
set timer_sram_watts 0.0
foreach macro $macros {
  set timer_sram_watts [expr {$timer_sram_watts + [lindex [sta::instance_power [get_cells $macro] $scene] 3]}]
}
set counted_sram_watts [expr {$row_sum * 1e-3}]

# SOURCES ON THE TOP LAYER
# A source of -vsrc has no layer: the solver puts it on the net's highest layer, which must be the one named.
# Each is a square as wide as the TopMetal1 strap, as sign-off draws its own.
set source_size 10.0
set supply 1.20
foreach net {VDD VSS} {
  set top ""
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && ($top eq "" || [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel])} {
        set top [$box getTechLayer]
      }
    }
  }
  set named [lsort -unique [lmap point [dict get $sources $net] {lindex $point 0}]]
  if {$named ne [list [$top getName]]} {
    fail "$net: sources on $named, but the net's highest layer is [$top getName]"
  }
  set stream [open $out/$net.vsrc w]
  foreach point [dict get $sources $net] {
    puts $stream [join [list [lindex $point 1] [lindex $point 2] $source_size [expr {$net eq "VDD" ? $supply : 0.0}]] ,]
  }
  close $stream
}

# STATIC IR DROP
# The power figures are the typical corner's, so the grid runs at its 1.20 V, as sign-off's does.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# The solver prints its figures and returns none.
proc solve {run net} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -vsrc $::out/$net.vsrc -voltage_file $::out/$run.$net.voltage.csv
  set text [utl::redirectStringEnd]
  set stream [open $::out/$run.$net.log w]
  puts -nonewline $stream $text
  close $stream
  if {![regexp {Worstcase IR drop:\s*([0-9.eE+-]+) V} $text -> drop] || ![regexp {Total power\s*:\s*([0-9.eE+-]+) W} $text -> watts]} {
    fail "$run $net: no drop figure from the solver (see $::out/$run.$net.log)"
  }
  set reference [expr {$net eq "VDD" ? $::supply : 0.0}]
  set macro_drop ""
  set stream [open $::out/$run.$net.voltage.csv]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields 0] in $::macros} {
      set here [expr {abs($reference - [lindex $fields 5])}]
      if {$macro_drop eq "" || $here > $macro_drop} {
        set macro_drop $here
      }
    }
  }
  close $stream
  if {$macro_drop eq ""} {
    fail "$run $net: no macro pin in $::out/$run.$net.voltage.csv"
  }
  return [list $drop $watts $macro_drop]
}

foreach net {VDD VSS} {
  set result(uncounted,$net) [solve uncounted $net]
}
foreach macro $macros {
  set_pdnsim_inst_power -inst $macro -power [expr {[dict get $counted $macro] * 1e-3}]
}
foreach net {VDD VSS} {
  set result(counted,$net) [solve counted $net]
}

# SUMMARY
# The solver prints its total power to three digits, so it is held to 0.6% of the design's own.
set sram(uncounted) $timer_sram_watts
set sram(counted) $counted_sram_watts
set expected(uncounted) $design_watts
set expected(counted) [expr {$design_watts - $timer_sram_watts + $counted_sram_watts}]
foreach run {uncounted counted} {
  foreach net {VDD VSS} {
    set watts [lindex $result($run,$net) 1]
    if {abs($watts - $expected($run)) > 0.006 * $expected($run)} {
      fail "$run $net: the solver took [format %.3e $watts] W, the design draws [format %.3e $expected($run)] W"
    }
  }
}
set stream [open $out/summary.txt w]
foreach channel [list stdout $stream] {
  puts $channel "Layout $layout, sources $sources_file, SRAM figures $report_file, activity $activity"
  puts $channel "Typical power (typ_1p20V_25C Liberty), grid at $supply V; drop also in % of the slow corner's 1.08 V"
  puts $channel "Worst drop anywhere as the solver prints it, three digits; at a macro's supply pin from its voltage file"
  puts $channel [format "%-10s %-4s %9s %11s %11s %14s %9s %9s %7s" \
    run rail drop_mV of_1.08V_% of_1.20V_% macro_pin_mV total_mW sram_mW sram_%]
  foreach run {uncounted counted} {
    foreach net {VDD VSS} {
      lassign $result($run,$net) drop - macro_drop
      puts $channel [format "%-10s %-4s %9.3f %11.3f %11.3f %14.3f %9.3f %9.3f %7.1f" $run $net [expr {$drop * 1e3}] \
        [expr {$drop / 1.08 * 100}] [expr {$drop / $supply * 100}] [expr {$macro_drop * 1e3}] [expr {$expected($run) * 1e3}] \
        [expr {$sram($run) * 1e3}] [expr {$sram($run) / $expected($run) * 100}]]
    }
  }
}
close $stream
puts "IR COUNTED DONE"
