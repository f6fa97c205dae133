# METAL ECO REVISION
# The HELD clear is a patch on the ECO revision. make meco-rtl copies the base RTL and bench into
# $(MECO_BUILD)/src and applies the ECO's patches and then meco/*.patch there, so rtl/ and tb/ stay the base.
MECO_BUILD ?= build/twite_cce_meco
MECO_SRC = $(MECO_BUILD)/src
MECO_CONFIG = signoff/twite_cce_meco.toml
MECO_PATCHES = eco/rtl.patch eco/tb.patch meco/rtl.patch meco/tb.patch
MECO_INPUTS = $(sort $(wildcard rtl/*.sv rtl/reference/*.sv tb/*)) $(wildcard $(MECO_PATCHES)) meco/meco.mk design.json

# $(call meco_unchanged,STAGE,INPUTS,SETTINGS,RESULTS) succeeds when the saved list still holds.
define meco_unchanged
mkdir -p $(MECO_BUILD)/$1 && \
{ sha256sum $2 && echo "settings $3"; } > $(MECO_BUILD)/$1/inputs.new && \
ls $4 > /dev/null 2>&1 && \
cmp -s $(MECO_BUILD)/$1/inputs.new $(MECO_BUILD)/$1/inputs.sha256 && \
rm $(MECO_BUILD)/$1/inputs.new && echo "meco $1: inputs unchanged"
endef

define meco_stamp
mv $(MECO_BUILD)/$1/inputs.new $(MECO_BUILD)/$1/inputs.sha256
endef

.PHONY: meco-rtl meco-bench meco-trace

# A hunk that fails or needs fuzz fails the rule. A patch file that is not there yet is taken as empty,
# which patch accepts, and the rule says so; its arrival changes the inputs and the copy is made again.
meco-rtl:
	@$(call meco_unchanged,src,$(MECO_INPUTS),$(MECO_PATCHES),$(MECO_BUILD)/design.json) || { \
	    rm -f $(MECO_SRC)/inputs.sha256 $(MECO_BUILD)/design.json && rm -rf $(MECO_SRC)/rtl $(MECO_SRC)/tb && \
	    cp -r rtl tb $(MECO_SRC)/ && \
	    for patch in $(MECO_PATCHES); do \
	        if [ ! -e $$patch ]; then echo "meco-rtl: $$patch is not written yet, applied as empty"; continue; fi; \
	        patch -d $(MECO_SRC) -p1 --no-backup-if-mismatch --fuzz=0 --forward --batch < $$patch || \
	        { echo "meco-rtl: $$patch does not apply to this base"; exit 1; }; \
	    done && \
	    sed -e 's|"rtl/|"$(MECO_SRC)/rtl/|' -e 's|"tb/|"$(MECO_SRC)/tb/|' design.json > $(MECO_BUILD)/design.json && \
	    $(call meco_stamp,src) && echo "meco-rtl: patched copy in $(MECO_SRC)"; }

meco-bench: meco-rtl
	signoff run $(MECO_CONFIG) -D build=$(MECO_BUILD) --only lock,design,bench -j 4 --out $(MECO_BUILD)/signoff/bench

# The patched reference against the patched restructured pipeline, then the model on the revision's trace
meco-trace: meco-rtl
	TRACE_BUILD=$(MECO_BUILD)/trace python3 tests/trace/compare_traces.py --source $(MECO_SRC)
	python3 model/cce_model.py --credit-rule revised $(MECO_BUILD)/trace/trace_revision/trace.txt
