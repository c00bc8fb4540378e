# Release 2.0, the 133 MHz grade: the release 1.1 function (rtl/ with the
# patches of eco/series) laid out again from synthesis with the core clock
# at 7.5 ns, in a build folder of its own. Every layout target of the release
# runs on it as g133-TARGET, for example g133-place or g133-timing-final.

GRADE_BUILD := $(BUILD)/g133
GRADE_RTL   := $(addprefix $(GRADE_BUILD)/eco1_src/,$(RTL_FILES))
GRADE_PERIOD := 7.5

# The fabric, core-register, counter and synchronizer resets are built as
# trees. The SRAM clock pins lead their read-back registers by 0.4 ns.
GRADE_RESET_SOURCES := u_rst_n_pad u_core.u_core_rst_sync.stage2 u_core.u_port_rst_sync.stage2 u_core.u_spi_rst_sync.stage2 \
    u_core.u_resets.core_regs_rst_q u_core.u_resets.counters_rst_q u_core.u_resets.fabric_core_rst_q \
    u_core.u_resets.fabric_port_rst_q

GRADE_VARS = BUILD=$(GRADE_BUILD) SDC_DIR=constraints/grade_133 RTL_FILES="$(GRADE_RTL)" \
    DESIGN_FILE=$(GRADE_BUILD)/design.json SIGNOFF_CONFIG=signoff/vergennes_133.toml \
    SIGNOFF_OUT=$(GRADE_BUILD)/signoff/vergennes_133 \
    RESET_TREE_SOURCES="$(GRADE_RESET_SOURCES)" MACRO_CLOCK_LEAD=0.4 ECO_EXTRACTED=1 \
    RESET_CHAINS_REQUIRE_TREES=1 ROUTED_PICTURE=runs/routed_133.png SIGNOFF_EXTRA_CHECKS="reset-chains bist-hook-gate"

.PHONY: g133-src

# the patched copy of the sources, and its design file at the grade's period
g133-src:
	$(MAKE) --no-print-directory eco1-src BUILD=$(GRADE_BUILD)
	python3 scripts/eco_design.py design.json --source $(GRADE_BUILD)/eco1_src --core-period $(GRADE_PERIOD) \
	    --sdc constraints/grade_133/func.sdc --out $(GRADE_BUILD)/design.json

g133-%: g133-src
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

# The grade's whole sign-off (g133-signoff) runs the release's, with the reset
# survey, which must find only trees, and the clock-switch runs on the final
# netlist. The sign-off command's record is written with SIGNOFF_FLAGS=--record.

# In CI: the released bench at the grade's period
.PHONY: ci-g133
ci-g133: g133-src
	signoff run signoff/vergennes_133.toml --only design,bench --out $(GRADE_BUILD)/signoff-ci -j $(THREADS)
