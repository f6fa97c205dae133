# SCAN SHIFT
set shift_sdc [file join [file dirname [info script]] .. constraints twite_cce_133 scan_shift.sdc]

# MACRO ADVANCE
# The placed paths at 7.5 ns allow a wider advance than the B_DIN hold does (make grade-advance), so the
# grade keeps the base's band.
set macro_advance 0.8
set macro_advance_band {0.71 0.89}
set macro_trim_guard {0.73 0.87}

# FIX STAGE
# The grade carries the revised credit rule, so no reserve is kept for it. The aim leaves sign-off's
# 0.10 ns and the correlation's 20 ps.
set fix_setup_margin 0.15
# The fast aim is the derivative's, since the chains that one delay cell replaces left the trial with the
# keep-outs below at +0.099 ns on u_ram_ctx0's B_DIN[23] under the base's aim of 0.11 ns.
set fix_hold_margins {slow 0.2 fast 0.13}

# FLOORPLAN
# um west of the south mouth's keep-out and above the south strip, kept free of cells by global placement
set mouth_corner_keepout {100.0 100.0}
# With the STAT_POP mend the grade's global route ran 62 tracks over on the east side of the south mouth,
# at x = 2,100 to 2,500 um and y = 200 to 450 um, on nets of the repair's buffers, the DMA request buses
# and bank 2's capture words. Keeping 150 x 150 um east of the mouth free took it to 31 tracks, and a
# mouth keep-out 80 um deep to 16, 12 of them in one column at x = 2,250 to 2,300 um.
set mouth_east_keepout {150.0 150.0}
set mouth_depth 80.0

# CLOCK TREE
# The grade's tree reaches the east end late. u_ram_ctx5's clock pins lie 1,890 um from the nearest net
# early enough for its advance (clkbuf_3_2__f), whose chain of two taps arrives 0.14 ns past the target and
# left the macro at 0.709 ns after the trim, and 2,680 um from clkbuf_2_0_0, 0.32 ns earlier, from which
# delay cells can bring it to the target. clkbuf_leaf_0 lies nearer than clkbuf_2_0_0 and arrives later,
# so four of the nearest nets are tried.
set macro_tap_reach 2700.0
set macro_tap_trials 4
