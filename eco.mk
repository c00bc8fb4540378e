# ECO 1 on the routed database of release 1.0. The released RTL, bench and
# layout scripts stay as they are; the patches in eco/ are applied to a copy
# of rtl/ and tb/, whose synthesis is only the reference for equivalence.

ECO1_SRC     := $(BUILD)/eco1_src
ECO1_PATCHES := $(addprefix eco/,$(shell cat eco/series))
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_NETLIST := $(BUILD)/eco1_synth/$(TOP).v
ECO1_FINAL   := $(BUILD)/eco1_final

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-paths

# patched copy of the sources and the design file that names it
eco1-src:
	$(call stage,eco1_src,$(wildcard rtl/*.sv) $(wildcard tb/*.sv) design.json eco/series $(ECO1_PATCHES) \
	    scripts/eco_design.py,, \
	    rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb && cp -r rtl tb $(ECO1_SRC)/ && \
	    for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done && \
	    python3 scripts/eco_design.py design.json --source $(ECO1_SRC) --out $(ECO1_SRC)/design.json)

# synthesis of the patched RTL, the reference for equivalence
eco1-synth: eco1-src
	$(call stage,eco1_synth,$(ECO1_RTL) $(SDC_FILES) tools/synth.tcl $(SLOW_LIBS),$(ROUTE_DEPTH), \
	    RTL_FILES="$(ECO1_RTL)" SYNTH_OUT=$(BUILD)/eco1_synth SYNTH_SDC=$(SDC_DIR)/func.sdc $(SYNTH_COMMAND) && \
	    $(call count_logic_cells,$(ECO1_NETLIST),$(BUILD)/eco1_synth/cell_count.txt) && \
	    cat $(BUILD)/eco1_synth/cell_count.txt)

# the netlist change on the released routed database
eco1: eco
	$(call stage,eco1_final,$(BUILD)/final/final.odb $(SDC_FILES) flow/config.mk flow/load.tcl flow/eco1.tcl \
	    flow/checks.tcl,, \
	    $(call LAYOUT_ENV,eco1_final) START_DB=$(BUILD)/final/final.odb CLOCK_TREE_BUILT=1 \
	    $(LAYOUT_COMMAND) flow/eco1.tcl)

# seal ring, merge and fill as for the release
eco1-gds: eco1
	$(call stage,eco1_gds,$(ECO1_FINAL)/final.def scripts/merge_gds.py scripts/fill_gds.py $(CELL_GDS) $(LEF_FILES),, \
	    die=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(ECO1_FINAL)/final.def) && \
	    PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	        -rd width=$$die -rd height=$$die -rd output=$(BUILD)/eco1_gds/sealring.gds && \
	    $(PYTHON_EXE) scripts/merge_gds.py --def $(ECO1_FINAL)/final.def --lef $(LEF_FILES) --gds $(CELL_GDS) \
	        --map $(PLATFORM_DIR)/sg13g2.map --seal $(BUILD)/eco1_gds/sealring.gds --out $(BUILD)/eco1_gds/merged.gds && \
	    $(PYTHON_EXE) scripts/fill_gds.py --gds $(BUILD)/eco1_gds/merged.gds --out $(ECO1_FINAL)/$(TOP).gds \
	        --keep-out-cells $(FILL_KEEP_OUT))

# the worst paths through the new gates, at each corner, on the extraction of
# timing-final, which runs first
ECO1_PINS := eco1_ack_select/A0 eco1_ack_select/A1 eco1_ack_select/S
eco1-paths: eco1
	$(MAKE) --no-print-directory timing-final FINAL_DIR=$(ECO1_FINAL)
	@for corner in $(CORNERS); do \
	    case $$corner in slow*) libs="$(SLOW_LIBS)";; fast*) libs="$(FAST_LIBS)";; *) libs="$(TYP_LIBS)";; esac; \
	    START_DB=$(ECO1_FINAL)/final.odb MODE_SDC=$(SDC_DIR)/func.sdc CLOCK_TREE_BUILT=1 SLOW_LIBS="$$libs" \
	        TIMING_CORNER=$$corner TIMING_OUT=$(ECO1_FINAL)/timing THROUGH_PINS="$(ECO1_PINS)" \
	        $(LAYOUT_COMMAND) flow/report_through.tcl > $(ECO1_FINAL)/timing/through_$$corner.rpt 2>&1 \
	        || { tail $(ECO1_FINAL)/timing/through_$$corner.rpt; exit 1; }; \
	    echo "eco1-paths: $(ECO1_FINAL)/timing/through_$$corner.rpt"; \
	done

# The ECO's whole sign-off: the sign-off command on its configuration, the
# hand-off views, and the own checks on the ECO's final layout, its netlist and
# the patched sources. SIGNOFF_FLAGS may add --record.
ECO1_SIGNOFF_OUT := $(BUILD)/signoff/vergennes_eco1
ECO1_HANDOFF     := $(BUILD)/handoff_eco1
ECO1_VARS = FINAL_DIR=$(ECO1_FINAL) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) HANDOFF=$(ECO1_HANDOFF) \
    SIM_DIR=$(BUILD)/sim_eco1 DESIGN_FILE=$(ECO1_SRC)/design.json FLOORPLAN_DEF=$(ECO1_FINAL)/final.def
ECO1_CHECKS := clock-report current-density check-floorplan sim eco1-hooks eco1-hooks-release

.PHONY: eco1-signoff
eco1-signoff: eco1-gds eco1-synth
	@status=0; \
	signoff run signoff/vergennes_eco1.toml -j $(THREADS) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory handoff $(ECO1_VARS) || status=1; \
	for check in $(ECO1_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO1_VARS) || { echo "eco1-signoff: $$check FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory xcheck $(ECO1_VARS) NETLIST=$(ECO1_HANDOFF)/$(TOP).v || { echo "eco1-signoff: xcheck FAILED"; status=1; }; \
	$(MAKE) --no-print-directory gate-bist $(ECO1_VARS) NETLIST=$(ECO1_HANDOFF)/$(TOP).v || { echo "eco1-signoff: gate-bist FAILED"; status=1; }; \
	$(MAKE) --no-print-directory scan-shift $(ECO1_VARS) SCAN_NETLIST=$(ECO1_HANDOFF)/$(TOP).v || { echo "eco1-signoff: scan-shift FAILED"; status=1; }; \
	$(MAKE) --no-print-directory eco1-hooks-gate || { echo "eco1-signoff: eco1-hooks-gate FAILED"; status=1; }; \
	if [ $$status = 0 ]; then echo "eco1-signoff: every check passed"; else echo "eco1-signoff: FAILED"; fi; \
	exit $$status

# The BIST runs that hold or watch the clock switches, on the patched RTL and
# on the ECO's final netlist, with the patched bench. On the released RTL the
# late switch-back must fail: the fabric is released while one switch is
# still off port_clk.
.PHONY: eco1-hooks eco1-hooks-gate eco1-hooks-release
eco1-hooks: eco1-src
	$(MAKE) --no-print-directory bist-hook-rtl $(ECO1_VARS) LATE_ACK_RTL="$(ECO1_RTL)"

eco1-hooks-gate: eco1-src
	$(MAKE) --no-print-directory bist-hook-gate $(ECO1_VARS) NETLIST=$(ECO1_HANDOFF)/$(TOP).v

eco1-hooks-release: eco1-src
	! $(MAKE) --no-print-directory bist-late-ack-rtl $(ECO1_VARS) LATE_ACK_RTL="$(RTL_FILES)"
	tail -n 1 $(BUILD)/sim_eco1/late_ack/rtl/bist_late_ack.log | grep -q -x 'BENCH FAIL'
	grep -m 1 'CHECK FAILED.*fabric hold fell at' $(BUILD)/sim_eco1/late_ack/rtl/bist_late_ack.log
