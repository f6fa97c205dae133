# LIBRARIES
# The timing views are sign-off's: the platform's where it has one, else the kit's. The platform's
# 512x64 view writes its output pins' max_capacitance as a quoted string, so a copy with the number
# is made in build/liberty and read in its place.
set pdk_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set tech_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}
set liberty_copies build/liberty

proc liberty_view {name} {
  set kit_file $::pdk_refs/[expr {[string match sg13g2_* $name] ? "sg13g2_stdcell" : "sg13g2_sram"}]/lib/$name.lib
  set platform_file $::platform_libs/$name.lib
  if {![file exists $platform_file]} {
    return $kit_file
  }
  set file [open $platform_file]
  set text [read $file]
  close $file
  if {![regsub -all {max_capacitance(\s*):(\s*)"([0-9.eE+-]+)"} $text {max_capacitance\1:\2QUOTED(\3)} text]} {
    return $platform_file
  }
  # Farads in the quoted value, picofarads in the library's unit
  while {[regexp {QUOTED\(([0-9.eE+-]+)\)} $text -> farads]} {
    set text [string map [list "QUOTED($farads)" [format %g [expr {$farads * 1e12}]]] $text]
  }
  file mkdir $::liberty_copies
  set copy $::liberty_copies/$name.lib
  set temporary $copy.[pid]
  set file [open $temporary w]
  puts -nonewline $file $text
  close $file
  file rename -force $temporary $copy
  return $copy
}

proc corner_libs {cells macros} {
  set libs [list [liberty_view sg13g2_stdcell_$cells]]
  foreach master $::macro_masters {
    lappend libs [liberty_view ${master}_$macros]
  }
  return $libs
}

