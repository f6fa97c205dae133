source [file join [file dirname [info script]] settings.tcl]
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set reports $::env(FLOW_REPORTS)

# LIBRARIES
# Each corner is written in a session of its own libraries. With the slow and fast corners
# loaded together, the fast model took the slow minimum period of both clocks.
set typ_libs [corner_libs typ_1p20V_25C typ_1p20V_25C]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $pdk_refs/sg13g2_sram/lef/$master.lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_IN)
set_thread_count $threads

# CONSTRAINTS
# The input drivers are left out of a copy of the constraints, since the chip times its own
# drivers and a model can count the clock port's driver into every arc.
foreach sdc [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
  set file [open $sdc]
  set text [regsub -all -line {^set_driving_cell .*$} [read $file] ""]
  close $file
  set file [open $reports/[file tail $sdc] w]
  puts -nonewline $file $text
  close $file
}
set clock_tree_built 1
read_sdc $reports/[file tail $::env(FLOW_SDC)]
read_spef $views/${top}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
