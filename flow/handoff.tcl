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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${top}_typ.spef

# The kit has one set of extraction rules, so the slow and fast files scale every capacitance
# by 12% through the SPEF's unit, as sign-off does.
set spef [open $views/${top}_typ.spef]
set nominal [read $spef]
close $spef
foreach {corner unit} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $unit PF" scaled]} {
    error "no capacitance unit of 1 PF in ${top}_typ.spef"
  }
  set spef [open $views/${top}_$corner.spef w]
  puts -nonewline $spef $scaled
  close $spef
}
