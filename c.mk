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
    ROUTED_PICTURE=runs/routed_133_c.png PLACED_PICTURE=runs/placed_133_c.png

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

# Both arbitration runs must fail, by the bench's own verdict, on release 2.3's
# node: the part's RTL with c/xbar_arbitration.patch taken off again, in a copy.
# C_BEFORE_RTL names the RTL folder that the runs take in place of the part's.
C_BEFORE     := $(C_BUILD)/arbitration_before
C_BEFORE_RTL := $(C_BEFORE)/rtl

.PHONY: c-arbitration-before

c-arbitration-before: c-src
	rm -rf $(C_BEFORE) && mkdir -p $(C_BEFORE) && cp -r $(C_SRC)/rtl $(C_BEFORE)/
	patch -d $(C_BEFORE) -R -p1 --no-backup-if-mismatch < c/xbar_arbitration.patch
	{ printf '%s\n' $(KIT_VERILOG); python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("\n".join(design["files"] + design["bench"]["files"]))' $(C_BUILD)/design.json; } \
	    | sed 's|^$(C_SRC)/rtl/|$(C_BEFORE_RTL)/|' > $(C_BEFORE)/files.f
	! SIM_TIMEOUT=120 $(call bench_run,rtl,vergennes_tb,$(C_BEFORE)/files.f,$(C_BEFORE)/runs, \
	    --run +test=arbitration_priority --run +test=arbitration_round_robin --period $(GRADE_PERIOD))
	@$(call failed_by_bench,$(C_BEFORE)/runs/arbitration_priority.log)
	@$(call failed_by_bench,$(C_BEFORE)/runs/arbitration_round_robin.log)

# In CI: the bench at 7.5 ns on the release's patched RTL, with its coverage
# and mutants, the clock-switch runs on it, the spare-reach check's bad input,
# and the arbitration runs on the sources without the mend
.PHONY: ci-c
ci-c: c-src
	signoff run signoff/vergennes_133_c.toml --only design,bench,coverage,mutants --out $(C_BUILD)/signoff-ci -j $(THREADS)
	$(MAKE) --no-print-directory c-bist-hook-rtl c-spare-reach-bad c-arbitration-before
