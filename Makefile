include tools/tools.mk
-include eco/eco.mk
-include meco/meco.mk
-include grade/grade.mk
-include derivative/derivative.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DEFAULT_GOAL = synth

TOP = twite_cce
BUILD = build/$(TOP)
CONFIG = signoff/$(TOP).toml

RTL = $(sort $(wildcard rtl/*.sv))

# A speed grade runs these rules again in a make of its own, with its own sources, constraints, settings and
# build folder (grade/grade.mk).
SDC_DIR = constraints
FUNC_SDC = $(SDC_DIR)/func.sdc
SHIFT_SDC = $(SDC_DIR)/scan_shift.sdc
SDC = $(FUNC_SDC) $(SDC_DIR)/common.sdc
FLOW_GRADE =

# DESIGN SETTINGS
# PREFETCH_DEPTH=N overrides the RTL's default for a trial only, since the bench and sign-off read the default.
SYNTH_PARAMETERS = $(if $(PREFETCH_DEPTH),PREFETCH_DEPTH=$(PREFETCH_DEPTH))
UNITS = cce_ingress cce_pacing cce_ctx_pipe cce_chain_seq cce_status cce_axi_regs cce_reg_core

# CONTENT STAMPS
# A stage runs again only when the sha256 of its inputs, scripts and settings differs from the
# list saved beside its results, so that a fresh clone or a touched file rebuilds nothing new.
# $(call unchanged,STAGE,INPUTS,SETTINGS,RESULTS) succeeds when the saved list still holds.
define unchanged
mkdir -p $(BUILD)/$1 && \
{ sha256sum $2 && echo "settings $3"; } > $(BUILD)/$1/inputs.new && \
ls $4 > /dev/null 2>&1 && \
cmp -s $(BUILD)/$1/inputs.new $(BUILD)/$1/inputs.sha256 && \
rm $(BUILD)/$1/inputs.new && echo "$1: inputs unchanged"
endef

define stamp
mv $(BUILD)/$1/inputs.new $(BUILD)/$1/inputs.sha256
endef

.PHONY: all synth units floorplan place cts route finish gds signoff bench model ci clean power-breakdown
.PHONY: ci-bench ci-eco-bench ci-meco-bench ci-grade-bench ci-layout ci-layout-faults ci-equivalence ci-early ci-floorplan

all: gds

# SYNTHESIS
NETLIST = $(BUILD)/synth/$(TOP).v

synth:
	@$(call unchanged,synth,$(RTL) $(SDC) $(SYNTH_SCRIPTS) tools/tools.mk,$(SYNTH_PARAMETERS),$(NETLIST)) || { \
	    rm -f $(BUILD)/synth/inputs.sha256 && \
	    SYNTH_OUT=$(BUILD)/synth SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(RTL)" \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_UNITS= \
	    $(SYNTH) > $(BUILD)/synth/synth.log 2>&1 && \
	    $(call stamp,synth) && grep FLOW-040 $(BUILD)/synth/synth.log; } || \
	{ tail -20 $(BUILD)/synth/synth.log; exit 1; }

# Cells and area by unit, from a trial that keeps the units apart
units:
	mkdir -p $(BUILD)/units
	SYNTH_OUT=$(BUILD)/units SYNTH_SDC=constraints/func.sdc SYNTH_FILES="$(RTL)" \
	    SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_UNITS="$(UNITS)" \
	    $(SYNTH) > $(BUILD)/units/synth.log 2>&1
	awk '/^=== /{unit = $$2} /cells$$/{printf "%-16s %8d cells %12.0f um2\n", unit, $$1, $$2}' $(BUILD)/units/cells.txt

# LAYOUT
# Each stage reads the database of the one before and writes its own as STAGE.odb and STAGE.def.
LAYOUT = $(BUILD)/layout
FLOW_SHARED = flow/settings.tcl flow/extract.tcl flow/macro_advance.tcl $(SHIFT_SDC) $(PNR_OPTIONS) $(FLOW_GRADE)

# A configuration in another outline may give a stage a script of its own (FLOW_SCRIPT_floorplan=FILE).
stage_script = $(or $(FLOW_SCRIPT_$1),flow/$1.tcl)

# $(call layout_stage,STAGE,PREVIOUS)
define layout_stage
.PHONY: stage-$1
stage-$1: $(if $2,stage-$2,synth)
	@$$(call unchanged,$1,$(NETLIST) $(SDC) $(call stage_script,$1) $(FLOW_SHARED) $(if $2,$(LAYOUT)/$2.def),$(FLOW_THREADS),$(LAYOUT)/$1.odb $(LAYOUT)/$1.def) || { \
	    rm -f $(BUILD)/$1/inputs.sha256 && mkdir -p $(LAYOUT) $(BUILD)/reports/$1 && \
	    FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(FUNC_SDC) FLOW_IN=$(if $2,$(LAYOUT)/$2.odb) FLOW_GRADE=$(FLOW_GRADE) \
	    FLOW_OUT=$(LAYOUT)/$1 FLOW_REPORTS=$(BUILD)/reports/$1 FLOW_THREADS=$(FLOW_THREADS) FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) \
	    $(PNR) $(call stage_script,$1) > $(BUILD)/$1/$1.log 2>&1 && \
	    test -s $(LAYOUT)/$1.odb && test -s $(LAYOUT)/$1.def && \
	    $$(call stamp,$1) && echo "$1: done"; } || \
	{ tail -20 $(BUILD)/$1/$1.log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,))
$(eval $(call layout_stage,pdn,floorplan))
$(eval $(call layout_stage,scan_swap,pdn))
$(eval $(call layout_stage,place_global,scan_swap))
$(eval $(call layout_stage,scan_stitch,place_global))
$(eval $(call layout_stage,spares,scan_stitch))
$(eval $(call layout_stage,place_detail,spares))
$(eval $(call layout_stage,cts,place_detail))
$(eval $(call layout_stage,scan_order,cts))
$(eval $(call layout_stage,route_global,scan_order))
$(eval $(call layout_stage,decap,route_global))
$(eval $(call layout_stage,route_detail,decap))
$(eval $(call layout_stage,macro_trim,route_detail))
$(eval $(call layout_stage,eco_fix,macro_trim))
$(eval $(call layout_stage,finish,eco_fix))

floorplan: stage-scan_swap
place: stage-place_detail
cts: stage-cts
route: stage-route_detail
finish: stage-finish

# The GDS is merged from the final DEF and the kit's cell and macro layouts.
gds: stage-finish
	python3 flow/gds.py $(LAYOUT)/finish.def $(LAYOUT)/finish.gds > $(BUILD)/finish/gds.log 2>&1 || \
	{ tail -20 $(BUILD)/finish/gds.log; exit 1; }

# The picture of the finished layout, with the spare islands drawn as boxes
.PHONY: picture
picture: gds
	PICTURE_DEF=$(LAYOUT)/finish.def PICTURE_PNG=$(BUILD)/reports/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/reports/picture.log 2>&1 || \
	{ tail -20 $(BUILD)/reports/picture.log; exit 1; }

# Capacitance of the decap cells from the kit's transistor models
.PHONY: decap-cap
decap-cap:
	mkdir -p build/decap_cap && cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit flow/decap_cap.sp build/decap_cap/
	cd build/decap_cap && PDK=ihp-sg13g2 ngspice -b decap_cap.sp > decap_cap.log 2>&1 && grep "^c[48] = " decap_cap.log

# SIGN-OFF
# The sign-off command's own verdict stands as printed, and the project's checks run after it either way.
# SIGNOFF_ARGS=--record has the command write its figures to runs/signoff.csv, as a release run does.
# The 133 MHz grade and the 2:1 derivative are built and signed off in build folders of their own beside
# the 120 MHz revisions. Those three layouts are built first, one after the other, since each starts from
# the one before; then their sign-off runs join the grade's and the derivative's, each with its checks, whose
# own prerequisites are left out so that no two makes judge one stage's inputs at once. Each output is
# printed at the end. In release 1.6's first attempt five runs on all cores together ran the machine out
# of memory and the metal revision's run was killed, so each run takes SIGNOFF_JOBS cores and at most
# SIGNOFF_RUNS run at once: the metal revision's starts when another run ends. Each log must show its
# verdict and its checks passing, whatever the exit codes that the waits collect.
GRADE_SIGNOFF_LOG = build/grade_signoff.log
DERIV_SIGNOFF_LOG = build/derivative_signoff.log
SIGNOFF_LOGS = build/signoff_base.log build/signoff_eco.log build/signoff_meco.log $(GRADE_SIGNOFF_LOG) $(DERIV_SIGNOFF_LOG)
SIGNOFF_JOBS = 3
SIGNOFF_RUNS = 4
SIGNOFF_RUN_ARGS = -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory grade-signoff SIGNOFF_ARGS="$(SIGNOFF_RUN_ARGS)" > $(GRADE_SIGNOFF_LOG) 2>&1 & \
	$(MAKE) --no-print-directory derivative-signoff SIGNOFF_ARGS="$(SIGNOFF_RUN_ARGS)" > $(DERIV_SIGNOFF_LOG) 2>&1 & \
	if $(MAKE) --no-print-directory gds eco-gds meco-gds meco-synth; then \
	    $(MAKE) --no-print-directory signoff-base SIGNOFF_ARGS="$(SIGNOFF_RUN_ARGS)" > build/signoff_base.log 2>&1 & \
	    $(MAKE) --no-print-directory signoff-eco SIGNOFF_ARGS="$(SIGNOFF_RUN_ARGS)" > build/signoff_eco.log 2>&1 & \
	    while [ $$(jobs -r | wc -l) -ge $(SIGNOFF_RUNS) ]; do wait -n || status=1; done; \
	    $(MAKE) --no-print-directory signoff-meco SIGNOFF_ARGS="$(SIGNOFF_RUN_ARGS)" > build/signoff_meco.log 2>&1 & \
	else \
	    status=1; \
	fi; \
	while [ $$(jobs -r | wc -l) -gt 0 ]; do wait -n || status=1; done; \
	for log in $(SIGNOFF_LOGS); do \
	    test -s $$log && cat $$log; \
	    grep -q "^SIGNOFF PASS" $$log && grep -q "checks: [0-9]* passed, 0 failed" $$log || status=1; \
	done; \
	$(MAKE) --no-print-directory sram-power || status=1; \
	exit $$status

# One revision's sign-off run and checks on layouts already built
.PHONY: signoff-base signoff-eco signoff-meco
signoff-base:
	@status=0; signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_PREREQUISITES= || status=1; \
	exit $$status

signoff-eco:
	@status=0; signoff run $(ECO_CONFIG) -D build=$(ECO_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks ECO_CHECKS_PREREQUISITES= || status=1; \
	exit $$status

signoff-meco:
	@status=0; signoff run $(MECO_CONFIG) -D build=$(MECO_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory meco-checks MECO_CHECKS_PREREQUISITES= || status=1; \
	exit $$status

# The 120 MHz revisions alone, one after the other
.PHONY: signoff-120
signoff-120: gds
	@status=0; signoff run $(CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory meco-signoff || status=1; \
	exit $$status

# Scan shift, four-state after reset, launch flops, layout targets, timing against sign-off's: every check runs
# even after one fails.
CHECKS = build/verify/checks
SIGNOFF_OUT = build/signoff
CHECKS_PREREQUISITES = stage-finish

.PHONY: checks
checks: $(CHECKS_PREREQUISITES)
	@mkdir -p $(CHECKS); passed=0; failed=0; \
	echo "checks: scan shift"; \
	if SCAN_DEF=$(LAYOUT)/finish.def SCAN_NETLIST=$(CHECKS)/finish.v $(PNR) tests/scan/netlist.tcl > $(CHECKS)/netlist.log 2>&1 && \
	    tests/scan/check.sh $(CHECKS)/finish.v $(CHECKS)/scan; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "checks: four-state after reset"; \
	if tests/xcheck/run.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "checks: launch flops between clock edges"; \
	if tools/launch_check.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "checks: layout targets"; \
	if PNR="$(PNR)" tests/targets/check.sh $(LAYOUT) $(CHECKS)/targets; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "checks: the flow's timing against sign-off's"; \
	if python3 flow/correlation.py --flow $(BUILD)/reports/finish/endpoints.tsv --signoff $(SIGNOFF_OUT)/$(TOP)/timing \
	    --explained flow/correlation_explained.tsv --rst $(CHECKS)/correlation.rst > $(CHECKS)/correlation.txt; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; tail -1 $(CHECKS)/correlation.txt; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ECO REVISION LAYOUT
# The ECO starts from the base's routed and fixed database, reads the patched netlist's difference and
# writes only into its own build folder. The base's files are hashed before and compared after.
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_NETLIST = $(ECO_BUILD)/synth/$(TOP).v
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_LIMIT = 300
# The target check's placed cells: the base's 31,500 and the ECO's allowance
ECO_CELL_LIMIT = 31800
BASE_FILES = $(NETLIST) $(LAYOUT)/eco_fix.odb $(LAYOUT)/eco_fix.def $(LAYOUT)/finish.odb $(LAYOUT)/finish.def $(LAYOUT)/finish.gds

define eco_unchanged
mkdir -p $(ECO_BUILD)/$1 && \
{ sha256sum $2 && echo "settings $3"; } > $(ECO_BUILD)/$1/inputs.new && \
ls $4 > /dev/null 2>&1 && \
cmp -s $(ECO_BUILD)/$1/inputs.new $(ECO_BUILD)/$1/inputs.sha256 && \
rm $(ECO_BUILD)/$1/inputs.new && echo "eco $1: inputs unchanged"
endef

define eco_stamp
mv $(ECO_BUILD)/$1/inputs.new $(ECO_BUILD)/$1/inputs.sha256
endef

# $(call eco_stage,STAGE,PREVIOUS): the base's fix and finish scripts on the ECO's database, with the revision's own settings read last
define eco_stage
@$(call eco_unchanged,$1,$(ECO_LAYOUT)/$2.def flow/$1.tcl $(SDC) $(FLOW_SHARED) $(ECO_SETTINGS),$(FLOW_THREADS),$(ECO_LAYOUT)/$1.odb) || { \
    rm -f $(ECO_BUILD)/$1/inputs.sha256 && mkdir -p $(ECO_REPORTS)/$1 && \
    FLOW_IN=$(ECO_LAYOUT)/$2.odb FLOW_OUT=$(ECO_LAYOUT)/$1 FLOW_SDC=constraints/func.sdc FLOW_REPORTS=$(ECO_REPORTS)/$1 \
    FLOW_GRADE=$(ECO_SETTINGS) FLOW_REVISION=eco FLOW_THREADS=$(FLOW_THREADS) FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) $(PNR) flow/$1.tcl > $(ECO_BUILD)/$1/$1.log 2>&1 && \
    test -s $(ECO_LAYOUT)/$1.odb && test -s $(ECO_LAYOUT)/$1.def && $(call eco_stamp,$1) && echo "eco $1: done"; } || \
{ tail -20 $(ECO_BUILD)/$1/$1.log; exit 1; }
endef

.PHONY: eco-synth eco-layout eco-gds eco-signoff eco-checks

eco-synth: eco-rtl
	@$(call eco_unchanged,synth,$$(ls $(ECO_SRC)/rtl/*.sv) $(SDC) $(SYNTH_SCRIPTS) tools/tools.mk,,$(ECO_NETLIST)) || { \
	    rm -f $(ECO_BUILD)/synth/inputs.sha256 && \
	    SYNTH_OUT=$(ECO_BUILD)/synth SYNTH_SDC=constraints/func.sdc SYNTH_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | tr '\n' ' ')" \
	    SYNTH_PARAMETERS= SYNTH_UNITS= $(SYNTH) > $(ECO_BUILD)/synth/synth.log 2>&1 && \
	    $(call eco_stamp,synth) && grep FLOW-040 $(ECO_BUILD)/synth/synth.log; } || \
	{ tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }

eco-layout: eco-synth stage-eco_fix
	@mkdir -p $(ECO_LAYOUT) && sha256sum $(BASE_FILES) > $(ECO_BUILD)/base_before.sha256
	@$(call eco_unchanged,eco,$(ECO_NETLIST) $(LAYOUT)/eco_fix.def flow/eco.tcl flow/netlist.tcl flow/eco_netlist.py $(ECO_HOOK) $(SDC) $(FLOW_SHARED),$(FLOW_THREADS),$(ECO_LAYOUT)/eco.odb) || { \
	    rm -f $(ECO_BUILD)/eco/inputs.sha256 && mkdir -p $(ECO_REPORTS)/eco && \
	    FLOW_IN=$(LAYOUT)/eco_fix.odb FLOW_OUT=$(ECO_LAYOUT)/base.v $(PNR) flow/netlist.tcl > $(ECO_BUILD)/eco/base_netlist.log 2>&1 && \
	    python3 flow/eco_netlist.py $(ECO_LAYOUT)/base.v $(ECO_NETLIST) $(ECO_LAYOUT)/target.v > $(ECO_BUILD)/eco/target.log 2>&1 && \
	    FLOW_IN=$(LAYOUT)/eco_fix.odb FLOW_OUT=$(ECO_LAYOUT)/eco FLOW_SDC=constraints/func.sdc FLOW_REPORTS=$(ECO_REPORTS)/eco \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) FLOW_ECO_HOOK=$(ECO_HOOK) ECO_NETLIST=$(ECO_LAYOUT)/target.v \
	    $(PNR) flow/eco.tcl > $(ECO_BUILD)/eco/eco.log 2>&1 && \
	    test -s $(ECO_LAYOUT)/eco.odb && $(call eco_stamp,eco) && echo "eco: done"; } || \
	{ cat $(ECO_BUILD)/eco/target.log; tail -20 $(ECO_BUILD)/eco/eco.log; exit 1; }
	$(call eco_stage,eco_fix,eco)
	$(call eco_stage,finish,eco_fix)

eco-gds: eco-layout
	python3 flow/gds.py $(ECO_LAYOUT)/finish.def $(ECO_LAYOUT)/finish.gds > $(ECO_BUILD)/finish/gds.log 2>&1 || \
	{ tail -20 $(ECO_BUILD)/finish/gds.log; exit 1; }

eco-signoff: eco-gds
	@status=0; signoff run $(ECO_CONFIG) -D build=$(ECO_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The same for the ECO, with its equivalence to the patched RTL, its instance count and the base left unchanged
ECO_CHECKS = $(ECO_BUILD)/verify
ECO_CHECKS_PREREQUISITES = eco-layout

eco-checks: $(ECO_CHECKS_PREREQUISITES)
	@mkdir -p $(ECO_CHECKS); passed=0; failed=0; \
	echo "eco checks: scan shift"; \
	if FLOW_IN=$(ECO_LAYOUT)/finish.odb FLOW_OUT=$(ECO_CHECKS)/finish.v $(PNR) flow/netlist.tcl > $(ECO_CHECKS)/netlist.log 2>&1 && \
	    tests/scan/check.sh $(ECO_CHECKS)/finish.v $(ECO_CHECKS)/scan; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "eco checks: four-state after reset"; \
	if XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_OUT=$(ECO_CHECKS)/xcheck tests/xcheck/run.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "eco checks: launch flops between clock edges"; \
	if LAUNCH_RTL=$(ECO_SRC)/rtl LAUNCH_TB=$(ECO_SRC)/tb LAUNCH_OUT=$(ECO_CHECKS)/launch tools/launch_check.sh; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "eco checks: layout targets"; \
	if PNR="$(PNR)" TARGET_START=$(LAYOUT)/scan_swap.def TARGET_SEND_RESERVE=0.0 TARGET_CELL_LIMIT=$(ECO_CELL_LIMIT) tests/targets/check.sh $(ECO_LAYOUT) $(ECO_CHECKS)/targets; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "eco checks: equivalence with the patched RTL"; \
	mkdir -p $(ECO_CHECKS)/equivalence; \
	if EQUIV_DEF=$(ECO_LAYOUT)/finish.def EQUIV_NETLIST=$(ECO_CHECKS)/equivalence/finish.v $(EQUIV_NETLIST_OF) \
	    > $(ECO_CHECKS)/equivalence/netlist.log 2>&1 && \
	    EQUIV_RTL=$(ECO_SRC)/rtl $(EQUIV) $(ECO_CHECKS)/equivalence/finish.v $(ECO_BUILD)/synth/stages $(ECO_CHECKS)/equivalence/work; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "eco checks: instances added, moved or resized"; \
	if python3 flow/eco_count.py $(LAYOUT)/eco_fix.def $(ECO_LAYOUT)/finish.def $(ECO_LIMIT) > $(ECO_CHECKS)/eco_count.txt; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; tail -1 $(ECO_CHECKS)/eco_count.txt; \
	echo "eco checks: base files unchanged by the ECO"; \
	if sha256sum --quiet -c $(ECO_BUILD)/base_before.sha256; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "eco checks: new flops within reach of their clock leaves"; \
	if python3 flow/eco_leaf_reach.py $(LAYOUT)/eco_fix.def $(ECO_LAYOUT)/finish.def > $(ECO_CHECKS)/eco_leaf_reach.txt; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; tail -1 $(ECO_CHECKS)/eco_leaf_reach.txt; \
	echo "eco checks: no spare cell in use"; \
	if python3 flow/spare_use.py $(ECO_CHECKS)/finish.v > $(ECO_CHECKS)/spare_use.txt; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; tail -1 $(ECO_CHECKS)/spare_use.txt; \
	echo "eco checks: the flow's timing against sign-off's"; \
	if python3 flow/correlation.py --flow $(ECO_REPORTS)/finish/endpoints.tsv --signoff $(SIGNOFF_OUT)/$(TOP)_eco/timing \
	    --explained flow/correlation_explained.tsv --rst $(ECO_CHECKS)/correlation.rst > $(ECO_CHECKS)/correlation.txt; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; tail -1 $(ECO_CHECKS)/correlation.txt; \
	echo "eco checks: worst paths through the new cells"; \
	if FLOW_IN=$(ECO_LAYOUT)/finish.odb FLOW_SDC=constraints/func.sdc ECO_SPEF=$(ECO_LAYOUT)/finish.spef \
	    ECO_BASE_DEF=$(LAYOUT)/eco_fix.def ECO_REPORT=$(ECO_CHECKS)/eco_paths.rpt FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) $(PNR) flow/eco_paths.tcl > $(ECO_CHECKS)/eco_paths.log 2>&1; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; sed -n '3,13p' $(ECO_CHECKS)/eco_paths.rpt; \
	echo "eco checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# METAL-ONLY ECO LAYOUT
# The metal revision joins spare cells on the ECO revision's finished database and routes the changed nets.
# No cell is added, removed, moved or resized, and the base's and the ECO revision's files are hashed
# before and compared after.
MECO_LAYOUT = $(MECO_BUILD)/layout
MECO_REPORTS = $(MECO_BUILD)/reports
MECO_CHECKS = $(MECO_BUILD)/verify
ECO_FILES = $(ECO_NETLIST) $(ECO_LAYOUT)/finish.odb $(ECO_LAYOUT)/finish.def $(ECO_LAYOUT)/finish.gds

define meco_unchanged
mkdir -p $(MECO_BUILD)/$1 && \
{ sha256sum $2 && echo "settings $3"; } > $(MECO_BUILD)/$1/inputs.new && \
ls $4 > /dev/null 2>&1 && \
cmp -s $(MECO_BUILD)/$1/inputs.new $(MECO_BUILD)/$1/inputs.sha256 && \
rm $(MECO_BUILD)/$1/inputs.new && echo "meco $1: inputs unchanged"
endef

.PHONY: meco-synth meco-layout meco-gds meco-signoff meco-checks

# The metal revision's RTL is synthesized only as the reference of sign-off's and the project's equivalence.
meco-synth: meco-rtl
	@$(call meco_unchanged,synth,$$(ls $(MECO_SRC)/rtl/*.sv) $(SDC) $(SYNTH_SCRIPTS) tools/tools.mk,,$(MECO_BUILD)/synth/$(TOP).v) || { \
	    rm -f $(MECO_BUILD)/synth/inputs.sha256 && \
	    SYNTH_OUT=$(MECO_BUILD)/synth SYNTH_SDC=constraints/func.sdc SYNTH_FILES="$$(ls $(MECO_SRC)/rtl/*.sv | tr '\n' ' ')" \
	    SYNTH_PARAMETERS= SYNTH_UNITS= $(SYNTH) > $(MECO_BUILD)/synth/synth.log 2>&1 && \
	    mv $(MECO_BUILD)/synth/inputs.new $(MECO_BUILD)/synth/inputs.sha256 && grep FLOW-040 $(MECO_BUILD)/synth/synth.log; } || \
	{ tail -20 $(MECO_BUILD)/synth/synth.log; exit 1; }

meco-layout: eco-gds
	@mkdir -p $(MECO_LAYOUT) && sha256sum $(BASE_FILES) $(ECO_FILES) > $(MECO_BUILD)/before.sha256
	@$(call meco_unchanged,meco,$(ECO_LAYOUT)/finish.def flow/meco.tcl $(SDC) $(FLOW_SHARED),$(FLOW_THREADS),$(MECO_LAYOUT)/finish.odb) || { \
	    rm -f $(MECO_BUILD)/meco/inputs.sha256 && mkdir -p $(MECO_REPORTS)/meco && \
	    FLOW_IN=$(ECO_LAYOUT)/finish.odb FLOW_OUT=$(MECO_LAYOUT)/finish FLOW_SDC=constraints/func.sdc FLOW_REPORTS=$(MECO_REPORTS)/meco \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) $(PNR) flow/meco.tcl > $(MECO_BUILD)/meco/meco.log 2>&1 && \
	    test -s $(MECO_LAYOUT)/finish.odb && test -s $(MECO_LAYOUT)/finish.def && \
	    mv $(MECO_BUILD)/meco/inputs.new $(MECO_BUILD)/meco/inputs.sha256 && echo "meco: done"; } || \
	{ tail -20 $(MECO_BUILD)/meco/meco.log; exit 1; }

meco-gds: meco-layout
	python3 flow/gds.py $(MECO_LAYOUT)/finish.def $(MECO_LAYOUT)/finish.gds > $(MECO_BUILD)/meco/gds.log 2>&1 || \
	{ tail -20 $(MECO_BUILD)/meco/gds.log; exit 1; }

meco-signoff: meco-gds meco-synth
	@status=0; signoff run $(MECO_CONFIG) -D build=$(MECO_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory meco-checks || status=1; \
	exit $$status

# The ECO revision's checks on the metal revision, with its own: spares, mutants of the new logic and traces
MECO_CHECKS_PREREQUISITES = meco-layout meco-synth
meco-checks: $(MECO_CHECKS_PREREQUISITES)
	@mkdir -p $(MECO_CHECKS); passed=0; failed=0; \
	echo "meco checks: scan shift"; \
	if FLOW_IN=$(MECO_LAYOUT)/finish.odb FLOW_OUT=$(MECO_CHECKS)/finish.v $(PNR) flow/netlist.tcl > $(MECO_CHECKS)/netlist.log 2>&1 && \
	    tests/scan/check.sh $(MECO_CHECKS)/finish.v $(MECO_CHECKS)/scan; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "meco checks: four-state after reset"; \
	if XCHECK_RTL=$(MECO_SRC)/rtl XCHECK_OUT=$(MECO_CHECKS)/xcheck tests/xcheck/run.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "meco checks: launch flops between clock edges"; \
	if LAUNCH_RTL=$(MECO_SRC)/rtl LAUNCH_TB=$(MECO_SRC)/tb LAUNCH_OUT=$(MECO_CHECKS)/launch tools/launch_check.sh; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "meco checks: layout targets"; \
	if PNR="$(PNR)" TARGET_START=$(LAYOUT)/scan_swap.def TARGET_SEND_RESERVE=0.0 TARGET_CELL_LIMIT=$(ECO_CELL_LIMIT) tests/targets/check.sh $(MECO_LAYOUT) $(MECO_CHECKS)/targets; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "meco checks: equivalence with the doubly patched RTL"; \
	mkdir -p $(MECO_CHECKS)/equivalence; \
	if EQUIV_DEF=$(MECO_LAYOUT)/finish.def EQUIV_NETLIST=$(MECO_CHECKS)/equivalence/finish.v $(EQUIV_NETLIST_OF) \
	    > $(MECO_CHECKS)/equivalence/netlist.log 2>&1 && \
	    EQUIV_RTL=$(MECO_SRC)/rtl $(EQUIV) $(MECO_CHECKS)/equivalence/finish.v $(MECO_BUILD)/synth/stages $(MECO_CHECKS)/equivalence/work; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "meco checks: cells added, removed, moved or resized, fill and decap included"; \
	if python3 flow/eco_count.py $(ECO_LAYOUT)/finish.def $(MECO_LAYOUT)/finish.def 0 --metal-only > $(MECO_CHECKS)/meco_count.txt; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; tail -1 $(MECO_CHECKS)/meco_count.txt; \
	echo "meco checks: base and ECO revision files unchanged"; \
	if sha256sum --quiet -c $(MECO_BUILD)/before.sha256; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "meco checks: spares in use, by name, against the metal script's list"; \
	if python3 flow/spare_use.py $(MECO_CHECKS)/finish.v --list $(MECO_REPORTS)/meco/spares_used.rpt > $(MECO_CHECKS)/spare_use.txt; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; tail -1 $(MECO_CHECKS)/spare_use.txt; \
	echo "meco checks: worst paths through the spares in use"; \
	if test -s $(MECO_REPORTS)/meco/spare_paths.rpt && ! grep -q "none\| -[0-9]" $(MECO_REPORTS)/meco/spare_paths.rpt; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; cat $(MECO_REPORTS)/meco/spares_used.rpt; \
	echo "meco checks: held count probe"; \
	if PROBE_SRC=$(MECO_SRC) PROBE_OUT=$(MECO_CHECKS)/probe tools/probe_check.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "meco checks: mutants of the new logic"; \
	if meco/mutants.sh $(MECO_CHECKS)/mutants > $(MECO_CHECKS)/mutants.log 2>&1; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	tail -2 $(MECO_CHECKS)/mutants.log; \
	echo "meco checks: port traces of the patched pair"; \
	if $(MAKE) --no-print-directory meco-trace > $(MECO_CHECKS)/trace.log 2>&1; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	tail -2 $(MECO_CHECKS)/trace.log; \
	echo "meco checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The kit's extra DRC rules on one revision's GDS, as built: a copy of its configuration that differs only in
# extra_rules, with its own output folder (make extra-drc-twite_cce, -twite_cce_eco, -twite_cce_meco).
EXTRA_DRC = build/extra_drc

extra-drc-%:
	@mkdir -p $(EXTRA_DRC)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$*.toml > $(EXTRA_DRC)/$*.toml
	grep -q '^extra_rules = true$$' $(EXTRA_DRC)/$*.toml
	signoff run $(EXTRA_DRC)/$*.toml $(if $(filter twite_cce,$*),,-D build=build/$*) --only drc --out $(EXTRA_DRC)/$*

# HAND-OFF
# Each corner's timing model is written in a session of its own, and old views are removed first,
# so that a step that writes nothing fails the rule.
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(BUILD)/reports/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_VIEWS = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_scan_shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

# $(call write_handoff,LAYOUT,HANDOFF,LOGS,SDC,SETTINGS), where a speed grade gives the last two
define write_handoff
@test $1/finish.gds -nt $1/finish.def || { echo "handoff: the GDS in $1 is older than the layout, run make gds"; exit 1; }
@rm -rf $2 && mkdir -p $2 $3 && cp $1/finish.gds $2/$(TOP).gds
@FLOW_IN=$1/finish.odb FLOW_SDC=$(or $4,constraints/func.sdc) FLOW_GRADE=$5 HANDOFF_DIR=$2 FLOW_REPORTS=$3 FLOW_THREADS=$(FLOW_THREADS) \
    FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) $(PNR) flow/handoff.tcl > $3/views.log 2>&1 || \
{ tail -20 $3/views.log; exit 1; }
@for corner in $(HANDOFF_CORNERS); do \
    FLOW_IN=$1/finish.odb FLOW_SDC=$(or $4,constraints/func.sdc) FLOW_GRADE=$5 HANDOFF_DIR=$2 HANDOFF_CORNER=$$corner \
    FLOW_REPORTS=$3 FLOW_THREADS=$(FLOW_THREADS) FLOW_TOOL_OPTIONS=$(PNR_OPTIONS) \
    $(PNR) flow/handoff_corner.tcl > $3/$$corner.log 2>&1 || \
    { tail -20 $3/$$corner.log; exit 1; }; \
done
@missing=0; for view in $(HANDOFF_VIEWS); do \
    test -s $2/$$view || { echo "handoff: $$view missing or empty in $2"; missing=$$((missing + 1)); }; \
done; \
test $$missing -eq 0 && echo "handoff: $(words $(HANDOFF_VIEWS)) views in $2"
@python3 tests/views/check_views.py $(foreach corner,$(HANDOFF_CORNERS),$2/$(TOP)_$(corner).lib) | tee $3/views_check.log
endef

# The five configurations' views, each in its own folder
.PHONY: handoff
handoff: gds eco-gds meco-gds grade-gds derivative-gds
	$(call write_handoff,$(LAYOUT),$(HANDOFF),$(HANDOFF_LOGS))
	$(call write_handoff,$(ECO_LAYOUT),$(ECO_BUILD)/handoff,$(ECO_REPORTS)/handoff)
	$(call write_handoff,$(MECO_LAYOUT),$(MECO_BUILD)/handoff,$(MECO_REPORTS)/handoff)
	$(call write_handoff,$(GRADE_LAYOUT),$(GRADE_BUILD)/handoff,$(GRADE_REPORTS)/handoff,$(GRADE_SDC_DIR)/func.sdc,$(GRADE_SETTINGS))
	$(call write_handoff,$(DERIV_LAYOUT),$(DERIV_BUILD)/handoff,$(DERIV_REPORTS)/handoff,,$(DERIV_SETTINGS))

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# POWER BY CLASS
# From each revision's own sign-off output, after make signoff; the flops' clock pins come from a second
# power run in OpenSTA on the same files.
POWER_REVISIONS = $(TOP) $(TOP)_eco $(TOP)_meco $(TOP)_133 $(TOP)_2x1
power-breakdown:
	@mkdir -p build/power; for name in $(POWER_REVISIONS); do \
	    POWER_SIGNOFF=$(SIGNOFF_OUT)/$$name POWER_OUT=build/power/$$name.tsv \
	        openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/power_split.tcl > build/power/$$name.log 2>&1 && \
	    python3 flow/power_breakdown.py $(SIGNOFF_OUT)/$$name --clock-pins build/power/$$name.tsv --banks 40 \
	        > build/power/$$name.rst || { tail -5 build/power/$$name.log build/power/$$name.rst; exit 1; }; \
	    echo "power by class: build/power/$$name.rst"; \
	done

# SRAM POWER
# Sign-off's timer takes a macro's tied enables as independent, so the SRAMs' access power is also counted
# from the workload's clock edges in the simulator and the Liberty's energies (tests/sram_power), for each
# configuration at its own period, beside sign-off's figure where its output is there. Planted faults follow.
SRAM_CONFIGS = $(TOP):rtl:tb:8.333 $(TOP)_eco:$(ECO_SRC)/rtl:$(ECO_SRC)/tb:8.333 \
    $(TOP)_meco:$(MECO_SRC)/rtl:$(MECO_SRC)/tb:8.333 $(GRADE):$(GRADE_SRC)/rtl:$(GRADE_SRC)/tb:$(GRADE_PERIOD) \
    $(DERIV):$(DERIV_SRC)/rtl:$(DERIV_SRC)/tb:8.333

.PHONY: sram-power
sram-power: eco-rtl meco-rtl grade-rtl derivative-rtl
	@for config in $(SRAM_CONFIGS); do \
	    IFS=: read name rtl tb period <<< "$$config"; \
	    signoff_out=$(SIGNOFF_OUT)/$$name; [ -d $$signoff_out ] || signoff_out=; \
	    echo "sram power: $$name at $$period ns"; \
	    SRAM_NAME=$$name SRAM_RTL=$$rtl SRAM_TB=$$tb SRAM_PERIOD=$$period SRAM_SIGNOFF=$$signoff_out \
	        tests/sram_power/run.sh > build/sram_power_$$name.txt 2>&1 || { cat build/sram_power_$$name.txt; exit 1; }; \
	    tail -8 build/sram_power_$$name.txt; \
	done
	tests/sram_power/run.sh faults

# IRQ LATENCY
# The bench's status and register-reset runs under a probe that times irq in clk_core cycles from the
# handshake that posts into an empty queue, and from the R handshake of the pop that takes the last entry.
.PHONY: irq-latency
irq-latency:
	@status=0; tools/irq_latency.sh > build/irq_latency.txt || status=1; cat build/irq_latency.txt; exit $$status

# STATIC DROP AT THE COUNTED SRAM POWER
# Sign-off's static drop is run again from its own power run's activity, once as it is and once with each
# macro's power set to its figure from make sram-power, on the base's and the derivative's layouts.
.PHONY: ir-counted
ir-counted:
	IR_SIGNOFF=$(SIGNOFF_OUT)/$(TOP) tests/ir_counted/run.sh
	IR_LAYOUT=$(DERIV_LAYOUT)/finish.def IR_SPEF=$(DERIV_LAYOUT)/finish.spef IR_SOURCES=signoff/power_sources_2x1.toml \
	    IR_SRAM_REPORT=build/sram_power_$(DERIV).txt IR_SIGNOFF=$(SIGNOFF_OUT)/$(DERIV) IR_OUT=build/ir_counted/$(DERIV) \
	    tests/ir_counted/run.sh

model:
	bash model/murphi/run.sh build/model

clean:
	rm -rf $(BUILD) build/signoff

# CI
# The flow is checked once placement has stitched the chains and legalized the cells.
CI_STAGE = place_detail
CI_CHECKS = bench eco-bench meco-bench grade-bench derivative-bench layout layout-faults equivalence early floorplan views \
    derivative-floorplan

# Every check runs even after one fails, and any failure fails the run.
ci:
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    echo "ci: $$check"; \
	    if $(MAKE) --no-print-directory ci-$$check; then \
	        passed=$$((passed + 1)); echo "ci: $$check passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$check FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Mutants joined CI once every bench run passed, and coverage runs on every bench since RTL freeze.
ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/bench

# Each revision's bench runs, on its patched copy of the RTL and bench
ci-eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) -D build=$(ECO_BUILD) --only lock,design,bench,coverage -j 4 --out $(ECO_BUILD)/signoff/ci-bench

ci-meco-bench: meco-rtl
	signoff run $(MECO_CONFIG) -D build=$(MECO_BUILD) --only lock,design,bench,coverage -j 4 --out $(MECO_BUILD)/signoff/ci-bench

ci-grade-bench: grade-rtl
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage -j 4 --out $(GRADE_BUILD)/signoff/ci-bench

ci-derivative-bench: derivative-rtl
	signoff run $(DERIV_CONFIG) -D build=$(DERIV_BUILD) --only lock,design,bench,coverage -j 4 --out $(DERIV_BUILD)/signoff/ci-bench

# $(call layout_check,NAME,SDC,FAULT)
define layout_check
CHECK_DEF=$(LAYOUT)/$(CI_STAGE).def CHECK_SDC=$2 CHECK_FAULT=$3 CHECK_REPORTS=$(BUILD)/checks/$1 \
$(PNR) tests/check_layout.tcl 2>&1 | tee $(BUILD)/checks/$1.log
endef

ci-layout: stage-$(CI_STAGE)
	@mkdir -p $(BUILD)/checks
	@$(call layout_check,placed,constraints/func.sdc,)

# Each planted fault must fail a check that passes on the clean layout, and a crash catches nothing.
LAYOUT_FAULTS = sdc:tests/cases/unmatched_port.sdc: \
    constrained:tests/cases/no_port_budgets.sdc: \
    macros:constraints/func.sdc:tests/cases/overlapping_macro.tcl \
    supplies:constraints/func.sdc:tests/cases/open_supply.tcl

ci-layout-faults: stage-$(CI_STAGE)
	@mkdir -p $(BUILD)/checks; missed=0; \
	$(call layout_check,clean,constraints/func.sdc,) > /dev/null; \
	for fault in $(LAYOUT_FAULTS); do \
	    IFS=: read check sdc plant <<< "$$fault"; \
	    $(call layout_check,fault_$$check,$$sdc,$$plant) > /dev/null; \
	    if ! grep -q "^PASS $$check:" $(BUILD)/checks/clean.log; then \
	        echo "fault $$check: not judged, since the clean layout fails it too"; missed=$$((missed + 1)); \
	    elif grep -q "^FAIL $$check:" $(BUILD)/checks/fault_$$check.log && grep -q "^layout checks:" $(BUILD)/checks/fault_$$check.log; then \
	        echo "fault $$check: caught"; \
	    else \
	        echo "fault $$check: missed"; missed=$$((missed + 1)); \
	    fi; \
	done; \
	test $$missed -eq 0

ci-equivalence: stage-$(CI_STAGE)
	mkdir -p $(BUILD)/equivalence
	EQUIV_DEF=$(LAYOUT)/$(CI_STAGE).def EQUIV_NETLIST=$(BUILD)/equivalence/$(CI_STAGE).v $(EQUIV_NETLIST_OF) \
	    > $(BUILD)/equivalence/netlist.log 2>&1
	$(EQUIV) $(BUILD)/equivalence/$(CI_STAGE).v $(BUILD)/synth/stages $(BUILD)/equivalence/work

ci-early: stage-$(CI_STAGE)
	signoff run $(CONFIG) --early $(LAYOUT)/$(CI_STAGE).def --out build/signoff/early

ci-floorplan: stage-$(CI_STAGE)
	python3 tests/check_floorplan.py $(LAYOUT)/$(CI_STAGE).def $(LAYOUT)/scan_swap.def

# The 2:1 derivative's placement, held to its own floorplan, and sign-off's early check on it
ci-derivative-floorplan: derivative-place
	python3 tests/check_floorplan.py $(DERIV_LAYOUT)/$(CI_STAGE).def $(DERIV_LAYOUT)/scan_swap.def \
	    --more-settings $(DERIV_SETTINGS) --plan two_row
	signoff run $(DERIV_CONFIG) -D build=$(DERIV_BUILD) --early $(DERIV_LAYOUT)/$(CI_STAGE).def --out $(DERIV_BUILD)/signoff/early

# The hand-off's view check passes on three views of one arc and fails when the slow view stands
# in for the fast one, as a view written with both corners loaded would.
ci-views:
	python3 tests/views/check_views.py tests/views/cases/slow.lib tests/views/cases/typ.lib tests/views/cases/fast.lib
	! python3 tests/views/check_views.py tests/views/cases/slow.lib tests/views/cases/typ.lib tests/views/cases/slow.lib
