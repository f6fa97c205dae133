# SCAN SHIFT
set shift_sdc [file join [file dirname [info script]] .. constraints twite_cce_133 scan_shift.sdc]

# MACRO ADVANCE
set macro_advance 0.8
set macro_advance_band {0.71 0.89}
set macro_trim_guard {0.73 0.87}

# FIX STAGE
# The grade carries the revised credit rule, so no reserve is kept for it. The aim leaves sign-off's
# 0.10 ns and the correlation's 20 ps.
set fix_setup_margin 0.15
