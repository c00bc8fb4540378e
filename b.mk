# Release 2.3: the 133 MHz grade laid out again from synthesis, with a
# metal-programmable revision, spare-cell islands and each port-side SRAM on
# a clock OR of its own. The release 2.1 function (rtl/ with eco/series and
# lp/series) with the patches of b/series on top, applied to a copy, in a
# build folder of its own. Every layout target runs on it as b-TARGET, for
# example b-place or b-timing-final.

B_BUILD   := $(BUILD)/g133b
B_SRC     := $(B_BUILD)/b_src
B_PATCHES := $(addprefix b/,$(shell cat b/series 2>/dev/null))
B_EXTRA   := $(shell cat b/files 2>/dev/null)
B_BENCH_EXTRA := $(shell cat b/bench_files 2>/dev/null)
B_BENCH_RUNS  := $(shell cat b/bench_runs 2>/dev/null)
B_RTL     := $(addprefix $(B_SRC)/,$(B_EXTRA) $(RTL_FILES))

# The layout is release 2.1's (LP_VARS), with these changes:
# - Each port-side SRAM pin pair hangs on its switch's own macro OR, level
#   with its read-back registers on port_clk, and leads them in BIST by at
#   least SRAM_SWITCH_LEAD (flow/macro_switches.tcl). The core-side pins keep
#   release 2.1's 0.4 ns lead in every mode.
# - The revision's tie cells are kept from every repair and stand beside the
#   cell that reads each bit, whose net is routed on Metal2 alone, so that a
#   later release flips a bit on Via1 and Metal2.
# - Spare-cell islands (b/spares.mk) are placed ahead of the clock trees.
# - The hold trim leaves 0.05 ns at every end: at 0.03 ns release 2.1 read
#   0.026 ns at sign-off, and ECO 2's detours moved neighbouring ends by up
#   to 0.02 ns, so a later metal-only change needs the margin.
-include b/spares.mk
B_REVISION := *u_revision.g_bit*
# In scan shift test_mode holds every SRAM's enables low, and the kit's model
# gates each of the macro's checks on them. The SDF carries those checks
# without their conditions, so the timed shift simulation flags inputs that
# change near the SRAM clock, which the level port-side pins now meet. The
# sign-off times shift with the conditions.
B_SIM_VARS := SCAN_DISABLED_MACROS=.u_sram
B_OWN_TARGETS ?= PORT_CLOCK_INSERTION=3.5 PORT_CLOCK_SKEW=0.5 SRAM_READ_MIN=0.2 CURRENT_DENSITY_TARGET=0.75
B_LAYOUT_VARS ?= SRAM_SWITCH_LEAD=0.5 MACRO_CLOCK_FINE="sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" \
    KEEP_INSTANCES="$(B_REVISION)" REVISION_TIES="$(B_REVISION)" REVISION_BITS=16 \
    ROUTE_NET_LAYERS="$(B_REVISION) Metal2-Metal2" \
    SPARE_MIX="$(B_SPARE_MIX)" SPARE_PITCH=$(B_SPARE_PITCH) SPARE_REACH_MAX=$(B_SPARE_REACH_MAX) \
    SPARE_TIE_CELL=sg13g2_tielo SPARE_CLOCK="*u_core_clk_mux.u_mux/X" SPARE_CLOCK_PIN=CLK HOLD_TRIM_MARGIN=0.05

# Beside the bench, CI runs the clock-switch runs on the release's RTL and
# the spare-reach check's bad input.
B_CI_CHECKS := bist-hook-rtl spare-reach-bad

B_VARS = $(LP_VARS) BUILD=$(B_BUILD) SDC_DIR=constraints/grade_133_b RTL_FILES="$(B_RTL)" \
    DESIGN_FILE=$(B_BUILD)/design.json SIGNOFF_CONFIG=signoff/vergennes_133_b.toml \
    SIGNOFF_OUT=$(B_BUILD)/signoff/vergennes_133_b ROUTED_PICTURE=runs/routed_133_b.png \
    PLACED_PICTURE=runs/placed_133_b.png \
    SIGNOFF_EXTRA_CHECKS="reset-chains bist-hook-gate sram-budget power-report spare-reach spare-supply revision-layers pad-map" \
    $(B_OWN_TARGETS) $(B_LAYOUT_VARS) $(B_SIM_VARS) CI_BENCH_CHECKS="$(B_CI_CHECKS)"

.PHONY: b-src b-src-copy

# the release 2.1 copy, then the release's own patches on a copy of it
b-src:
	$(MAKE) --no-print-directory eco1-src BUILD=$(B_BUILD)
	$(MAKE) --no-print-directory lp-src-copy BUILD=$(B_BUILD)
	$(MAKE) --no-print-directory b-src-copy BUILD=$(B_BUILD)
	python3 scripts/eco_design.py design.json --source $(B_SRC) $(addprefix --extra ,$(B_EXTRA)) \
	    $(addprefix --bench-extra ,$(B_BENCH_EXTRA)) $(addprefix --bench-run ,$(B_BENCH_RUNS)) \
	    --core-period $(GRADE_PERIOD) --sdc constraints/grade_133_b/func.sdc --out $(B_BUILD)/design.json

# run with BUILD set to the release's folder
b-src-copy:
	$(call stage,b_src,$(wildcard $(BUILD)/lp_src/rtl/*.sv) $(wildcard $(BUILD)/lp_src/tb/*.sv) \
	    b/series $(wildcard b/files b/bench_files b/bench_runs) $(B_PATCHES),, \
	    rm -rf $(BUILD)/b_src/rtl $(BUILD)/b_src/tb && cp -r $(BUILD)/lp_src/rtl $(BUILD)/lp_src/tb $(BUILD)/b_src/ && \
	    for patch in $(B_PATCHES); do patch -d $(BUILD)/b_src -p1 --no-backup-if-mismatch < $$patch || exit 1; done)

b-%: b-src
	$(MAKE) --no-print-directory $* $(B_VARS)

# Pin compatibility with release 2.2: the bond-pad table of a final DEF must
# equal release 2.2's, kept in runs/ as make b-pad-map-reference wrote it
# from release 2.2's final DEF. The derivative's, on its larger die, must not.
PAD_MAP := python3 scripts/pad_map.py
PAD_REFERENCE := runs/pad_map_release_2_2.rst
.PHONY: pad-map b-pad-map-reference b-pad-map-bad
pad-map:
	@mkdir -p $(BUILD)/pad_map
	$(PAD_MAP) $(FINAL_DIR)/final.def --lef $(LEF_FILES) > $(BUILD)/pad_map/final.rst
	grep -v "^#" $(PAD_REFERENCE) | diff - $(BUILD)/pad_map/final.rst
	@echo "pad map: $$(grep -cE '^(north|east|south|west) ' $(BUILD)/pad_map/final.rst) pads equal release 2.2's"

b-pad-map-reference:
	@echo "# Generated by make b-pad-map-reference (scripts/pad_map.py) from release 2.2's final DEF" > $(PAD_REFERENCE)
	$(PAD_MAP) $(ECO2_FINAL)/final.def --lef $(LEF_FILES) >> $(PAD_REFERENCE)

b-pad-map-bad:
	@mkdir -p $(B_BUILD)/pad_map
	$(PAD_MAP) $(DEEP_BUILD)/final/final.def --lef $(LEF_FILES) > $(B_BUILD)/pad_map/release_3_0.rst
	! (grep -v "^#" $(PAD_REFERENCE) | diff -q - $(B_BUILD)/pad_map/release_3_0.rst)
