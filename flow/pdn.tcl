source [file join [file dirname [info script]] settings.tcl]
read_stage_input

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The band has no Metal5 straps. Each one stopped the rail vias to TopMetal1 within 8 um of it, and the
# grid builder could not repair those rails, so the rails reach TopMetal1 directly and Metal5 is left to signals.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
  -offset $top_strap_offset
# Vias as wide as the straps would close Metal2 and Metal4 under every strap, so the stacks are kept narrow.
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer] -max_columns $rail_via_columns

# MACRO GRID
# The memories bring their supplies up on Metal4 only, so Metal5 straps cross them and take them to TopMetal1.
define_pdn_grid -name memories -macro -cells $macro_masters -halo $macro_grid_halo -grid_over_boundary
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2.0}]
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $top_strap_layer]

pdngen

write_stage_output
