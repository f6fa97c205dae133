# FLOORPLAN
# The 2:1 derivative keeps the base's core area at the same starting utilization: 3,000 um by 367 rows.
set core_width 3000.0
set core_height 1387.26
if {![info exists macro_plan]} {
  set macro_plan two_row                ;# or three_row, the first plan, judged beside it
}
set south_channel 185.0                 ;# the three-row plan's, which holds the 180 DMA pins at the base's pitch
set loop_guide {420.0 286.0}            ;# the base's area, flatter, so that a moat fits above and below
set loop_moat_sides {west east north south}
set passage_keepout 1                   ;# the passage between the two mouths is kept free of cells
if {![info exists band_mouth_depth]} {
  set band_mouth_depth 40.0             ;# um into each column band behind its mouth, kept free as well
}

# Three-row plan only
set band_a_rows 366.0                   ;# um between the north row's halo and the middle row's
if {![info exists west_passage]} {
  set west_passage 0.0                  ;# um west of the middle row
}
set west_pin_band B                     ;# AXI4-Lite, clocks, resets and scan face the register slave's band

# BANDS
# The floorplan derives these from the macros and fails where they differ: the rows between macro rows
# (um, die coordinates) and the DMA mouth's centre.
if {$macro_plan eq "three_row"} {
  set spare_bands {{222.68 533.06} {792.83 1158.83}}
  set south_mouth_x 2133.10
  set spare_pitch {716.0 150.0}
} else {
  set spare_bands {{251.11 1158.83}}
  set south_mouth_x 2177.47
  set spare_pitch {716.0 200.0}         ;# four lines of four and three islands over the 908 um band
}

# SPARES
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
# 0.10 ns and the correlation's 20 ps. The hold margins are 0.05 and 0.02 ns above the base's, since on
# the two-row trial the context banks' B_DIN nets lost up to 0.05 ns of hold from the repair's estimate to
# the extracted wires, which left 0.165 ns at slow and 0.104 ns at fast.
set fix_setup_margin 0.15
set fix_hold_margins {slow 0.25 fast 0.13}
