#!/bin/sh
# Four-state poppy run of tests/scan on a layout netlist with the kit's cell models and no delays: exits 1 on $error.
# Run as: tools/scan_sim.sh FILE_LIST PLUSARG_FILE LOG
poppy sim -f "$1" -f "$2" --top scan_tb --timescale 1ns/1ps -nospecify --threads 4 > "$3" 2>&1
