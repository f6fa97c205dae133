# The three-row plan of the 2:1 derivative, judged at placement and global route beside the two-row plan
# that was taken: make derivative-route-global DERIV_SETTINGS=flow/settings_2x1_three_row.tcl
# DERIV_BUILD=build/twite_cce_2x1_three_row. A trial with a passage west of the middle row sets west_passage
# first.
set macro_plan three_row
source [file join [file dirname [info script]] settings_2x1.tcl]
