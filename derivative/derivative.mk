# 2:1 DERIVATIVE
# twite_cce_2x1 is the metal revision's function, base RTL and bench with eco/ and then meco/ applied, at
# 120 MHz in an outline of about 2:1, built from synthesis on and laid out on its own. make derivative-rtl
# copies both into $(DERIV_SRC) and applies the patches there, then derivative/rtl.patch if it exists. The
# base's layout rules run again in a make of their own with the derivative's sources, floorplan script,
# settings and build folder, and the base's constraints.
DERIV = twite_cce_2x1
DERIV_BUILD ?= build/twite_cce_2x1
DERIV_SRC = $(DERIV_BUILD)/src
DERIV_CONFIG = signoff/$(DERIV).toml
DERIV_SDC_DIR = constraints
DERIV_SETTINGS ?= flow/settings_2x1.tcl
DERIV_FLOORPLAN = flow/floorplan_2x1.tcl
DERIV_PNR_OPTIONS ?= $(PNR_OPTIONS)
DERIV_PATCHES = eco/rtl.patch eco/tb.patch meco/rtl.patch meco/tb.patch $(wildcard derivative/rtl.patch)
DERIV_INPUTS = $(sort $(wildcard rtl/*.sv rtl/reference/*.sv tb/*)) $(DERIV_PATCHES) derivative/derivative.mk design.json
DERIV_LAYOUT = $(DERIV_BUILD)/layout
DERIV_REPORTS = $(DERIV_BUILD)/reports
DERIV_CHECKS = $(DERIV_BUILD)/verify
# The target check's placed cells, spares included, without decap and fill, and the outline's aspect
DERIV_CELL_LIMIT = 33000
DERIV_OVERFLOW_LIMIT = 6
DERIV_ASPECT = 1.8 2.2

DERIV_MAKE = $(MAKE) --no-print-directory BUILD=$(DERIV_BUILD) SDC_DIR=$(DERIV_SDC_DIR) FLOW_GRADE=$(DERIV_SETTINGS) \
    PNR_OPTIONS=$(DERIV_PNR_OPTIONS) FLOW_SCRIPT_floorplan=$(DERIV_FLOORPLAN) RTL="$$(ls $(DERIV_SRC)/rtl/*.sv | tr '\n' ' ')"

define deriv_unchanged
mkdir -p $(DERIV_BUILD)/$1 && \
{ sha256sum $2 && echo "settings $3"; } > $(DERIV_BUILD)/$1/inputs.new && \
ls $4 > /dev/null 2>&1 && \
cmp -s $(DERIV_BUILD)/$1/inputs.new $(DERIV_BUILD)/$1/inputs.sha256 && \
rm $(DERIV_BUILD)/$1/inputs.new && echo "derivative $1: inputs unchanged"
endef

.PHONY: derivative-rtl derivative-bench derivative-synth derivative-floorplan derivative-place derivative-route-global
.PHONY: derivative-layout derivative-gds derivative-signoff derivative-checks derivative-advance derivative-skew
.PHONY: derivative-picture derivative-pins derivative-handoff derivative-hold-paths

# A hunk that fails or needs fuzz fails the rule. The design file names the patched copy and keeps the
# base's periods and constraints.
derivative-rtl:
	@$(call deriv_unchanged,src,$(DERIV_INPUTS),$(DERIV_PATCHES),$(DERIV_BUILD)/design.json) || { \
	    rm -f $(DERIV_BUILD)/src/inputs.sha256 $(DERIV_BUILD)/design.json && rm -rf $(DERIV_SRC)/rtl $(DERIV_SRC)/tb && \
	    mkdir -p $(DERIV_SRC) && cp -r rtl tb $(DERIV_SRC)/ && \
	    for patch in $(DERIV_PATCHES); do \
	        patch -d $(DERIV_SRC) -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch < $$patch || \
	        { echo "derivative-rtl: $$patch does not apply"; exit 1; }; \
	    done && \
	    sed -e 's|"rtl/|"$(DERIV_SRC)/rtl/|' -e 's|"tb/|"$(DERIV_SRC)/tb/|' design.json > $(DERIV_BUILD)/design.json && \
	    test $$(grep -c '"period_ns": 8.333\|"period_ns": 16.666' $(DERIV_BUILD)/design.json) -eq 2 && \
	    mv $(DERIV_BUILD)/src/inputs.new $(DERIV_BUILD)/src/inputs.sha256 && echo "derivative-rtl: patched copy in $(DERIV_SRC)"; }

derivative-bench: derivative-rtl
	signoff run $(DERIV_CONFIG) --only lock,design,bench -j 4 --out $(DERIV_BUILD)/signoff/bench

derivative-synth: derivative-rtl
	@$(DERIV_MAKE) synth

# Trials are judged at placement and global route before routing in detail.
derivative-floorplan: derivative-rtl
	@$(DERIV_MAKE) stage-scan_swap

derivative-place: derivative-rtl
	@$(DERIV_MAKE) stage-place_detail

derivative-route-global: derivative-rtl
	@$(DERIV_MAKE) stage-route_global

derivative-layout: derivative-rtl
	@$(DERIV_MAKE) stage-finish

derivative-gds: derivative-rtl
	@$(DERIV_MAKE) gds

# Sign-off's verdict stands as printed, and the derivative's checks run after it either way.
derivative-signoff: derivative-gds
	@status=0; signoff run $(DERIV_CONFIG) -D build=$(DERIV_BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory derivative-checks || status=1; \
	exit $$status

# Scan shift, four-state after reset and launch flops on the patched RTL, layout targets against the
# derivative's own figures, and the flow's timing against sign-off's
derivative-checks: derivative-layout
	@mkdir -p $(DERIV_CHECKS); passed=0; failed=0; \
	echo "derivative checks: scan shift"; \
	if FLOW_IN=$(DERIV_LAYOUT)/finish.odb FLOW_OUT=$(DERIV_CHECKS)/finish.v $(PNR) flow/netlist.tcl > $(DERIV_CHECKS)/netlist.log 2>&1 && \
	    tests/scan/check.sh $(DERIV_CHECKS)/finish.v $(DERIV_CHECKS)/scan; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "derivative checks: four-state after reset"; \
	if XCHECK_RTL=$(DERIV_SRC)/rtl XCHECK_OUT=$(DERIV_CHECKS)/xcheck tests/xcheck/run.sh; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "derivative checks: launch flops between clock edges"; \
	if LAUNCH_RTL=$(DERIV_SRC)/rtl LAUNCH_TB=$(DERIV_SRC)/tb LAUNCH_OUT=$(DERIV_CHECKS)/launch tools/launch_check.sh; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "derivative checks: layout targets"; \
	if PNR="$(PNR)" TARGET_SDC_DIR=$(DERIV_SDC_DIR) TARGET_SEND_RESERVE=none FLOW_GRADE=$(DERIV_SETTINGS) \
	    TARGET_CELL_LIMIT=$(DERIV_CELL_LIMIT) TARGET_ASPECT="$(DERIV_ASPECT)" \
	    TARGET_ROUTE_LOG=$(DERIV_BUILD)/route_global/route_global.log TARGET_OVERFLOW_LIMIT=$(DERIV_OVERFLOW_LIMIT) \
	    tests/targets/check.sh $(DERIV_LAYOUT) $(DERIV_CHECKS)/targets; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "derivative checks: the flow's timing against sign-off's"; \
	if python3 flow/correlation.py --flow $(DERIV_REPORTS)/finish/endpoints.tsv --signoff $(SIGNOFF_OUT)/$(DERIV)/timing \
	    --explained flow/correlation_explained.tsv --rst $(DERIV_CHECKS)/correlation.rst > $(DERIV_CHECKS)/correlation.txt; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; tail -1 $(DERIV_CHECKS)/correlation.txt; \
	echo "derivative checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The advance that the placed paths allow, from the global route stage's database on its global routes
derivative-advance: derivative-route-global
	FLOW_IN=$(DERIV_LAYOUT)/route_global.odb FLOW_SDC=$(DERIV_SDC_DIR)/func.sdc FLOW_GRADE=$(DERIV_SETTINGS) ADVANCE_AIM=0.10 \
	    ADVANCE_REPORT=$(DERIV_REPORTS)/advance_paths.rpt $(PNR) flow/advance_paths.tcl > $(DERIV_BUILD)/advance_paths.log 2>&1 || \
	{ tail -20 $(DERIV_BUILD)/advance_paths.log; exit 1; }
	cat $(DERIV_REPORTS)/advance_paths.rpt

# What the clk_core skew costs the worst flop-to-flop paths at slow, and the hold cells by what they drive
derivative-skew: derivative-layout
	FLOW_SDC=$(DERIV_SDC_DIR)/func.sdc FLOW_GRADE=$(DERIV_SETTINGS) SKEW_DEF=$(DERIV_LAYOUT)/finish.def \
	    SKEW_REPORT=$(DERIV_REPORTS)/skew_cost.rpt $(PNR) flow/skew_cost.tcl > $(DERIV_BUILD)/skew_cost.log 2>&1 || \
	{ tail -20 $(DERIV_BUILD)/skew_cost.log; exit 1; }
	cat $(DERIV_REPORTS)/skew_cost.rpt
	python3 flow/hold_cells.py $(DERIV_LAYOUT)/finish.def

# The picture of the derivative's layout, with its spare islands drawn as boxes; DERIV_PICTURE_STAGE=place_detail
# or route_global draws a trial before routing.
DERIV_PICTURE_STAGE ?= finish
derivative-picture:
	@test -s $(DERIV_LAYOUT)/$(DERIV_PICTURE_STAGE).def || $(MAKE) --no-print-directory derivative-gds
	PICTURE_DEF=$(DERIV_LAYOUT)/$(DERIV_PICTURE_STAGE).def PICTURE_PNG=$(DERIV_REPORTS)/layout_$(DERIV_PICTURE_STAGE).png \
	    FLOW_GRADE=$(DERIV_SETTINGS) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	    > $(DERIV_REPORTS)/picture.log 2>&1 || { tail -20 $(DERIV_REPORTS)/picture.log; exit 1; }

# The pin map of the integration notes, written from the finished DEF and committed as doc/pin_map_2x1.rst
derivative-pins: derivative-layout
	python3 flow/pin_map.py $(DERIV_LAYOUT)/finish.def "~" > $(DERIV_REPORTS)/pin_map.rst
	cmp -s $(DERIV_REPORTS)/pin_map.rst doc/pin_map_2x1.rst || { echo "derivative-pins: doc/pin_map_2x1.rst differs from the layout's"; exit 1; }

derivative-handoff: derivative-gds
	$(call write_handoff,$(DERIV_LAYOUT),$(DERIV_BUILD)/handoff,$(DERIV_REPORTS)/handoff,,$(DERIV_SETTINGS))

# The hold repair's cells by the path that each serves, in both modes at both corners, with the skew at each
# end, read before the tree's buffers are chosen
derivative-hold-paths: derivative-layout
	@for mode in func scan_shift; do \
	    FLOW_SDC=$(DERIV_SDC_DIR)/$$mode.sdc FLOW_GRADE=$(DERIV_SETTINGS) HOLD_DEF=$(DERIV_LAYOUT)/finish.def HOLD_MODE=$$mode \
	        HOLD_REPORT=$(DERIV_REPORTS)/hold_paths.$$mode.txt openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	        flow/hold_paths.tcl > $(DERIV_BUILD)/hold_paths.$$mode.log 2>&1 || \
	    { tail -20 $(DERIV_BUILD)/hold_paths.$$mode.log; exit 1; }; \
	done
	python3 flow/hold_paths.py $(DERIV_REPORTS)/hold_paths.func.txt $(DERIV_REPORTS)/hold_paths.scan_shift.txt \
	    --cells $(DERIV_REPORTS)/hold_paths.tsv | tee $(DERIV_REPORTS)/hold_paths.rpt