set slow_libs [corner_libs slow_1p08V_125C slow_1p08V_125C]
set threads [expr {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne "" ? $::env(FLOW_THREADS) : 8}]
set top twite_cce

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters {
    read_lef $::pdk_refs/sg13g2_sram/lef/$master.lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_stage_input {} {
  read_libraries
  read_db $::env(FLOW_IN)
  set_thread_count $::threads
}

proc write_stage_output {} {
  write_db $::env(FLOW_OUT).odb
  write_def $::env(FLOW_OUT).def
}

# FLOORPLAN
set core_width 4300.0
set core_utilization 0.52
set core_height 967.68                  ;# frozen at RTL freeze: 256 rows, 52% of the depth-8 netlist with scan flops
set core_margin 10.0                    ;# die edge to core edge, all sides
set row_height 3.78
set site_width 0.48
set context_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set descriptor_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set status_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set north_channel 100.0
set south_channel 200.0
set context_gap 10.0                    ;# between neighbours within a triple of context macros
set south_gap 20.0
set macro_halo 20.0
set mouth_depth 40.0

# PINS
set north_pin_pitch 0.96
set south_pin_pitch 0.96
set west_pin_pitch 1.68
set pin_width 0.2
set pin_depth 1.0

# GUIDES
set loop_guide {400.0 300.0}            ;# width and height, centred under the north channel
set loop_registers {
  u_ctx_pipe.p2_context*
  u_ctx_pipe.hit1_q*
  u_ctx_pipe.e3_*
  u_ctx_pipe.result*
}
set loop_cone_registers {u_ctx_pipe.result*}  ;# the guide takes the logic behind these, not the P2 merge
set loop_moat 15.0
set macro_row_depth 20.0                ;# capture and staging rows under each context macro

# SCAN
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chains 8
set synchronizer_first_stages {*.meta$* *.meta_n$*}   ;# the synchronizer wrappers' first flops
set scan_en_fanout 8

# POWER GRID
set rail_width 0.44
set macro_strap_layer Metal5
set macro_grid_halo 10.0                ;# inside the rows' cut, so the first rail by a macro still meets TopMetal1
set macro_strap_width 2.0
set macro_strap_pitch 30.0
set top_strap_layer TopMetal1
set top_strap_width 10.0
set top_strap_pitch 100.0
set top_strap_offset 25.0                ;# keeps the straps' via stacks off the channels' edges
set rail_via_columns 4

# ROUTING
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# PLACEMENT
set place_density 0.45                   ;# cells fill 0.29 of the band; 0.60 packed them into its middle 2 mm
set max_wire_length 1000.0
set tie_fanout 8                         ;# macro pins of one value on a shared tie cell
set tie_reach 100.0                     ;# um along the macro's pin edge that one tie serves
set setup_margin 0.0

# SPARES
# Islands of spare gates for a fix in metal alone: the ECO's own kinds (the send decision's AND-OR level,
# the read mux, a counter's increment and clear) and the usual mix, with a spare scan flop and ties.
set spare_island {
  sg13g2_inv_1 2  sg13g2_inv_4 1  sg13g2_buf_1 1  sg13g2_buf_4 1
  sg13g2_nand2_1 2  sg13g2_nor2_1 2  sg13g2_and2_1 2  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1
  sg13g2_a21o_1 1  sg13g2_a22oi_1 1  sg13g2_mux2_1 1  sg13g2_xor2_1 1
  sg13g2_sdfrbpq_1 1  sg13g2_tiehi 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_output L_LO
set spare_island_rows 3
set spare_pitch {716.0 172.0}             ;# um between islands of a line, and between lines
set spare_guide_points {0.25 0.25 0.75 0.25 0.25 0.75 0.75 0.75}  ;# fractions of the loop's guide
set spare_read_mux_offsets {-60.0 0.0 60.0 0.0 0.0 -40.0 0.0 40.0}  ;# um from the register read mux
set spare_channel_keepout {600.0 160.0}   ;# um beside the south channel and above the south strip

# PLACED TIMING
set send_decision_endpoints {u_ctx_pipe.dma_req0_valid* u_ctx_pipe.dma_req1_valid*}

# CORNERS
# From the clock tree on, hold is repaired at the fast corner as well.
set fast_libs [corner_libs fast_1p32V_m40C fast_1p32V_m55C]

proc read_stage_input_corners {} {
  define_corners slow fast
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters {
    read_lef $::pdk_refs/sg13g2_sram/lef/$master.lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::env(FLOW_IN)
  set_thread_count $::threads
}

# After the tree both modes are timed at both corners, since the reset bypass of scan shift
# has its own long path from the port.
set shift_sdc [file join [file dirname [info script]] .. constraints scan_shift.sdc]
set timing_scenes {slow fast}

proc read_stage_input_modes {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters {
    read_lef $::pdk_refs/sg13g2_sram/lef/$master.lef
  }
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
  read_db $::env(FLOW_IN)
  set_thread_count $::threads
  set ::clock_tree_built 1
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode scan_shift $::shift_sdc
  define_scene slow -mode func -liberty $::slow_libs
  define_scene fast -mode func -liberty $::fast_libs
  define_scene slow_shift -mode scan_shift -liberty $::slow_libs
  define_scene fast_shift -mode scan_shift -liberty $::fast_libs
  set ::timing_scenes {slow fast slow_shift fast_shift}
}

# CLOCK TREE
set port_buffer_cell sg13g2_buf_4
set clock_leaf_fanout 6                 ;# of the eight that Liberty allows, two stay free for the credit rule's flops
set delay_cell sg13g2_dlygate4sd3_1
set trim_cell sg13g2_buf_1
set trim_cells {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_16}  ;# finer steps for the macro trim, each at least a buffer's own delay
set free_slot_reach 200.0               ;# um around the register read mux
set trim_sizes {
  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
}
set macro_advance 0.8                   ;# macros ahead of their own capture and staging flops, slow corner
set macro_tap_cell sg13g2_buf_16
set macro_tap_reach 1500.0              ;# um from a macro's clock pin to the tree net that feeds it early
set macro_tap_span 1500.0               ;# um of clock wire a tap buffer drives
set macro_tap_delay 0.1                 ;# ns that the least tap adds to its tree net's arrival
set macro_tap_trials 3                  ;# nearest early nets tried, and as many of the earliest
set medium_delay_cell sg13g2_dlygate4sd1_1
set hold_margin 0.1
set clock_tree_options {}

# Options of the place-and-route tool's own, where the make include names a file of them
if {[info exists ::env(FLOW_TOOL_OPTIONS)] && $::env(FLOW_TOOL_OPTIONS) ne ""} {
  source $::env(FLOW_TOOL_OPTIONS)
}

# Worst slack by corner, then the worst paths
proc report_stage_timing {file} {
  set timing [open $file w]
  foreach corner $::timing_scenes {
    set setup [lindex [find_timing_paths -path_delay max -scene $corner -group_path_count 1 -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -scene $corner -group_path_count 1 -sort_by_slack] 0]
    puts $timing [format "%s: setup WNS %s ns, hold WNS %s ns" $corner [get_property $setup slack] [get_property $hold slack]]
  }
  puts $timing "setup TNS [sta::time_sta_ui [sta::total_negative_slack_cmd max]] ns"
  puts $timing "hold TNS [sta::time_sta_ui [sta::total_negative_slack_cmd min]] ns"
  close $timing
  report_checks -path_delay max -scene slow -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
  report_checks -path_delay min -scene slow -group_path_count 3 -format full_clock_expanded -digits 3 >> $file
  report_checks -path_delay min -scene fast -group_path_count 3 -format full_clock_expanded -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}

# Every endpoint's worst slack, setup at the slow corner and hold at the fast, for the correlation with sign-off
proc write_endpoint_slacks {file} {
  set out [open $file w]
  puts $out "side\tscene\tkind\tslack_ns\tendpoint"
  foreach {side scene checks} {max slow {setup recovery} min fast {hold removal}} {
    foreach path [find_timing_paths -path_delay $side -scene $scene -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set kind [lindex $checks [expr {[regexp {/(RESET_B|SET_B)$} $name] ? 1 : 0}]]
      puts $out [join [list $side $scene $kind [format %.6f [get_property $path slack]] $name] \t]
    }
  }
  close $out
}

# GLOBAL ROUTE
set route_setup_margin 0.1

# DECAP
# Placed after global routing, from its map, and before detailed routing, so that the router sees them.
# Half of each window's free sites stay empty for the fix stage's buffers.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_macro_pins {*_CLK *_MEN *_WEN *_REN}
set decap_clock_cells {sg13g2_buf_8 sg13g2_buf_16}
set decap_reach 60.0                    ;# um from a hot pin or buffer to a window's centre
set decap_window 40.0                   ;# um of row
set decap_share 0.5
set decap_least_use 0.4                 ;# of a window's sites that cells take, away from hot pins
set decap_route_share 1.0               ;# nets with guides per adjusted track, above which a gcell takes none
set decap_channel_keepout {600.0 160.0}   ;# um beside the south channel and above the south strip

# DETAILED ROUTE
set route_iterations 64
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# PARASITICS
# Sign-off extracts with OpenROAD's extractor, so the flow does too, from the stage's DEF in a session of
# its own. The router's extractor gave clock nets with a wide rule about two thirds of the resistance,
# which moved an SRAM's clock by 0.1 ns. The slow corner is timed with every capacitance 12% above
# nominal and the fast corner 12% below, as sign-off does, through the SPEF's unit.
set rc_scale {slow 1.12 fast 0.88}
set extract_script [file join [file dirname [info script]] extract.tcl]

proc extract_corners {def base} {
  exec env FLOW_TOOL_OPTIONS= EXTRACT_DEF=$def EXTRACT_SPEF=$base.spef openroad -no_init -no_splash -exit $::extract_script \
    > $base.extract.log 2>@1
  set file [open $base.spef]
  set nominal [read $file]
  close $file
  foreach {corner scale} $::rc_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in $base.spef"
    }
    set file [open $base.$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  read_corner_spefs $base
}

proc read_corner_spefs {base} {
  foreach scene $::timing_scenes {
    read_spef -corner $scene $base.[string map {_shift ""} $scene].spef
  }
}

# FINISH
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# MACRO TRIM
# The stage after detailed routing brings each macro inside the guard band on the extracted wires, and fails
# outside the target band. Later stages moved no macro's advance by a picosecond in release 1.0.
set macro_advance_band {0.71 0.89}
set macro_trim_guard {0.73 0.87}
set macro_trim_steps 3
set macro_trim_least_gain 0.005          ;# ns that a size change must gain to be taken

# ECO
set max_fanout 8                        ;# Liberty's limit, which the new flops' clock leaves keep
set eco_leaf_reach 60.0                 ;# um from a new flop to the leaf buffer that clocks it, centre to centre
set eco_leaf_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# leaves that take new flops
set eco_leaf_aim 0.5                    ;# of the reach, where a moved flop is put, to leave room for legalization
set eco_place_passes 3
set eco_net_pins 12                     ;# wider nets place a new gate by their driver alone
set eco_repair_margin 0.9               ;# ns of setup slack that the patch's own cells are repaired to, on the placement's wires
set eco_decap_clearance 10.0            ;# um around a new cell's place, along its row and the rows beside it, cleared of decap
set decap_farads {sg13g2_decap_8 33.8 sg13g2_decap_4 17.1}  ;# fF between the supplies at the slow corner (make decap-cap)

# ECO FIX
set fix_setup_margin 0.8                ;# ns, the base's fix stage on extracted wires
set fix_hold_margins {slow 0.2 fast 0.11} ;# ns, the same, by corner
set hold_uncertainty 0.05               ;# the constraints' own, under which the slow margin is added
set eco_setup_margin 0.0
set eco_hold_margin 0.02
set hold_chain_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_chain_guard 0.01              ;# ns, the routed wires of a delay cell that replaces a chain

# SPEED GRADE
# A speed grade's own file is read last, so that its figures take the place of those above.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $::env(FLOW_GRADE)
}
