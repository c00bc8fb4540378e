# Release 2.4: release 2.3 with the crossbar node's arbitration mended, laid
# out again from synthesis with release 2.3's settings. The patches of c/series
# go on a copy of release 2.3's patched sources, in a build folder of its own.
# Every layout target runs on it as c-TARGET, for example c-place or
# c-timing-final.

C_BUILD      := $(BUILD)/g133c
C_SRC        := $(C_BUILD)/c_src
C_PATCHES    := $(addprefix c/,$(shell cat c/series 2>/dev/null))
C_BENCH_RUNS := $(shell cat c/bench_runs 2>/dev/null)
C_RTL        := $(addprefix $(C_SRC)/,$(B_EXTRA) $(RTL_FILES))

C_VARS = $(B_VARS) BUILD=$(C_BUILD) RTL_FILES="$(C_RTL)" DESIGN_FILE=$(C_BUILD)/design.json \
    SIGNOFF_CONFIG=signoff/vergennes_133_c.toml SIGNOFF_OUT=$(C_BUILD)/signoff/vergennes_133_c \
    ROUTED_PICTURE=runs/routed_133_c.png PLACED_PICTURE=runs/placed_133_c.png \
    ARBITRATION_PATCH=c/xbar_arbitration.patch ARBITRATION_SOURCE=$(C_SRC) \
    CI_BENCH_CHECKS="$(B_CI_CHECKS) arbitration-before"

.PHONY: c-src c-src-copy

# release 2.3's copy, then the release's own patches on a copy of it
c-src:
	$(MAKE) --no-print-directory eco1-src BUILD=$(C_BUILD)
	$(MAKE) --no-print-directory lp-src-copy BUILD=$(C_BUILD)
	$(MAKE) --no-print-directory b-src-copy BUILD=$(C_BUILD)
	$(MAKE) --no-print-directory c-src-copy BUILD=$(C_BUILD)
	python3 scripts/eco_design.py design.json --source $(C_SRC) $(addprefix --extra ,$(B_EXTRA)) \
	    $(addprefix --bench-extra ,$(B_BENCH_EXTRA)) $(addprefix --bench-run ,$(B_BENCH_RUNS) $(C_BENCH_RUNS)) \
	    --core-period $(GRADE_PERIOD) --sdc constraints/grade_133_b/func.sdc --out $(C_BUILD)/design.json

# run with BUILD set to the release's folder
c-src-copy:
	$(call stage,c_src,$(wildcard $(BUILD)/b_src/rtl/*.sv) $(wildcard $(BUILD)/b_src/tb/*.sv) \
	    c/series $(wildcard c/bench_runs) $(C_PATCHES),, \
	    rm -rf $(BUILD)/c_src/rtl $(BUILD)/c_src/tb && cp -r $(BUILD)/b_src/rtl $(BUILD)/b_src/tb $(BUILD)/c_src/ && \
	    for patch in $(C_PATCHES); do patch -d $(BUILD)/c_src -p1 --no-backup-if-mismatch < $$patch || exit 1; done)

c-%: c-src
	$(MAKE) --no-print-directory $* $(C_VARS)
