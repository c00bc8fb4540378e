# Checks that run on every landing. Each step appends its result, and the last line counts them.

CI_RESULTS := $(BUILD)/ci-results.txt

# Parts that ship, by make prefix. Each has its bench step ci-PART and the
# layout steps ci-STEP-PART, which run release 1.0's steps as PART-ci-STEP on
# the part's own patched RTL, constraints, layout settings and sign-off
# configuration.
SHIPPING_PARTS := c deepb
PART_STEPS     := place equiv early floorplan
PART_CI_STEPS  := $(foreach part,$(SHIPPING_PARTS),ci-$(part) $(foreach step,$(PART_STEPS),ci-$(step)-$(part)))

CI_STEPS := ci-model ci-bench ci-eco1 ci-g133 ci-lp ci-place ci-equiv ci-early ci-floorplan $(PART_CI_STEPS) \
    ci-floorplan-bad ci-violations-bad ci-peak-load-bad

.PHONY: ci ci-reset ci-part-bench $(CI_STEPS)

ci: ci-reset
	@status=0; for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then echo "PASS $$step" >> $(CI_RESULTS); \
	    else echo "FAIL $$step" >> $(CI_RESULTS); status=1; fi; \
	done; \
	cat $(CI_RESULTS); \
	echo "$$(grep -c ^PASS $(CI_RESULTS)) passed, $$(grep -c ^FAIL $(CI_RESULTS)) failed"; \
	exit $$status

ci-reset:
	@mkdir -p $(BUILD) && rm -f $(CI_RESULTS)

# reference model
ci-model:
	python3 -m pytest -q tests

# the bench on the RTL, with its coverage and mutants
ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j $(THREADS)

# ECO 1: its bench on the patched sources, and the clock-switch runs on the
# patched and the released RTL
ci-eco1: eco1-src
	signoff run signoff/vergennes_eco1.toml --only design,bench --out $(BUILD)/signoff-ci-eco1 -j $(THREADS)
	$(MAKE) --no-print-directory eco1-hooks eco1-hooks-release

# the flow through placement fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply
ci-place: place

ci-equiv: place
	mkdir -p $(BUILD)/equiv
	SYNTH_STAGES=$(BUILD)/synth/stages $(EQUIV_COMMAND) $(BUILD)/place/placed.odb $(BUILD)/equiv/ci

ci-early: early

ci-floorplan: check-floorplan

ci-floorplan-bad: check-floorplan-bad

# each part's steps, with its settings
$(addprefix ci-,$(SHIPPING_PARTS)): ci-%:
	$(MAKE) --no-print-directory $*-ci-part-bench

$(addprefix ci-place-,$(SHIPPING_PARTS)): ci-place-%:
	$(MAKE) --no-print-directory $*-ci-place

$(addprefix ci-equiv-,$(SHIPPING_PARTS)): ci-equiv-%:
	$(MAKE) --no-print-directory $*-ci-equiv

$(addprefix ci-early-,$(SHIPPING_PARTS)): ci-early-%:
	$(MAKE) --no-print-directory $*-ci-early

$(addprefix ci-floorplan-,$(SHIPPING_PARTS)): ci-floorplan-%:
	$(MAKE) --no-print-directory $*-ci-floorplan

# A part's bench on its patched RTL with coverage and mutants, then the
# bench-side checks that its make include lists in CI_BENCH_CHECKS
CI_BENCH_CHECKS ?=
ci-part-bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j $(THREADS)
	$(if $(strip $(CI_BENCH_CHECKS)),$(MAKE) --no-print-directory $(CI_BENCH_CHECKS))

ci-violations-bad:
	@mkdir -p $(SIM_DIR)
	$(MAKE) --no-print-directory timed-violations-bad timed-violations-bad-macros

# Murphi models of the link, outside CI (Debian package rumur)
.PHONY: model
model:
	formal/run.sh

# the peak-load checks on their bad inputs, which need no layout
.PHONY: ci-peak-load-bad
ci-peak-load-bad:
	$(MAKE) --no-print-directory current-density-bad
