source [file join [file dirname [info script]] settings.tcl]
read_stage_input

set block [ord::get_db_block]
set db [ord::get_db]

# SYNCHRONIZERS
# Each synchronizer's first flop is found by its name in the wrapper, and the second as the flop that it drives.
set synchronizers [dict create]
foreach inst [$block getInsts] {
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set synchronizers [$inst getName] 1
      foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
          dict set synchronizers [[$load getInst] getName] 1
        }
      }
    }
  }
}

# RESET DRIVERS
# A flop that drives an asynchronous reset would clear its neighbours while the chain shifts, so it stays out.
set reset_drivers [dict create]
set seen_nets [dict create]
set queue {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isSequential]} {
      dict set reset_drivers [$driver getName] 1
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

# SWAP
# The scan twin has two more pins, so each flop is rebuilt under its own name rather than swapped in place.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  if {[dict exists $synchronizers $name] || [dict exists $reset_drivers $name]} {
    lappend kept $name
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  if {$status ne "NONE"} {
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] kept out of the chains"
foreach name [lsort $kept] {
  puts "  kept $name"
}

# Rebuilt flops join the supply nets at once where the grid stage has run before this one.
global_connect

write_stage_output
