source [file join [file dirname [info script]] settings.tcl]
read_stage_input_modes
read_corner_spefs [file rootname $::env(ECO_SPEF)]
set block [ord::get_db_block]

# NEW CELLS
# Every instance that the base layout lacks, fill and antenna diodes aside
set base_file [open $::env(ECO_BASE_DEF)]
set base_text [read $base_file]
close $base_file
set start [string first "\nCOMPONENTS " $base_text]
set end [string first "\nEND COMPONENTS" $base_text]
if {$start < 0 || $end < 0} {
  error "$::env(ECO_BASE_DEF): no COMPONENTS section"
}
set base_cells [dict create]
foreach {match name} [regexp -all -inline -line {^\s*- (\S+) } [string range $base_text $start $end]] {
  dict set base_cells $name 1
}
unset base_text

set new_cells {}
set new_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $base_cells [$inst getName]] || [string match sg13g2_fill_* $master] ||
      [string match sg13g2_decap_* $master] || $master eq $antenna_cell} {
    continue
  }
  lappend new_cells [$inst getName]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    lappend new_flops [$inst getName]
  }
}
if {[llength $new_flops] == 0} {
  error "no flop that the base layout lacks"
}
set new_pins [get_pins -of_objects [get_cells $new_cells]]

# WORST PATHS
set report [open $::env(ECO_REPORT) w]
puts $report "new cells: [llength $new_cells], of them flops: [llength $new_flops]"
puts $report "\nworst path through the new cells"
puts $report [format "  %-11s %-6s %9s  %s" scene check "slack ns" "start -> end"]
foreach scene $timing_scenes {
  foreach {kind check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $kind -scene $scene -through $new_pins -sort_by_slack \
      -group_path_count 1] 0]
    if {$path eq ""} {
      puts $report [format "  %-11s %-6s %9s" $scene $check "none"]
      continue
    }
    puts $report [format "  %-11s %-6s %9.3f  %s -> %s" $scene $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# NEW FLOPS
puts $report "\nnew flops, slow corner"
puts $report [format "  %-40s %9s %9s %9s" flop "to D ns" "from Q ns" "clock ps"]
foreach name $new_flops {
  set into [lindex [find_timing_paths -path_delay max -scene slow -to [get_pins $name/D] -sort_by_slack] 0]
  set from [lindex [find_timing_paths -path_delay max -scene slow -from [get_pins $name/CLK] -sort_by_slack] 0]
  puts $report [format "  %-40s %9.3f %9.3f %9.1f" $name [get_property $into slack] [get_property $from slack] \
    [expr {[get_property [get_pins $name/CLK] slew_max] * 1000.0}]]
}
close $report

report_checks -path_delay max -scene slow -through $new_pins -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(ECO_REPORT)
report_checks -path_delay min -scene fast -through $new_pins -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $::env(ECO_REPORT)
