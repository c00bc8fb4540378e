# Release 3.0, the deep-buffer derivative: the release 2.1 function (rtl/ with
# eco/series and lp/series) with the patches of deep/series on top, applied to
# a copy, with 1024-word ingress buffers, laid out in its own outline at the
# base core clock of 118 MHz in a build folder of its own. Every layout target
# runs on it as deep-TARGET, for example deep-place or deep-timing-final.

DEEP_BUILD   := $(BUILD)/deep
DEEP_SRC     := $(DEEP_BUILD)/deep_src
DEEP_PATCHES := $(addprefix deep/,$(shell cat deep/series 2>/dev/null))
DEEP_EXTRA   := $(shell cat deep/files 2>/dev/null)
DEEP_BENCH_EXTRA := $(shell cat deep/bench_files 2>/dev/null)
DEEP_BENCH_RUNS  := $(shell cat deep/bench_runs 2>/dev/null)
DEEP_SRAM        := RM_IHPSG13_2P_1024x32_c2_bm_bist
DEEP_RTL     := $(addprefix $(DEEP_SRC)/,$(DEEP_EXTRA) $(RTL_FILES))

# the derivative's own layout settings, added by its floorplan and flow
DEEP_LAYOUT_VARS ?=

DEEP_VARS = BUILD=$(DEEP_BUILD) SDC_DIR=constraints RTL_FILES="$(DEEP_RTL)" \
    DESIGN_FILE=$(DEEP_BUILD)/design.json SIGNOFF_CONFIG=signoff/vergennes_deep.toml \
    SIGNOFF_OUT=$(DEEP_BUILD)/signoff/vergennes_deep $(DEEP_LAYOUT_VARS)

.PHONY: deep-src deep-src-copy

# the release 2.1 copy, then the derivative's own patches on a copy of it
deep-src:
	$(MAKE) --no-print-directory eco1-src BUILD=$(DEEP_BUILD)
	$(MAKE) --no-print-directory lp-src-copy BUILD=$(DEEP_BUILD)
	$(MAKE) --no-print-directory deep-src-copy BUILD=$(DEEP_BUILD)
	python3 scripts/eco_design.py design.json --source $(DEEP_SRC) $(addprefix --extra ,$(DEEP_EXTRA)) \
	    $(addprefix --bench-extra ,$(DEEP_BENCH_EXTRA)) $(addprefix --bench-run ,$(DEEP_BENCH_RUNS)) \
	    --macro $(DEEP_SRAM) --bench-data tests/cases/bist_image_deep.hex \
	    --sdc constraints/func.sdc --out $(DEEP_BUILD)/design.json

# run with BUILD set to the derivative's folder
deep-src-copy:
	$(call stage,deep_src,$(wildcard $(BUILD)/lp_src/rtl/*.sv) $(wildcard $(BUILD)/lp_src/tb/*.sv) \
	    deep/series $(wildcard deep/files deep/bench_files) $(DEEP_PATCHES),, \
	    rm -rf $(BUILD)/deep_src/rtl $(BUILD)/deep_src/tb && cp -r $(BUILD)/lp_src/rtl $(BUILD)/lp_src/tb $(BUILD)/deep_src/ && \
	    for patch in $(DEEP_PATCHES); do patch -d $(BUILD)/deep_src -p1 --no-backup-if-mismatch < $$patch || exit 1; done)

deep-%: deep-src
	$(MAKE) --no-print-directory $* $(DEEP_VARS)
