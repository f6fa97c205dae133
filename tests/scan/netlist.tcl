source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $pdk_refs/sg13g2_sram/lef/$master.lef
}
read_def $::env(SCAN_DEF)

# Fill cells, decaps and antenna diodes carry no logic.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(SCAN_NETLIST)
