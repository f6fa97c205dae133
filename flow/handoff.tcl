source [file join [file dirname [info script]] settings.tcl]
read_stage_input_modes
set views $::env(HANDOFF_DIR)

# ABSTRACT AND NETLIST
write_abstract_lef $views/$top.lef
write_verilog -remove_cells {sg13g2_fill_*} $views/$top.v

# MODES
# The drivers lose the library name that the writer gives them, so that the constraints
# read at every corner.
foreach mode {func scan_shift} {
  write_sdc -mode $mode $views/${top}_$mode.sdc
  set file [open $views/${top}_$mode.sdc]
  set text [regsub -all {set_driving_cell -library \S+} [read $file] set_driving_cell]
  close $file
  set file [open $views/${top}_$mode.sdc w]
  puts -nonewline $file $text
  close $file
}

# PARASITICS
# Nominal for the typical corner, and the slow and fast copies of the flow's own extraction
set parasitics $::env(FLOW_REPORTS)/$top
extract_corners [file rootname $::env(FLOW_IN)].def $parasitics
file copy -force $parasitics.spef $views/${top}_typ.spef
foreach corner {slow fast} {
  file copy -force $parasitics.$corner.spef $views/${top}_$corner.spef
}
