# Release 3.1: release 3.0 with the crossbar node's arbitration mended, laid
# out again from synthesis in release 3.0's outline with its settings. The
# patches of deep_b/series go on a copy of release 3.0's patched sources, in a
# build folder of its own. Every layout target runs on it as deepb-TARGET, for
# example deepb-place or deepb-timing-final.

DEEPB_BUILD      := $(BUILD)/deepb
DEEPB_SRC        := $(DEEPB_BUILD)/deepb_src
DEEPB_PATCHES    := $(addprefix deep_b/,$(shell cat deep_b/series 2>/dev/null))
DEEPB_BENCH_RUNS := $(shell cat deep_b/bench_runs 2>/dev/null)
DEEPB_RTL        := $(addprefix $(DEEPB_SRC)/,$(DEEP_EXTRA) $(RTL_FILES))

# Release 3.0's settings, and one more step for a switch group that the
# rounding up left more than half a step below the others. On the first layout,
# port 2's ingress switch group took 5 delay steps where the others took 6 and
# ended 0.05 to 0.10 ns below them at placement. Its A_CLK pin, which leads
# the group's registers, was then the earliest port_clk sink at 2.730 ns, 0.093
# ns ahead of the next, for 0.510 ns of skew against the own 0.50 ns. A shorter
# ingress A lead on every port (0.24 ns) took port 2's A read to 0.294 ns,
# under the own floor of 0.3 ns.
# The routed ECO also mends slew with a 10% margin, the test inputs' nets
# included: on deepb-3 an inverter of the test_mode tree drove the test enables
# of port 2's and port 3's clock switches (SCE) at 2.557 ns at the slow corner
# in the sign-off, over the 2.507 ns limit.
DEEPB_VARS = $(DEEP_VARS) BUILD=$(DEEPB_BUILD) RTL_FILES="$(DEEPB_RTL)" DESIGN_FILE=$(DEEPB_BUILD)/design.json \
    SIGNOFF_CONFIG=signoff/vergennes_deep_b.toml SIGNOFF_OUT=$(DEEPB_BUILD)/signoff/vergennes_deep_b \
    PLACED_PICTURE=runs/placed_deep_b.png ROUTED_PICTURE=runs/routed_deep_b.png CLOCK_SWITCHES_TO_LATEST=1 \
    ECO_SLEW_MARGIN=10 ARBITRATION_PATCH=deep_b/xbar_arbitration.patch ARBITRATION_SOURCE=$(DEEPB_SRC) \
    CI_BENCH_CHECKS="$(DEEP_CI_CHECKS) arbitration-before"

.PHONY: deepb-src deepb-src-copy

# release 3.0's copy, then the release's own patches on a copy of it
deepb-src:
	$(MAKE) --no-print-directory eco1-src BUILD=$(DEEPB_BUILD)
	$(MAKE) --no-print-directory lp-src-copy BUILD=$(DEEPB_BUILD)
	$(MAKE) --no-print-directory deep-src-copy BUILD=$(DEEPB_BUILD)
	$(MAKE) --no-print-directory deepb-src-copy BUILD=$(DEEPB_BUILD)
	python3 scripts/eco_design.py design.json --source $(DEEPB_SRC) $(addprefix --extra ,$(DEEP_EXTRA)) \
	    $(addprefix --bench-extra ,$(DEEP_BENCH_EXTRA)) $(addprefix --bench-run ,$(DEEP_BENCH_RUNS) $(DEEPB_BENCH_RUNS)) \
	    --macro $(DEEP_SRAM) --bench-data tests/cases/bist_image_deep.hex \
	    --sdc constraints/func.sdc --out $(DEEPB_BUILD)/design.json

# run with BUILD set to the release's folder
deepb-src-copy:
	$(call stage,deepb_src,$(wildcard $(BUILD)/deep_src/rtl/*.sv) $(wildcard $(BUILD)/deep_src/tb/*.sv) \
	    deep_b/series $(wildcard deep_b/bench_runs) $(DEEPB_PATCHES),, \
	    rm -rf $(BUILD)/deepb_src/rtl $(BUILD)/deepb_src/tb && cp -r $(BUILD)/deep_src/rtl $(BUILD)/deep_src/tb $(BUILD)/deepb_src/ && \
	    for patch in $(DEEPB_PATCHES); do patch -d $(BUILD)/deepb_src -p1 --no-backup-if-mismatch < $$patch || exit 1; done)

deepb-%: deepb-src
	$(MAKE) --no-print-directory $* $(DEEPB_VARS)
