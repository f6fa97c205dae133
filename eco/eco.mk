# ECO REVISION
# The revised credit rule is a patch on the base RTL and bench. make eco-rtl copies both into
# $(ECO_BUILD)/src and applies eco/*.patch there, so rtl/ and tb/ stay the base.
ECO_BUILD ?= build/twite_cce_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_CONFIG = signoff/twite_cce_eco.toml
ECO_PATCHES = eco/rtl.patch eco/tb.patch
# Layout settings of the revision's fix and finish stages, read after the flow's own
ECO_SETTINGS = eco/settings.tcl
ECO_INPUTS = $(sort $(wildcard rtl/*.sv rtl/reference/*.sv tb/*)) $(ECO_PATCHES) eco/eco.mk design.json

.PHONY: eco-rtl eco-bench eco-trace

# A hunk that fails or needs fuzz fails the rule, so the patch must be made again on a changed base.
eco-rtl:
	@$(call eco_unchanged,src,$(ECO_INPUTS),,$(ECO_BUILD)/design.json) || { \
	    rm -f $(ECO_SRC)/inputs.sha256 $(ECO_BUILD)/design.json && rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && \
	    cp -r rtl tb $(ECO_SRC)/ && \
	    for patch in $(ECO_PATCHES); do \
	        patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch < $$patch || \
	        { echo "eco-rtl: $$patch does not apply to this base"; exit 1; }; \
	    done && \
	    sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $(ECO_BUILD)/design.json && \
	    $(call eco_stamp,src) && echo "eco-rtl: patched copy in $(ECO_SRC)"; }

eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) -D build=$(ECO_BUILD) --only lock,design,bench --out $(ECO_BUILD)/signoff/bench

# The patched reference against the patched restructured pipeline, then the model on the revision's trace
eco-trace: eco-rtl
	TRACE_BUILD=$(ECO_BUILD)/trace python3 tests/trace/compare_traces.py --source $(ECO_SRC)
	python3 model/cce_model.py --credit-rule revised $(ECO_BUILD)/trace/trace_revision/trace.txt
