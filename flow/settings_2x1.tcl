# FLOORPLAN
# The 2:1 derivative keeps the base's core area at the same starting utilization: 3,000 um by 367 rows.
set core_width 3000.0
set core_height 1387.26
if {![info exists macro_plan]} {
  set macro_plan two_row                ;# or three_row, the first plan, judged beside it
}
set band_a_rows 366.0                   ;# um between the north row's halo and the middle row's
if {![info exists west_passage]} {
  set west_passage 0.0                  ;# um west of the middle row
}
set south_channel 185.0                 ;# holds the 180 DMA pins at the base's pitch
set loop_guide {420.0 286.0}            ;# the base's area, flatter, so that a moat fits above and below
set loop_moat_sides {west east north south}
set west_pin_band B                     ;# AXI4-Lite, clocks, resets and scan face the register slave's band

# BANDS
# The floorplan derives these from the macros and fails where they differ: the rows between macro rows
# (um, die coordinates) and the DMA mouth's centre.
if {$macro_plan eq "three_row"} {
  set spare_bands {{222.68 533.06} {792.83 1158.83}}
  set south_mouth_x 2133.10
} else {
  set spare_bands {{251.11 1158.83}}
  set south_mouth_x 2177.47
}

# SPARES
# Two lines in each band, four islands a line, and the loop's and read mux's islands as in the base.
set spare_pitch {716.0 150.0}
set spare_channel_keepout {300.0 100.0}

# DECAP
set decap_channel_keepout {300.0 100.0}

# MACRO ADVANCE
# Derived from this outline's placed paths (make derivative-advance) and kept at the base's band.
set macro_advance 0.8
set macro_advance_band {0.71 0.89}
set macro_trim_guard {0.73 0.87}

# FIX STAGE
# The derivative carries the revised credit rule, so no reserve is kept for it. The aim leaves sign-off's
# 0.10 ns and the correlation's 20 ps.
set fix_setup_margin 0.15
