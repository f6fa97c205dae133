# MACRO ADVANCE
# Shared by the macro trim stage and the target check, so that both measure the same flops the same way.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  return $net
}

# Each register's clock, master, cell and single clock pin, from the timer
proc register_tables {clocks} {
  foreach table {register_clock register_master register_pin register_cell} {
    set ::$table [dict create]
  }
  foreach clock $clocks {
    foreach cell [all_registers -clock $clock] {
      set name [plain [get_full_name $cell]]
      dict set ::register_clock $name $clock
      dict set ::register_master $name [get_property $cell ref_name]
      dict set ::register_cell $name $cell
      set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
      if {[llength $pins] == 1} {
        dict set ::register_pin $name [lindex $pins 0]
      }
    }
  }
}

# A macro's own flops take its outputs, or drive its inputs, through at most two cells.
proc near_flops {iterm forward depth} {
  set found {}
  set net [signal_net $iterm]
  if {$net eq ""} {
    return {}
  }
  foreach other [$net getITerms] {
    if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
      continue
    }
    set inst [$other getInst]
    set name [plain [$inst getName]]
    if {[dict exists $::register_pin $name] && [dict get $::register_master $name] ni $::macro_masters} {
      lappend found $name
    } elseif {$depth > 0 && ![[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK"} {
      foreach next [$inst getITerms] {
        if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend found {*}[near_flops $next $forward [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Each macro's name, clock pins and own flops' clock pins, after register_tables
proc macro_clock_sets {block} {
  set sets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_masters} {
      continue
    }
    set name [plain [$inst getName]]
    set own {}
    set macro_pins [get_pins -of_objects [dict get $::register_cell $name] -filter "is_register_clock == 1"]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match *BIST* $pin] || [regexp {^[AB]_CLK$} $pin]} {
        continue
      }
      if {[string match *_DOUT* $pin]} {
        lappend own {*}[near_flops $iterm 1 2]
      } elseif {[$iterm isInputSignal]} {
        lappend own {*}[near_flops $iterm 0 2]
      }
    }
    set own [lsort -unique $own]
    if {![llength $own] || ![llength $macro_pins]} {
      error "no clock pins or own flops found at $name"
    }
    lappend sets [list $name $macro_pins [lmap flop $own {dict get $::register_pin $flop}]]
  }
  return $sets
}

# Rising-edge arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival_at {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc macro_advance {macro_pins flop_pins scene} {
  return [expr {[mean_arrival_at $flop_pins $scene] - [mean_arrival_at $macro_pins $scene]}]
}
