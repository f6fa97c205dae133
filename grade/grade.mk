# 133 MHZ GRADE
# twite_cce_133 is the metal revision's function, base RTL and bench with eco/ and then meco/ applied, built
# from synthesis at 7.5 ns in the same outline. make grade-rtl copies both into $(GRADE_SRC) and applies the
# patches there, then grade/rtl.patch if it exists. The base's layout rules run again in a make of their own
# with the grade's sources, constraints, settings and build folder.
GRADE = twite_cce_133
GRADE_BUILD ?= build/twite_cce_133
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_CONFIG = signoff/$(GRADE).toml
GRADE_SDC_DIR = constraints/$(GRADE)
GRADE_SETTINGS = flow/settings_133.tcl
GRADE_PERIOD = 7.5
GRADE_AXI_PERIOD = 15.0
GRADE_PATCHES = eco/rtl.patch eco/tb.patch meco/rtl.patch meco/tb.patch $(wildcard grade/rtl.patch)
GRADE_INPUTS = $(sort $(wildcard rtl/*.sv rtl/reference/*.sv tb/*)) $(GRADE_PATCHES) grade/grade.mk design.json
GRADE_LAYOUT = $(GRADE_BUILD)/layout
GRADE_REPORTS = $(GRADE_BUILD)/reports
GRADE_CHECKS = $(GRADE_BUILD)/verify
# The target check's placed cells, spares included, without decap and fill
GRADE_CELL_LIMIT = 33000
GRADE_OVERFLOW_LIMIT = 6

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SDC_DIR=$(GRADE_SDC_DIR) FLOW_GRADE=$(GRADE_SETTINGS) PNR_OPTIONS=$(GRADE_PNR_OPTIONS) \
    RTL="$$(ls $(GRADE_SRC)/rtl/*.sv | tr '\n' ' ')"

define grade_unchanged
mkdir -p $(GRADE_BUILD)/$1 && \
{ sha256sum $2 && echo "settings $3"; } > $(GRADE_BUILD)/$1/inputs.new && \
ls $4 > /dev/null 2>&1 && \
cmp -s $(GRADE_BUILD)/$1/inputs.new $(GRADE_BUILD)/$1/inputs.sha256 && \
rm $(GRADE_BUILD)/$1/inputs.new && echo "grade $1: inputs unchanged"
endef

.PHONY: grade-rtl grade-bench grade-synth grade-layout grade-gds grade-signoff grade-checks grade-advance grade-skew grade-picture grade-hold-paths

# A hunk that fails or needs fuzz fails the rule. The design file takes the grade's periods and constraints.
grade-rtl:
	@$(call grade_unchanged,src,$(GRADE_INPUTS),$(GRADE_PATCHES),$(GRADE_BUILD)/design.json) || { \
	    rm -f $(GRADE_BUILD)/src/inputs.sha256 $(GRADE_BUILD)/design.json && rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb && \
	    mkdir -p $(GRADE_SRC) && cp -r rtl tb $(GRADE_SRC)/ && \
	    for patch in $(GRADE_PATCHES); do \
	        patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch < $$patch || \
	        { echo "grade-rtl: $$patch does not apply"; exit 1; }; \
	    done && \
	    sed -e 's|"rtl/|"$(GRADE_SRC)/rtl/|' -e 's|"tb/|"$(GRADE_SRC)/tb/|' -e 's|"constraints/|"$(GRADE_SDC_DIR)/|' \
	        -e 's|"period_ns": 8.333|"period_ns": $(GRADE_PERIOD)|; s|"target_ns": 8.333|"target_ns": $(GRADE_PERIOD)|' \
	        -e 's|"period_ns": 16.666|"period_ns": $(GRADE_AXI_PERIOD)|; s|"target_ns": 16.666|"target_ns": $(GRADE_AXI_PERIOD)|' \
	        design.json > $(GRADE_BUILD)/design.json && \
	    test $$(grep -c '"period_ns": $(GRADE_PERIOD)\|"period_ns": $(GRADE_AXI_PERIOD)' $(GRADE_BUILD)/design.json) -eq 2 && \
	    mv $(GRADE_BUILD)/src/inputs.new $(GRADE_BUILD)/src/inputs.sha256 && echo "grade-rtl: patched copy in $(GRADE_SRC)"; }

grade-bench: grade-rtl
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j 4 --out $(GRADE_BUILD)/signoff/bench

grade-synth: grade-rtl
	@$(GRADE_MAKE) synth

grade-layout: grade-rtl
	@$(GRADE_MAKE) stage-finish

grade-gds: grade-rtl
	@$(GRADE_MAKE) gds

# Sign-off's verdict stands as printed, and the grade's checks run after it either way.
grade-signoff: grade-gds
	@status=0; signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

# Scan shift, four-state after reset and launch flops at the grade's period, layout targets against the
# grade's own figures, and the flow's timing against sign-off's
grade-checks: grade-layout
	@mkdir -p $(GRADE_CHECKS); passed=0; failed=0; \
	echo "grade checks: scan shift"; \
	if FLOW_IN=$(GRADE_LAYOUT)/finish.odb FLOW_OUT=$(GRADE_CHECKS)/finish.v $(PNR) flow/netlist.tcl > $(GRADE_CHECKS)/netlist.log 2>&1 && \
	    tests/scan/check.sh $(GRADE_CHECKS)/finish.v $(GRADE_CHECKS)/scan; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "grade checks: four-state after reset"; \
	if XCHECK_RTL=$(GRADE_SRC)/rtl XCHECK_OUT=$(GRADE_CHECKS)/xcheck XCHECK_PERIOD=$(GRADE_PERIOD) tests/xcheck/run.sh; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "grade checks: launch flops between clock edges"; \
	if LAUNCH_RTL=$(GRADE_SRC)/rtl LAUNCH_TB=$(GRADE_SRC)/tb LAUNCH_OUT=$(GRADE_CHECKS)/launch LAUNCH_PERIOD=$(GRADE_PERIOD) \
	    tools/launch_check.sh; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "grade checks: layout targets"; \
	if PNR="$(PNR)" TARGET_SDC_DIR=$(GRADE_SDC_DIR) TARGET_PERIOD=$(GRADE_PERIOD) TARGET_SEND_RESERVE=none \
	    FLOW_GRADE=$(GRADE_SETTINGS) TARGET_CELL_LIMIT=$(GRADE_CELL_LIMIT) \
	    TARGET_ROUTE_LOG=$(GRADE_BUILD)/route_global/route_global.log TARGET_OVERFLOW_LIMIT=$(GRADE_OVERFLOW_LIMIT) \
	    tests/targets/check.sh $(GRADE_LAYOUT) $(GRADE_CHECKS)/targets; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "grade checks: the flow's timing against sign-off's"; \
	if python3 flow/correlation.py --flow $(GRADE_REPORTS)/finish/endpoints.tsv --signoff $(SIGNOFF_OUT)/$(GRADE)/timing \
	    --explained flow/correlation_explained.tsv --rst $(GRADE_CHECKS)/correlation.rst > $(GRADE_CHECKS)/correlation.txt; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; tail -1 $(GRADE_CHECKS)/correlation.txt; \
	echo "grade checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The advance that the placed paths allow, from the global route stage's database on its global routes
grade-advance: grade-rtl
	@$(GRADE_MAKE) stage-route_global
	FLOW_IN=$(GRADE_LAYOUT)/route_global.odb FLOW_SDC=$(GRADE_SDC_DIR)/func.sdc FLOW_GRADE=$(GRADE_SETTINGS) ADVANCE_AIM=0.10 \
	    ADVANCE_REPORT=$(GRADE_REPORTS)/advance_paths.rpt $(PNR) flow/advance_paths.tcl > $(GRADE_BUILD)/advance_paths.log 2>&1 || \
	{ tail -20 $(GRADE_BUILD)/advance_paths.log; exit 1; }
	cat $(GRADE_REPORTS)/advance_paths.rpt

# What the clk_core skew costs the worst flop-to-flop paths at slow, and the hold cells by what they drive
grade-skew: grade-layout
	FLOW_SDC=$(GRADE_SDC_DIR)/func.sdc FLOW_GRADE=$(GRADE_SETTINGS) SKEW_DEF=$(GRADE_LAYOUT)/finish.def \
	    SKEW_REPORT=$(GRADE_REPORTS)/skew_cost.rpt $(PNR) flow/skew_cost.tcl > $(GRADE_BUILD)/skew_cost.log 2>&1 || \
	{ tail -20 $(GRADE_BUILD)/skew_cost.log; exit 1; }
	cat $(GRADE_REPORTS)/skew_cost.rpt
	python3 flow/hold_cells.py $(GRADE_LAYOUT)/finish.def

# The picture of the grade's finished layout, with its spare islands drawn as boxes
grade-picture: grade-gds
	PICTURE_DEF=$(GRADE_LAYOUT)/finish.def PICTURE_PNG=$(GRADE_REPORTS)/layout.png FLOW_GRADE=$(GRADE_SETTINGS) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(GRADE_REPORTS)/picture.log 2>&1 || \
	{ tail -20 $(GRADE_REPORTS)/picture.log; exit 1; }

# The hold repair's cells by the path that each serves, in both modes at both corners
grade-hold-paths: grade-layout
	@for mode in func scan_shift; do \
	    FLOW_SDC=$(GRADE_SDC_DIR)/$$mode.sdc FLOW_GRADE=$(GRADE_SETTINGS) HOLD_DEF=$(GRADE_LAYOUT)/finish.def HOLD_MODE=$$mode \
	        HOLD_REPORT=$(GRADE_REPORTS)/hold_paths.$$mode.txt openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	        flow/hold_paths.tcl > $(GRADE_BUILD)/hold_paths.$$mode.log 2>&1 || \
	    { tail -20 $(GRADE_BUILD)/hold_paths.$$mode.log; exit 1; }; \
	done
	python3 flow/hold_paths.py $(GRADE_REPORTS)/hold_paths.func.txt $(GRADE_REPORTS)/hold_paths.scan_shift.txt \
	    --cells $(GRADE_REPORTS)/hold_paths.tsv | tee $(GRADE_REPORTS)/hold_paths.rpt
