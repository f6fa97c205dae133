set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Scan flops are swapped in after the floorplan, and clock gates come only from the RTL.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# SETTINGS
set_thread_count $env(SYNTH_THREADS)

# Registers keep their names and polarity until the outline is frozen, so that every check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_axi_n}

# A count by unit keeps the units apart; the netlist itself is built flat.
if {$env(SYNTH_UNITS) ne ""} {
    set_keep_hierarchy {*}$env(SYNTH_UNITS)
}

# DESIGN
set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top twite_cce {*}$parameters {*}[split [string trim $env(SYNTH_FILES)]]
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/stages

# RESULTS
write_netlist -flat -paths $out/twite_cce.v
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt
