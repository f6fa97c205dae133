source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $pdk_refs/sg13g2_sram/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
