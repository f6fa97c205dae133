source [file join [file dirname [info script]] settings.tcl]
read_libraries
read_db $::env(FLOW_IN)

# Fill cells, decaps and antenna diodes carry no logic.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(FLOW_OUT)
