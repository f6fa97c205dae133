# Run on a sign-off output folder, then hand the table to flow/power_breakdown.py --clock-pins:
#   POWER_SIGNOFF=build/signoff/twite_cce POWER_OUT=build/reports/power_split.tsv \
#     openroad -no_init -no_splash -threads 4 -exit flow/power_split.tcl
set signoff [file normalize $::env(POWER_SIGNOFF)]
set out $::env(POWER_OUT)
if {[info exists ::env(POWER_LIBERTY)]} {
  set stdcell $::env(POWER_LIBERTY)
} else {
  set stdcell /opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
}
set spef $signoff/parasitics/typ_1p20V_25C.spef
set activity $signoff/activity/activity.tcl
set macros [lsort [glob -nocomplain $signoff/power/macro*.lib]]
foreach file [list $stdcell $signoff/layout/final.odb $spef $signoff/power/ports.sdc $signoff/power/mode.sdc $activity] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
if {![llength $macros]} {
  puts "FAIL: no macro Liberty in $signoff/power"
  exit 1
}

# SPEF divider
set stream [open $spef]
set divider ""
while {[gets $stream line] >= 0 && $divider eq ""} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $stream
if {$divider ne "/"} {
  puts "FAIL: $spef: divider '$divider', expected '/'"
  exit 1
}

# DESIGN
foreach lib [list $stdcell {*}$macros] {
  read_liberty $lib
}
read_db $signoff/layout/final.odb
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc

# The activity file keeps its table in sign-off's namespace.
namespace eval ::so {}
source $activity

proc plain {object} {
  return [string map {\\ ""} [get_full_name $object]]
}

# Every pin must carry the workload's activity, or the figures are the timer's guesses.
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [lindex [get_property $pin activity] 2] ne "user"} {
      incr unannotated
    }
  }
}
puts "PINS unannotated $unannotated"
if {$unannotated} {
  puts "FAIL: $unannotated pins without the workload's activity"
  exit 1
}

# REGISTERS WITHOUT MACROS
set registers {}
foreach inst [all_registers -cells] {
  if {![get_property [$inst liberty_cell] is_memory]} {
    lappend registers $inst
  }
}
puts "REGISTERS [llength $registers]"

# WORKLOAD AS SIGNED OFF
set scene [sta::cmd_scene]
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  set as_run([plain $inst]) $power
  set total [expr {$total + [lindex $power 3]}]
}
puts [format "POWER as run %.6f mW" [expr {$total * 1e3}]]

# DATA, SCAN AND RESET QUIET
# Only the toggle rate goes to zero. Each pin keeps its duty, since the clock pin's Liberty power is chosen by the state of D, SCD, SCE, RESET_B and Q.
# The duties are all read before the first is set, because each set makes the timer propagate activity again on the next read.
set quiet_pins {}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && ![get_property $pin is_register_clock]} {
      lappend quiet_pins $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $quiet_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
puts "PINS quiet [expr {[llength $quiet_pins] / 2}]"
foreach inst $registers {
  set quiet([plain $inst]) [lindex [sta::instance_power $inst $scene] 0]
}

# REGISTER CLOCKS
# The clocks come from sign-off's own constraints of the mode, and only after both power runs, so that they cannot change either.
set stream [open $signoff/power/mode.sdc]
foreach line [split [read $stream] \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $stream
set full_rate [dict create]
foreach clock [all_clocks] {
  set rate [expr {2.0e9 / [get_property $clock period]}]
  foreach source [$clock sources] {
    set rate [lindex [get_property $source activity] 0]
  }
  dict set full_rate [get_name $clock] $rate
}

# TABLE
set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w\tclock\tclock_pin_rate\tfull_rate"
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set row [list $name [get_property $inst ref_name] {*}$as_run($name)]
  if {[info exists quiet($name)]} {
    set pins [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    set clocks [lsort -unique [lmap clock [get_property [lindex $pins 0] clocks] {get_name $clock}]]
    set clock [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : "-"}]
    set rate [lindex [get_property [lindex $pins 0] activity] 0]
    set full [expr {$clock eq "-" ? "-" : [dict get $full_rate $clock]}]
    lappend row $quiet($name) $clock $rate $full
  } else {
    lappend row - - - -
  }
  puts $table [join $row \t]
}
close $table
puts "POWER SPLIT DONE"
