SYNTH_THREADS ?= 8
FLOW_THREADS ?= 4
EQUIV_THREADS ?= 4

# SYNTHESIS
# Run as: SYNTH_OUT=DIR SYNTH_SDC=FILE SYNTH_FILES="..." SYNTH_PARAMETERS="NAME=VALUE .." $(SYNTH)
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl
SYNTH_SCRIPTS = tools/synth.tcl

# PLACE AND ROUTE
PNR = laypnr -no_init -no_splash -exit -threads $(FLOW_THREADS)
PNR_OPTIONS = tools/layout_options.tcl
# The ECO stage takes the patched netlist through this hook.
ECO_HOOK = tools/eco_netlist.tcl

# SIMULATION
SIM = poppy

# EQUIVALENCE
# Run as: $(EQUIV) NETLIST STAGES WORK, after EQUIV_DEF=LAYOUT EQUIV_NETLIST=FILE $(EQUIV_NETLIST_OF)
EQUIV = EQUIV_THREADS=$(EQUIV_THREADS) tools/eqcheck/run
EQUIV_NETLIST_OF = $(PNR) tools/eqcheck/netlist.tcl
EQUIV_SCRIPTS = tools/eqcheck/run tools/eqcheck/job.yaml tools/eqcheck/drop_port.py tools/eqcheck/netlist.tcl
# The 133 MHz grade's own options, read in place of the base's
GRADE_PNR_OPTIONS = tools/layout_options_133.tcl
