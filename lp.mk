# Release 2.1: the 133 MHz grade with its power and area recovered. The release
# 2.0 function (rtl/ with eco/series) with the patches of lp/series on top,
# applied to a copy, laid out again from synthesis in a build folder of its
# own. Every layout target of the release runs on it as lp-TARGET, for example
# lp-place or lp-timing-final.

LP_BUILD   := $(BUILD)/g133lp
LP_SRC     := $(LP_BUILD)/lp_src
LP_PATCHES := $(addprefix lp/,$(shell cat lp/series 2>/dev/null))
LP_EXTRA   := $(shell cat lp/files 2>/dev/null)
LP_RTL     := $(addprefix $(LP_SRC)/,$(LP_EXTRA) $(RTL_FILES))

LP_VARS = BUILD=$(LP_BUILD) SDC_DIR=constraints/grade_133 RTL_FILES="$(LP_RTL)" \
    DESIGN_FILE=$(LP_BUILD)/design.json SIGNOFF_CONFIG=signoff/vergennes_133_lp.toml \
    SIGNOFF_OUT=$(LP_BUILD)/signoff/vergennes_133_lp \
    RESET_TREE_SOURCES="$(GRADE_RESET_SOURCES)" MACRO_CLOCK_LEAD=0.4 ECO_EXTRACTED=1 \
    RESET_CHAINS_REQUIRE_TREES=1 ROUTED_PICTURE=runs/routed_133_lp.png QUEUE_HEAD_SAMPLERS= \
    SIGNOFF_EXTRA_CHECKS="reset-chains bist-hook-gate sram-budget power-report release-targets" \
    RESET_TREE_PACKED=1 CORE_TAP_BALANCE=1 CLOCK_GATES_BY_SINKS=1 HOLD_TRIM=1 \
    PLACE_AREA_RECOVERY=1 REPAIR_AREA_RECOVERY=0.3 MACRO_CLOCK_FANOUT=8 FILL_OPTIONS="$(LP_FILL)"

# Denser Metal2 and Metal3 fill: with the default passes the 800 um window at
# the core's centre held 24.91% of Metal2 and 24.76% of Metal3, under the
# kit's 25% (M2Fil.h, M3Fil.h, whole run lp-signoff-1). A last pass of 1 um
# squares, and 0.42 um gaps in the small passes of Metal3, reach the narrow
# spaces between the routed wires there (runs/release_2_1.rst, fill).
LP_FILL := --passes Metal2=1.5:0.42,1.5:0.42,1.5:0.42,1.0:0.42 --passes Metal3=4.0:1.2,1.5:0.42,1.5:0.42,1.0:0.42

.PHONY: lp-src lp-src-copy

# the release 1.1 copy, then the release's own patches on a copy of it
lp-src:
	$(MAKE) --no-print-directory eco1-src BUILD=$(LP_BUILD)
	$(MAKE) --no-print-directory lp-src-copy BUILD=$(LP_BUILD)
	python3 scripts/eco_design.py design.json --source $(LP_SRC) $(addprefix --extra ,$(LP_EXTRA)) \
	    --core-period $(GRADE_PERIOD) --sdc constraints/grade_133/func.sdc --out $(LP_BUILD)/design.json

# run with BUILD set to the release's folder
lp-src-copy:
	$(call stage,lp_src,$(wildcard $(BUILD)/eco1_src/rtl/*.sv) $(wildcard $(BUILD)/eco1_src/tb/*.sv) \
	    lp/series $(wildcard lp/files) $(LP_PATCHES),, \
	    rm -rf $(BUILD)/lp_src/rtl $(BUILD)/lp_src/tb && cp -r $(BUILD)/eco1_src/rtl $(BUILD)/eco1_src/tb $(BUILD)/lp_src/ && \
	    for patch in $(LP_PATCHES); do patch -d $(BUILD)/lp_src -p1 --no-backup-if-mismatch < $$patch || exit 1; done)

lp-%: lp-src
	$(MAKE) --no-print-directory $* $(LP_VARS)

# Releases 1.0, 1.1, 2.0, 2.1, 3.0, 2.2, 2.3, 2.4 and 3.1 rebuilt from this checkout, with their
# final DEFs compared against the released ones. A wrong hash must fail the
# comparison.
RELEASE_DEFS := runs/release_defs.sha256

.PHONY: releases releases-bad
releases:
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory g133-eco
	$(MAKE) --no-print-directory lp-eco
	$(MAKE) --no-print-directory deep-eco
	$(MAKE) --no-print-directory eco2
	$(MAKE) --no-print-directory b-eco
	$(MAKE) --no-print-directory c-eco
	$(MAKE) --no-print-directory deepb-eco
	sha256sum --check --strict $(RELEASE_DEFS)

releases-bad:
	@mkdir -p $(BUILD)
	sed '1s/^3749/0000/' $(RELEASE_DEFS) > $(BUILD)/release_defs_bad.sha256
	! sha256sum --check --strict $(BUILD)/release_defs_bad.sha256 > $(BUILD)/release_defs_bad.txt 2>&1
	grep -x 'build/final/final.def: FAILED' $(BUILD)/release_defs_bad.txt

# Release 2.1's own targets against release 2.0, each by the same power
# report: idle power at least a quarter lower, sustained-traffic power not
# higher, at most 697 reset-tree buffers (half of release 2.0's 1,395), and
# the BIST run still the largest load. Release 2.0's report comes first
# (make g133-power-report); run as lp-release-targets.
TARGETS_BASELINE := build/g133/final/power
RELEASE_TARGETS  := --idle-ratio-max 0.75 --traffic-ratio-max 1.0 --reset-buffers-max 697
CORNER_SLOW      := slow_1p08V_125C

.PHONY: release-targets release-targets-bad
release-targets:
	python3 scripts/release_targets.py --before $(TARGETS_BASELINE) --after $(FINAL_DIR)/power \
	    --reset-chains $(FINAL_DIR)/reset_chains/$(CORNER_SLOW).rpt $(RELEASE_TARGETS)

# release 2.0 against itself misses the idle and reset-buffer targets
release-targets-bad:
	! python3 scripts/release_targets.py --before $(TARGETS_BASELINE) --after $(TARGETS_BASELINE) \
	    --reset-chains build/g133/final/reset_chains/$(CORNER_SLOW).rpt $(RELEASE_TARGETS) > $(BUILD)/release_targets_bad.txt
	@cat $(BUILD)/release_targets_bad.txt
	grep -q '^release targets: FAILED, 2 of 4 missed$$' $(BUILD)/release_targets_bad.txt

# In CI: the bench at 7.5 ns on the release's patched RTL, with its coverage
# and mutants
.PHONY: ci-lp
ci-lp: lp-src
	signoff run signoff/vergennes_133_lp.toml --only design,bench,coverage,mutants --out $(LP_BUILD)/signoff-ci -j $(THREADS)
