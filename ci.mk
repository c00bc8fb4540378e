# Checks that run on every landing: the bench and its mutants, the ECO's bench
# and clock-switch runs, the bench at the 133 MHz grade's period, release
# 2.1's, release 2.3's and the deep-buffer derivative's patched RTL with the
# bench, its coverage and mutants, release 2.3's clock-switch runs and the
# spare-reach check's bad input, the flow through placement with its constraint checks,
# the equivalence check of the placed netlist, the early sign-off, the
# floorplan rules and the peak-load checks' bad inputs. Each step appends its result, and the last line counts them.

CI_RESULTS := $(BUILD)/ci-results.txt
CI_STEPS   := ci-model ci-bench ci-eco1 ci-g133 ci-lp ci-b ci-deep ci-place ci-equiv ci-early ci-floorplan ci-floorplan-bad ci-violations-bad ci-peak-load-bad

.PHONY: ci ci-reset $(CI_STEPS)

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
