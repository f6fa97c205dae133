source [file join [file dirname [info script]] .. flow settings.tcl]
read_libraries
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set reports $::env(CHECK_REPORTS)
file mkdir $reports

proc fail {check text} {
  puts "FAIL $check: $text"
  incr ::failures
}

proc pass {check text} {
  puts "PASS $check: $text"
}

proc lines_of {file} {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text eq ""} {
    return {}
  }
  return [split $text "\n"]
}

if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  puts "planting $::env(CHECK_FAULT)"
  source $::env(CHECK_FAULT)
}

# CONSTRAINTS MATCH
# Every warning while the SDC is read is a fault, most often a name that matches nothing.
sta::redirect_file_begin $reports/sdc_warnings.txt
read_sdc $::env(CHECK_SDC)
sta::redirect_file_end
set warnings [lsearch -all -inline [lines_of $reports/sdc_warnings.txt] {*WARNING*}]
if {[llength $warnings]} {
  fail sdc "[llength $warnings] warnings while reading $::env(CHECK_SDC): [lindex $warnings 0]"
} else {
  pass sdc "$::env(CHECK_SDC) read without a warning"
}

# ENDPOINTS CONSTRAINED
# The resets are the only inputs without an input delay, since they are bounded by set_max_delay.
set asynchronous_inputs {rst_core_n rst_axi_n}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  -no_output_delay > $reports/check_setup.txt
# A spare flop's clock pin is tied off on purpose, and only such a pin is let through.
proc tied_spare_clock {pin} {
  if {![regexp {^(spare_\d+_\w+)/CLK$} $pin -> name]} {
    return 0
  }
  set net [[[$::block findInst $name] findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set findings {}
foreach line [lines_of $reports/check_setup.txt] {
  set pin [string trim $line]
  if {[tied_spare_clock $pin] || [string match "Warning: There are * unclocked register/latch pins." $pin]} {
    continue
  }
  lappend findings $line
}
check_setup -verbose -no_input_delay > $reports/input_delays.txt
foreach line [lines_of $reports/input_delays.txt] {
  set name [string trim $line]
  if {[string match Warning* $name] || $name in $asynchronous_inputs} {
    continue
  }
  lappend findings "input without a delay: $name"
}
if {[llength $findings]} {
  fail constrained "[llength $findings] lines from check_setup: [lindex $findings 0] [lindex $findings 1]"
} else {
  pass constrained "check_setup finds nothing"
}

# MACROS LEGAL
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name lies outside the core"
  }
  set grid [expr {round(0.005 * $dbu)}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend macro_faults "$name is in [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose -report_file_name $reports/placement.txt} message]} {
  lappend macro_faults "check_placement: $message"
}
if {[llength $macros] != 11} {
  lappend macro_faults "[llength $macros] macros, not 11"
}
if {[llength $macro_faults]} {
  fail macros "[llength $macro_faults] faults: [join [lrange $macro_faults 0 2] {; }]"
} else {
  pass macros "[llength $macros] macros inside the core, on the grid and apart, and every cell placed legally"
}

# SUPPLIES CONNECTED
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set supply_faults [llength $open_pins]
if {$supply_faults} {
  fail supplies "$supply_faults supply pins on no supply net, such as [lrange $open_pins 0 2]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.txt} message]} {
    fail supplies "$net: $message"
    incr supply_faults
  }
}
if {!$supply_faults} {
  pass supplies "every supply pin is on its net, and the VDD and VSS grids are each in one piece"
}

puts "layout checks: $failures failed"
if {$failures} {
  exit 1
}
