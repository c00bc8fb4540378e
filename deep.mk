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

# Core side for 52% utilization at placement, as the floorplan check counts
# it. The plan's estimate of 0.90 mm2 of cells gave 2220 um, and the first
# placement at that side read 0.947 mm2 of cells and 1.659 mm2 of macros
# (four 1024x32 ingress and four 512x32 egress buffers), 52.8%. Those
# 2.606 mm2 at 52% need 5.01 mm2, 2238 um a side.
DEEP_CORE_SIDE ?= 2238

# Release 2.1's layout settings, both SRAM masters and the derivative's core.
# The 1024-word read takes 7.8 ns at the slow corner with its derate, so the
# SRAM clock pins lead their read-back registers, as in release 2.1, but only
# where a read needs it (MACRO_CLOCK_LEADS below).
# The reset trees look for a bypass mux behind the buffers on a source's own
# net. The hold trim keeps 0.05 ns at every end: at its floor of 0.03 ns,
# release 2.1 read 0.026 ns at sign-off, which leaves a later ECO nothing.
# SRAM clock lead by macro port, from deep-1's read paths at the slow corner
# (make deep-sram-budget):
# - Ingress port B, the core-side read of normal operation, keeps 0.4 ns: its
#   reads kept 0.419 to 0.487 ns with 0.41 to 0.46 ns of routed lead.
# - Ingress port A is written on port_clk in normal operation, and read at
#   core speed only in BIST, through its clock switch. Its lead there is also
#   a port_clk offset in normal operation, so it is sized for the BIST read
#   alone: placement's 0.4 ns came out as 0.50 to 0.54 ns routed (reads of
#   0.494 to 0.532 ns), so 0.28 ns aims at about 0.4 ns routed.
# - The egress macros' 512-word reads kept 1.30 to 1.40 ns with 0.42 to
#   0.51 ns of lead, on both ports and in every mode, so they need none.
DEEP_CLOCK_LEADS ?= $(DEEP_SRAM):A=0.28 $(DEEP_SRAM):B=0.4 $(SRAM):A=0 $(SRAM):B=0

# The derivative's own targets, checked on its final layout: port_clk skew
# at most 0.50 ns over every sink (the specification's limit is 0.6 ns),
# every core_clk read at least 0.3 ns of setup at the slow corner, and supply
# current at the peak load at most 0.75 of half the LEF limit everywhere.
DEEP_OWN_TARGETS ?= PORT_CLOCK_SKEW=0.50 SRAM_READ_MIN=0.3 CURRENT_DENSITY_TARGET=0.75

# Delay steps are 0.13 ns, so a switch group levelled by rounding came out
# up to half a step early, and a lead up to half a step long: port 0's
# ingress switch went one step early in deep-2, and its A pin became the
# earliest port_clk sink. The switch groups round up, and a lead's last
# buffer takes the size that brings it nearest its target.
DEEP_LAYOUT_VARS ?= SRAMS="$(SRAM) $(DEEP_SRAM)" CORE_SIDE=$(DEEP_CORE_SIDE) MACRO_CLOCK_LEADS="$(DEEP_CLOCK_LEADS)" $(DEEP_OWN_TARGETS) \
    CLOCK_SWITCHES_LEVEL_UP=1 MACRO_CLOCK_FINE="sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" \
    RESET_TREE_SOURCES="$(GRADE_RESET_SOURCES)" RESET_TREE_PACKED=1 RESET_CHAINS_REQUIRE_TREES=1 \
    PLACE_AREA_RECOVERY=1 CORE_TAP_BALANCE=1 CLOCK_GATES_BY_SINKS=1 MACRO_CLOCK_LEAD=0.4 MACRO_CLOCK_FANOUT=8 \
    REPAIR_AREA_RECOVERY=0.3 ECO_EXTRACTED=1 HOLD_TRIM=1 HOLD_TRIM_MARGIN=0.05 RESET_TREE_BYPASS_SEARCH=1 \
    FILL_OPTIONS="$(LP_FILL)" QUEUE_HEAD_SAMPLERS= \
    PLACED_PICTURE=runs/placed_deep.png ROUTED_PICTURE=runs/routed_deep.png \
    SIGNOFF_EXTRA_CHECKS="reset-chains bist-hook-gate sram-budget power-report gate-probe-rtl gate-probe-mutants" \
    SRAM_BIST_POWER_BY="$(SRAM)=8.27 $(DEEP_SRAM)=10.86"

# Beside the bench, CI runs the gate probe on the derivative's RTL and its
# mutants.
DEEP_CI_CHECKS := gate-probe-rtl gate-probe-mutants

DEEP_VARS = BUILD=$(DEEP_BUILD) SDC_DIR=constraints RTL_FILES="$(DEEP_RTL)" \
    DESIGN_FILE=$(DEEP_BUILD)/design.json SIGNOFF_CONFIG=signoff/vergennes_deep.toml \
    SIGNOFF_OUT=$(DEEP_BUILD)/signoff/vergennes_deep $(DEEP_LAYOUT_VARS) CI_BENCH_CHECKS="$(DEEP_CI_CHECKS)"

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
