source [file join [file dirname [info script]] settings.tcl]
read_stage_input_modes
source $rc_file
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ANTENNAS
# Each repair is routed again, and the rule is checked once more on the result.
check_antennas -report_file $reports/antenna_routed.rpt
for {set round 0} {$round < $antenna_rounds && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc $reports/antenna_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $reports/antenna_round$round.rpt
}

# FILL
# Plain fill only. Decap added after routing breaks the Metal1 spacing to the wires beside it, while the
# decap stage's cells, placed before detailed routing, are routed around and pass the decks.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/final_drc.rpt

write_stage_output

# FINAL TIMING
# The port budgets count from a register whose clock arrival the constraints pick when they are read, so they
# are read again on the extracted wires, as sign-off reads them. Read before extraction, the pick put the
# 133 MHz grade's input paths 31 ps ahead of sign-off's.
extract_corners $::env(FLOW_OUT).def $::env(FLOW_OUT)
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode scan_shift $shift_sdc
report_stage_timing $reports/final_timing.rpt
write_endpoint_slacks $reports/endpoints.tsv
