# Vergennes-SW build. Synthesis and layout stages write into build/; a stage
# reruns only when the content of its inputs or settings changes.

SHELL   := /bin/bash
TOP     := vergennes
BUILD   ?= build
THREADS ?= 8

include flow/config.mk
include tools/tools.mk

RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ROUTE_DEPTH ?=
MODES       := func shift bist

# SRAM masters; a layout with more than one kind lists them all in SRAMS
KIT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM      := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAMS     ?= $(SRAM)
sram_views = $(foreach sram,$(SRAMS),$(KIT_SRAM)/$(1)/$(sram)$(2))
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(call sram_views,lib,_slow_1p08V_125C.lib)
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $(call sram_views,lib,_fast_1p32V_m55C.lib)
TECH_LEF  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SRAM_LEFS := $(call sram_views,lef,.lef)
LEF_FILES := $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
             $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(SRAM_LEFS)

# Constraints of each mode. A speed grade keeps its own mode files in a
# folder of its own, which read the release's.
SDC_DIR   ?= constraints
SDC_FILES := $(sort $(wildcard constraints/*.sdc $(SDC_DIR)/*.sdc)) /opt/signoff/sdc.tcl
# The layout always starts from synthesis. The own checks set NETLIST to the
# final netlist, which must not reach the layout stages' inputs, or a check
# that needs the final timing would lay the chip out again from it.
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
NETLIST   := $(SYNTH_NETLIST)
# the final layout that the own checks and the hand-off read
FINAL_DIR ?= $(BUILD)/final
PYTHON_EXE ?= python3

export PROJECT_ROOT := $(CURDIR)
export SDC_DIR RESET_TREE_SOURCES RESET_TREE_PACKED RESET_TREE_BYPASS_SEARCH PLACE_AREA_RECOVERY REPAIR_AREA_RECOVERY MACRO_CLOCK_FANOUT CORE_TAP_BALANCE CLOCK_GATES_BY_SINKS CLOCK_SWITCHES_LEVEL_UP MACRO_CLOCK_FINE MACRO_CLOCK_LEAD MACRO_CLOCK_LEADS SRAM_SWITCH_LEAD KEEP_INSTANCES SPARE_MIX SPARE_PITCH SPARE_TIE_CELL SPARE_CLOCK SPARE_CLOCK_PIN REVISION_TIES REVISION_BITS ROUTE_NET_LAYERS NET_LAYERS_HOOK THREADS TOP SLOW_LIBS FAST_LIBS TECH_LEF LEF_FILES RTL_FILES ROUTE_DEPTH

# stage NAME, INPUT FILES, SETTINGS, COMMAND
# The stage is skipped when its inputs and settings hash to the value stored
# by its last good run. A failed run removes the hash, so it runs again.
define stage
	@mkdir -p $(BUILD)/$(1)
	@sum=$$( { sha256sum $(sort $(2)) | cut -c1-64; echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(BUILD)/$(1)/inputs.sha256 ] && [ "$$(cat $(BUILD)/$(1)/inputs.sha256)" = "$$sum" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(BUILD)/$(1)/inputs.sha256; start=$$SECONDS; \
	    if ! ( $(4) ) > $(BUILD)/$(1)/$(1).log 2>&1; then \
	        tail -30 $(BUILD)/$(1)/$(1).log; echo "$(1): FAILED, see $(BUILD)/$(1)/$(1).log"; exit 1; \
	    fi; \
	    echo "$$sum" > $(BUILD)/$(1)/inputs.sha256; \
	    echo "$(1): done in $$((SECONDS - start)) s"; \
	fi
endef

.PHONY: all synth floorplan grid place scan spares cts route eco gds signoff handoff timing-final hold-paths sram-budget sram-budget-bad reset-chains picture-routed current-density current-density-bad clock-report clock-report-extract clock-report-bad timing early check-floorplan check-floorplan-bad picture clean-layout

all: gds clock-report check-floorplan

# synthesis
synth:
	$(call stage,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SLOW_LIBS),$(RTL_FILES) $(ROUTE_DEPTH), \
	    SYNTH_OUT=$(BUILD)/synth SYNTH_SDC=$(SDC_DIR)/func.sdc $(SYNTH_COMMAND) && \
	    $(call count_logic_cells,$(SYNTH_NETLIST),$(BUILD)/synth/cell_count.txt) && \
	    cat $(BUILD)/synth/cell_count.txt)

# layout stages, each from the database of the one before
LAYOUT_ENV = NETLIST=$(SYNTH_NETLIST) MODE_SDC=$(SDC_DIR)/func.sdc STAGE_OUT=$(BUILD)/$(1)

floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) $(SDC_FILES) flow/config.mk flow/load.tcl flow/floorplan.tcl \
	    flow/scan_replace.tcl flow/checks.tcl $(LEF_FILES),, \
	    $(call LAYOUT_ENV,floorplan) START_DB= $(LAYOUT_COMMAND) flow/floorplan.tcl)

grid: floorplan
	$(call stage,grid,$(BUILD)/floorplan/floorplan.odb $(SDC_FILES) flow/config.mk flow/load.tcl flow/pdn.tcl \
	    flow/checks.tcl,, \
	    $(call LAYOUT_ENV,grid) START_DB=$(BUILD)/floorplan/floorplan.odb $(LAYOUT_COMMAND) flow/pdn.tcl)

# PLACE_AREA_RECOVERY=1 shares tie cells among up to eight loads and takes
# the buffers off constant nets. Release 2.1 sets it; the earlier releases
# leave it unset and place exactly as before.
PLACE_AREA_RECOVERY ?=

place: grid
	$(call stage,place,$(BUILD)/grid/grid.odb $(SDC_FILES) flow/config.mk flow/load.tcl flow/place.tcl \
	    flow/reset_trees.tcl flow/checks.tcl$(if $(PLACE_AREA_RECOVERY), flow/share_ties.tcl),$(RESET_TREE_SOURCES)$(if $(RESET_TREE_PACKED), packed)$(if $(RESET_TREE_BYPASS_SEARCH), bypass-search)$(if $(PLACE_AREA_RECOVERY), ties)$(if $(KEEP_INSTANCES), keep-$(KEEP_INSTANCES)), \
	    $(call LAYOUT_ENV,place) START_DB=$(BUILD)/grid/grid.odb $(LAYOUT_COMMAND) flow/place.tcl)

# scan chains by placement; the chain list is left in build/scan/chains.txt
scan: place
	$(call stage,scan,$(BUILD)/place/placed.odb $(SDC_FILES) flow/config.mk flow/load.tcl flow/scan_stitch.tcl \
	    flow/checks.tcl,, \
	    $(call LAYOUT_ENV,scan) START_DB=$(BUILD)/place/placed.odb $(LAYOUT_COMMAND) flow/scan_stitch.tcl)

# Spare-cell islands and the revision's tie cells, where the layout has them
# (SPARE_MIX, SPARE_PITCH and REVISION_TIES), placed ahead of the trees
SPARE_MIX ?=
CTS_START := $(if $(SPARE_MIX),$(BUILD)/spares/spares.odb,$(BUILD)/scan/scan.odb)
spares: scan
	$(call stage,spares,$(BUILD)/scan/scan.odb $(SDC_FILES) flow/config.mk flow/load.tcl flow/spares.tcl \
	    flow/checks.tcl,$(SPARE_MIX) $(SPARE_PITCH) $(SPARE_TIE_CELL) $(SPARE_CLOCK) $(SPARE_CLOCK_PIN) $(REVISION_TIES) $(REVISION_BITS), \
	    $(call LAYOUT_ENV,spares) START_DB=$(BUILD)/scan/scan.odb $(LAYOUT_COMMAND) flow/spares.tcl)

# clock trees, then setup and hold repair with the trees' latencies
# CORE_TAP_BALANCE=1 levels the core clock's taps as the port clock's are,
# and CLOCK_GATES_BY_SINKS=1 moves the register groups' clock gates to their
# registers and balances through them.
CORE_TAP_BALANCE     ?=
CLOCK_GATES_BY_SINKS ?=
CTS_OPTIONS = $(if $(CLOCK_SWITCHES_LEVEL_UP), switches-up)$(if $(CLOCK_SWITCHES_TO_LATEST), switches-to-latest)$(if $(MACRO_CLOCK_FINE), lead-sizes-$(MACRO_CLOCK_FINE))$(if $(CORE_TAP_BALANCE), core-taps)$(if $(CLOCK_GATES_BY_SINKS), gates)$(if $(MACRO_CLOCK_FANOUT), lead-fanout)$(if $(REPAIR_AREA_RECOVERY), recover-$(REPAIR_AREA_RECOVERY))
cts: $(if $(SPARE_MIX),spares,scan)
	$(call stage,cts,$(CTS_START) $(SDC_FILES) flow/config.mk flow/load.tcl flow/clock_tree.tcl \
	    flow/macro_clocks.tcl flow/scenes.tcl flow/repair_timing.tcl flow/checks.tcl$(if $(CLOCK_GATES_BY_SINKS), flow/gate_levels.tcl)$(if $(SRAM_SWITCH_LEAD), flow/macro_switches.tcl),$(MACRO_CLOCK_LEAD)$(CTS_OPTIONS)$(if $(MACRO_CLOCK_LEADS), leads-$(MACRO_CLOCK_LEADS))$(if $(SRAM_SWITCH_LEAD), switch-lead-$(SRAM_SWITCH_LEAD)), \
	    $(call LAYOUT_ENV,cts) START_DB=$(CTS_START) $(LAYOUT_COMMAND) flow/clock_tree.tcl && \
	    $(call LAYOUT_ENV,cts) START_DB=$(BUILD)/cts/tree.odb CLOCK_TREE_BUILT=1 $(LAYOUT_COMMAND) flow/repair_timing.tcl)

# global and detailed route with fillers
route: cts
	$(call stage,route,$(BUILD)/cts/cts.odb $(SDC_FILES) flow/config.mk flow/load.tcl flow/scenes.tcl flow/route.tcl \
	    flow/checks.tcl$(if $(ROUTE_NET_LAYERS), $(NET_LAYERS_HOOK)),$(if $(ROUTE_NET_LAYERS), layers-$(ROUTE_NET_LAYERS)), \
	    $(call LAYOUT_ENV,route) START_DB=$(BUILD)/cts/cts.odb CLOCK_TREE_BUILT=1 $(LAYOUT_COMMAND) flow/route.tcl)

# Timing ECO on the routed database, the final layout. ECO_EXTRACTED=1 times
# the repair on OpenROAD's extraction of the routed DEF instead of the
# router's own.
ECO_EXTRACTED ?=
ECO_SCRIPT    := $(if $(ECO_EXTRACTED),flow/eco_extracted.tcl,flow/eco.tcl)
ECO_EXTRACT    = $(if $(ECO_EXTRACTED),EXTRACT_DEF=$(BUILD)/route/routed.def EXTRACT_SPEF=$(BUILD)/final/routed.spef \
                     openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl && ,)

# HOLD_TRIM=1 then removes the hold buffers that a fresh extraction of the
# repaired layout shows to be spare (flow/hold_trim.tcl).
HOLD_TRIM ?=
HOLD_TRIM_STEP = $(if $(HOLD_TRIM), && EXTRACT_DEF=$(BUILD)/final/final.def EXTRACT_SPEF=$(BUILD)/final/repaired.spef \
                     openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl && \
                     $(call LAYOUT_ENV,final) START_DB=$(BUILD)/final/final.odb CLOCK_TREE_BUILT=1 \
                     EXTRACTED_SPEF=$(BUILD)/final/repaired.spef $(LAYOUT_COMMAND) flow/hold_trim.tcl)

eco: route
	$(call stage,final,$(BUILD)/route/routed.odb $(SDC_FILES) flow/config.mk flow/load.tcl flow/scenes.tcl $(ECO_SCRIPT) \
	    flow/checks.tcl$(if $(HOLD_TRIM), flow/hold_trim.tcl),$(ECO_EXTRACTED)$(if $(ECO_SLEW_MARGIN), slew-$(ECO_SLEW_MARGIN))$(if $(HOLD_TRIM), trim)$(if $(filter-out 0.03,$(HOLD_TRIM_MARGIN)), margin-$(HOLD_TRIM_MARGIN)), \
	    $(ECO_EXTRACT) $(call LAYOUT_ENV,final) START_DB=$(BUILD)/route/routed.odb CLOCK_TREE_BUILT=1 \
	    EXTRACTED_SPEF=$(BUILD)/final/routed.spef $(LAYOUT_COMMAND) $(ECO_SCRIPT) $(HOLD_TRIM_STEP))

# port_clk insertion and skew on the final layout, and a limit it can't meet,
# on the extraction of the final DEF
CLOCK_SPEF := $(FINAL_DIR)/clock_report_nominal.spef
clock-report-extract: eco
	EXTRACT_DEF=$(FINAL_DIR)/final.def EXTRACT_SPEF=$(CLOCK_SPEF) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl > $(FINAL_DIR)/clock_report_extract.log 2>&1 \
	    || { tail $(FINAL_DIR)/clock_report_extract.log; exit 1; }

clock-report: clock-report-extract
	CLOCK_LIMITS="port_clk:$(PORT_CLOCK_INSERTION):$(PORT_CLOCK_SKEW)" START_DB=$(FINAL_DIR)/final.odb \
	    CLOCK_SINKS_OUT=$(FINAL_DIR)/clock_sinks.tsv CLOCK_PATHS_OUT=$(FINAL_DIR)/clock_paths.txt \
	    EXTRACTED_SPEF=$(CLOCK_SPEF) MODE_SDC=$(SDC_DIR)/func.sdc $(LAYOUT_COMMAND) scripts/clock_report.tcl > $(FINAL_DIR)/clock_report.txt 2>&1; \
	    status=$$?; grep -v '^\[\|^read \|generated-by' $(FINAL_DIR)/clock_report.txt; exit $$status

clock-report-bad: clock-report-extract
	! CLOCK_LIMITS="$$(cat tests/cases/clock_limits_unmet.txt)" START_DB=$(FINAL_DIR)/final.odb \
	    EXTRACTED_SPEF=$(CLOCK_SPEF) MODE_SDC=$(SDC_DIR)/func.sdc $(LAYOUT_COMMAND) scripts/clock_report.tcl > $(FINAL_DIR)/clock_report_bad.txt 2>&1
	@tail -1 $(FINAL_DIR)/clock_report_bad.txt
	! CLOCK_LIMITS="port_clk:$(PORT_CLOCK_INSERTION):$(PORT_CLOCK_SKEW)" START_DB=$(FINAL_DIR)/final.odb \
	    EXTRACTED_SPEF=$(FINAL_DIR)/no_such.spef MODE_SDC=$(SDC_DIR)/func.sdc $(LAYOUT_COMMAND) scripts/clock_report.tcl > $(FINAL_DIR)/clock_report_nospef.txt 2>&1
	grep -q 'EXTRACTED_SPEF names no extraction' $(FINAL_DIR)/clock_report_nospef.txt

# GDS: the final DEF streamed with the kit's layouts, the seal ring and fill
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CELL_GDS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
               $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(call sram_views,gds,.gds)
FILL_KEEP_OUT := sg13g2_IOPad sg13g2_Corner bondpad RM_IHPSG13

# a release's own fill passes (scripts/fill_gds.py --passes); empty keeps the
# defaults, and the stage's settings with them
FILL_OPTIONS ?=

gds: eco
	$(call stage,gds,$(BUILD)/final/final.def scripts/merge_gds.py scripts/fill_gds.py $(CELL_GDS) $(LEF_FILES),$(strip $(FILL_OPTIONS)), \
	    die=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(BUILD)/final/final.def) && \
	    PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	        -rd width=$$die -rd height=$$die -rd output=$(BUILD)/gds/sealring.gds && \
	    $(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/final/final.def --lef $(LEF_FILES) --gds $(CELL_GDS) \
	        --map $(PLATFORM_DIR)/sg13g2.map --seal $(BUILD)/gds/sealring.gds --out $(BUILD)/gds/merged.gds && \
	    $(PYTHON_EXE) scripts/fill_gds.py --gds $(BUILD)/gds/merged.gds --out $(BUILD)/final/$(TOP).gds \
	        --keep-out-cells $(FILL_KEEP_OUT) $(FILL_OPTIONS))

# Supply current density and IR drop at the peak load, from the sign-off's IR
# analysis, which must have run at the power of the BIST run.
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_OUT   ?= $(BUILD)/signoff/$(TOP)
PEAK_WORKLOAD := test=bist
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PAD_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
# CURRENT_DENSITY_TARGET, where a layout sets it, is its own bound on the
# worst ratio.
CURRENT_DENSITY_TARGET ?=
CURRENT_DENSITY = python3 scripts/current_density.py \
    --current $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv --def $(FINAL_DIR)/final.def \
    --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lef $(SRAM_LEFS) $(PAD_LEFS) \
    --signoff-report $(SIGNOFF_OUT)/report.json --workload $(PEAK_WORKLOAD)$(if $(CURRENT_DENSITY_TARGET), --target $(CURRENT_DENSITY_TARGET))
PEAK_IR = python3 scripts/peak_ir.py --ir $(SIGNOFF_OUT)/ir --nets VDD VSS --def $(FINAL_DIR)/final.def \
    --pad-lef $(PAD_LEFS) --signoff-report $(SIGNOFF_OUT)/report.json --workload $(PEAK_WORKLOAD)

current-density:
	$(CURRENT_DENSITY)

# both reports for the hand-off; a check that can't run leaves none
PEAK_LOAD_OUT := $(BUILD)/peak_load
.PHONY: peak-load
peak-load:
	@rm -f $(PEAK_LOAD_OUT)/current_density.rpt $(PEAK_LOAD_OUT)/ir_drop.rpt
	@status=0; \
	$(CURRENT_DENSITY) --report $(PEAK_LOAD_OUT)/current_density.rpt || status=1; \
	$(PEAK_IR) --report $(PEAK_LOAD_OUT)/ir_drop.rpt || status=1; \
	exit $$status

# Each input listed in cases.txt must end the check with its status and make
# it print its line, so that a check passes no bad input for a wrong reason.
PEAK_CASES := tests/cases/peak_load
current-density-bad:
	@while read -r check input status text; do \
	    [[ -z $$check || $$check == \#* ]] && continue; \
	    folder=$(PEAK_CASES)/$$input; report=$$folder/report.json; [ -f $$report ] || report=$(PEAK_CASES)/report.json; \
	    def=$$folder/chip.def; [ -f $$def ] || def=$(PEAK_CASES)/chip.def; \
	    if [ $$check = current_density ]; then \
	        command="python3 scripts/current_density.py --current $$folder/VDD.current.csv --def $$def \
	            --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lef $(PAD_LEFS) --signoff-report $$report"; \
	    else \
	        command="python3 scripts/peak_ir.py --ir $$folder --nets VDD --def $$def \
	            --pad-lef $(PAD_LEFS) --signoff-report $$report"; \
	    fi; \
	    output=$$($$command 2>&1); result=$$?; \
	    if [ $$result != $$status ] || ! grep -q -- "$$text" <<< "$$output"; then \
	        echo "$$output"; echo "$$check on $$input: status $$result, expected $$status and '$$text'"; exit 1; \
	    fi; \
	    echo "$$check on $$input: status $$result, $$(grep -m1 -- "$$text" <<< "$$output")"; \
	done < $(PEAK_CASES)/cases.txt
	@# a design's own target below the good case's worst ratio
	@output=$$(python3 scripts/current_density.py --current $(PEAK_CASES)/good/VDD.current.csv --def $(PEAK_CASES)/chip.def \
	    --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --macro-lef $(PAD_LEFS) --signoff-report $(PEAK_CASES)/report.json \
	    --target 0.001 2>&1); result=$$?; \
	if [ $$result != 1 ] || ! grep -q 'FAIL, over the target' <<< "$$output"; then \
	    echo "$$output"; echo "current_density on good with --target 0.001: status $$result, expected 1"; exit 1; \
	fi; \
	echo "current_density on good with --target 0.001: status 1, $$(grep -m1 'over the target' <<< "$$output")"

# placed timing in every mode
timing: place
	@for mode in $(MODES); do \
	    mkdir -p $(BUILD)/timing; \
	    MODE=$$mode MODE_SDC=$(SDC_DIR)/$$mode.sdc START_DB=$(BUILD)/place/placed.odb \
	        $(LAYOUT_COMMAND) flow/report_timing.tcl > $(BUILD)/timing/$$mode.rpt 2>&1 || { tail $(BUILD)/timing/$$mode.rpt; exit 1; }; \
	    echo "timing: $(BUILD)/timing/$$mode.rpt"; \
	done

# final timing in every mode at each corner, one session a corner
# The router's own extraction read 6.6% more wire capacitance than the
# sign-off's (median over all nets), so the extraction runs in OpenROAD.
timing-final: eco
	@mkdir -p $(FINAL_DIR)/timing
	EXTRACT_DEF=$(FINAL_DIR)/final.def EXTRACT_SPEF=$(FINAL_DIR)/timing/nominal.spef \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl > $(FINAL_DIR)/timing/extract.log 2>&1 \
	    || { tail $(FINAL_DIR)/timing/extract.log; exit 1; }
	@for corner in $(CORNERS); do \
	    case $$corner in slow*) libs="$(SLOW_LIBS)";; fast*) libs="$(FAST_LIBS)";; *) libs="$(TYP_LIBS)";; esac; \
	    START_DB=$(FINAL_DIR)/final.odb MODE_SDC=$(SDC_DIR)/func.sdc CLOCK_TREE_BUILT=1 SLOW_LIBS="$$libs" \
	        TIMING_CORNER=$$corner TIMING_OUT=$(FINAL_DIR)/timing EXTRACTED_SPEF=$(FINAL_DIR)/timing/nominal.spef \
	        $(LAYOUT_COMMAND) flow/report_final.tcl > $(FINAL_DIR)/timing/$$corner.rpt 2>&1 \
	        || { tail $(FINAL_DIR)/timing/$$corner.rpt; exit 1; }; \
	    grep -E "^(corner|$$corner) " $(FINAL_DIR)/timing/$$corner.rpt | tail -n +$$([ $$corner = $(firstword $(CORNERS)) ] && echo 1 || echo 2); \
	done

# SRAM timing budget of a final layout at the slow and fast corners, on the
# extraction of timing-final, which runs first. SRAM_READ_MIN, where a layout
# sets it, is the least setup slack of every core_clk read at the slow corner.
SRAM_READ_MIN ?=
sram-budget: timing-final
	@for corner in $(firstword $(CORNERS)) $(lastword $(CORNERS)); do \
	    case $$corner in slow*) libs="$(SLOW_LIBS)"; read_min="$(SRAM_READ_MIN)";; *) libs="$(FAST_LIBS)"; read_min=;; esac; \
	    SRAM_READ_MIN=$$read_min START_DB=$(FINAL_DIR)/final.odb MODE_SDC=$(SDC_DIR)/func.sdc CLOCK_TREE_BUILT=1 SLOW_LIBS="$$libs" \
	        TIMING_CORNER=$$corner TIMING_OUT=$(FINAL_DIR)/timing EXTRACTED_SPEF=$(FINAL_DIR)/timing/nominal.spef \
	        $(LAYOUT_COMMAND) scripts/sram_budget.tcl > $(FINAL_DIR)/timing/sram_budget_$$corner.rpt 2>&1 \
	        || { tail $(FINAL_DIR)/timing/sram_budget_$$corner.rpt; exit 1; }; \
	    sed -n '/^corner_mode/,$$p' $(FINAL_DIR)/timing/sram_budget_$$corner.rpt; \
	done

# the slow corner's budget against a read slack that no layout keeps
sram-budget-bad:
	! SRAM_READ_MIN=2.0 START_DB=$(FINAL_DIR)/final.odb MODE_SDC=$(SDC_DIR)/func.sdc CLOCK_TREE_BUILT=1 \
	    TIMING_CORNER=$(firstword $(CORNERS)) TIMING_OUT=$(FINAL_DIR)/timing EXTRACTED_SPEF=$(FINAL_DIR)/timing/nominal.spef \
	    $(LAYOUT_COMMAND) scripts/sram_budget.tcl > $(FINAL_DIR)/timing/sram_budget_bad.rpt 2>&1
	grep -o 'sram budget: [0-9]* core_clk reads under 2.0 ns' $(FINAL_DIR)/timing/sram_budget_bad.rpt

# reset net trees of a final layout: buffer depth, and recovery and removal
# slack at the slow and fast corners
RESET_SOURCES ?= u_rst_n_pad u_core.u_core_rst_sync.stage2 u_core.u_port_rst_sync.stage2 \
                 u_core.u_spi_rst_sync.stage2 u_core.u_resets.core_regs_rst_q u_core.u_resets.counters_rst_q \
                 u_core.u_resets.fabric_core_rst_q u_core.u_resets.fabric_port_rst_q u_core.u_mbist.hold_req_q \
                 scan_lockup_*_tie
RESET_OUT = $(FINAL_DIR)/reset_chains
RESET_CHAINS_REQUIRE_TREES ?=

reset-chains:
	@mkdir -p $(RESET_OUT)
	EXTRACT_DEF=$(FINAL_DIR)/final.def EXTRACT_SPEF=$(RESET_OUT)/nominal.spef \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl > $(RESET_OUT)/extract.log 2>&1 \
	    || { tail $(RESET_OUT)/extract.log; exit 1; }
	@for corner in $(firstword $(CORNERS)) $(lastword $(CORNERS)); do \
	    case $$corner in slow*) libs="$(SLOW_LIBS)";; *) libs="$(FAST_LIBS)";; esac; \
	    START_DB=$(FINAL_DIR)/final.odb MODE_SDC=$(SDC_DIR)/func.sdc CLOCK_TREE_BUILT=1 SLOW_LIBS="$$libs" \
	        TIMING_CORNER=$$corner TIMING_OUT=$(RESET_OUT) EXTRACTED_SPEF=$(RESET_OUT)/nominal.spef \
	        RESET_SOURCES='$(RESET_SOURCES)' RESET_CHAINS_REQUIRE_TREES=$(RESET_CHAINS_REQUIRE_TREES) \
	        $(LAYOUT_COMMAND) scripts/reset_chains.tcl > $(RESET_OUT)/$$corner.rpt 2>&1 \
	        || { tail $(RESET_OUT)/$$corner.rpt; exit 1; }; \
	    sed -n '/^source /,/^deepest sink/p' $(RESET_OUT)/$$corner.rpt | grep -v '^deepest sink'; \
	done

# Hold of a final layout on a fresh extraction: the failing ends by path
# class, and the hold buffers by the class of the ends they feed
HOLD_OUT = $(FINAL_DIR)/hold
HOLD_ENV = START_DB=$(FINAL_DIR)/final.odb MODE_SDC=$(SDC_DIR)/func.sdc CLOCK_TREE_BUILT=1 \
           EXTRACTED_SPEF=$(HOLD_OUT)/nominal.spef
hold-paths:
	@mkdir -p $(HOLD_OUT)
	EXTRACT_DEF=$(FINAL_DIR)/final.def EXTRACT_SPEF=$(HOLD_OUT)/nominal.spef \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl > $(HOLD_OUT)/extract.log 2>&1 \
	    || { tail $(HOLD_OUT)/extract.log; exit 1; }
	$(HOLD_ENV) HOLD_OUT=$(HOLD_OUT)/failing.tsv $(LAYOUT_COMMAND) scripts/hold_paths.tcl > $(HOLD_OUT)/failing.log 2>&1 \
	    || { tail $(HOLD_OUT)/failing.log; exit 1; }
	$(HOLD_ENV) HOLD_OUT=$(HOLD_OUT)/cell_ends.tsv HOLD_CELLS_OUT=$(HOLD_OUT)/cells.tsv \
	    $(LAYOUT_COMMAND) scripts/hold_paths.tcl > $(HOLD_OUT)/cell_ends.log 2>&1 || { tail $(HOLD_OUT)/cell_ends.log; exit 1; }
	python3 scripts/hold_classes.py --paths $(HOLD_OUT)/failing.tsv --cell-paths $(HOLD_OUT)/cell_ends.tsv \
	    --cells $(HOLD_OUT)/cells.tsv | tee $(HOLD_OUT)/classes.txt

# the sign-off command's constraint checks on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/placed.def --out $(SIGNOFF_OUT).early

# floorplan and scan rules, and a bad floorplan that must fail them
FLOORPLAN_DEF ?= $(BUILD)/scan/scan.def
check-floorplan: scan
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --lef $(LEF_FILES) --config flow/config.mk

check-floorplan-bad: scan
	! python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --lef $(LEF_FILES) --config flow/config.mk
	awk -f tests/cases/broken_chains.awk $(BUILD)/scan/chains.txt $(BUILD)/scan/scan.def > $(BUILD)/scan/broken_chains.def
	python3 scripts/check_floorplan.py --def $(BUILD)/scan/broken_chains.def --lef $(LEF_FILES) --config flow/config.mk \
	    > $(BUILD)/scan/broken_chains.txt || true
	grep FAIL $(BUILD)/scan/broken_chains.txt
	grep -q "^FAIL 14 chains run from" $(BUILD)/scan/broken_chains.txt

# layout picture of the placed chip
PLACED_PICTURE ?= runs/placed.png
picture: place
	PICTURE_DEF=$(BUILD)/place/placed.def PICTURE_PNG=$(PLACED_PICTURE) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/picture.tcl \
	    > $(BUILD)/place/picture.log 2>&1 || { tail $(BUILD)/place/picture.log; exit 1; }

# layout picture of the routed chip
ROUTED_PICTURE ?= runs/routed.png
picture-routed: eco
	PICTURE_DEF=$(BUILD)/final/final.def PICTURE_PNG=$(ROUTED_PICTURE) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/picture.tcl \
	    > $(BUILD)/final/picture.log 2>&1 || { tail $(BUILD)/final/picture.log; exit 1; }

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/place $(BUILD)/scan $(BUILD)/cts $(BUILD)/route \
	    $(BUILD)/final $(BUILD)/gds $(BUILD)/timing

# hand-off views: the sealed and filled GDS, the die's abstract, netlists, the SDC of
# each mode, the SPEF, Liberty model and SDF of each corner, the peak-load
# reports and the simulations of the final netlist, with a manifest. SPEF is
# the sign-off's own extraction, so a sign-off run must come first.
HANDOFF   ?= $(BUILD)/handoff
CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
             $(call sram_views,lib,_typ_1p20V_25C.lib)

# physical-only cells, left out of the logical netlist
PHYSICAL_CELLS := bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* $(ANTENNA_CELL)
HANDOFF_ENV     = HANDOFF_OUT=$(HANDOFF) START_DB=$(FINAL_DIR)/final.odb CLOCK_TREE_BUILT=1 \
                  PHYSICAL_CELLS="$(PHYSICAL_CELLS)"
FINAL_NETLIST  := $(HANDOFF)/$(TOP).v

# Peak-load hook: the target that writes the IR-drop and current-density
# reports at 1.25 times the BIST run's power, and the reports it leaves.
PEAK_LOAD_TARGET  := peak-load
PEAK_LOAD_REPORTS := $(BUILD)/peak_load/ir_drop.rpt $(BUILD)/peak_load/current_density.rpt

handoff: gds
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs $(HANDOFF)/sim $(HANDOFF)/peak_load
	cp $(FINAL_DIR)/$(TOP).gds $(HANDOFF)/$(TOP).gds
	@for mode in $(MODES); do \
	    $(HANDOFF_ENV) HANDOFF_MODE=$$mode MODE_SDC=$(SDC_DIR)/$$mode.sdc \
	        $(LAYOUT_COMMAND) flow/handoff.tcl > $(HANDOFF)/logs/$$mode.log 2>&1 || { tail $(HANDOFF)/logs/$$mode.log; exit 1; }; \
	    echo "handoff: $(HANDOFF)/$(TOP)_$$mode.sdc"; \
	done

	@# Each written SDC must read back with no warning that its source did not give.
	@for mode in $(MODES); do \
	    log=$(HANDOFF)/logs/$${mode}_read_back.log; \
	    $(HANDOFF_ENV) HANDOFF_SDC_CHECK=1 MODE_SDC=$(HANDOFF)/$(TOP)_$$mode.sdc \
	        $(LAYOUT_COMMAND) flow/handoff.tcl > $$log 2>&1 || { tail $$log; exit 1; }; \
	    extra=$$(comm -13 <(grep -o 'WARNING [A-Z]*-[0-9]*' $(HANDOFF)/logs/$$mode.log | sort -u) \
	        <(grep -o 'WARNING [A-Z]*-[0-9]*' $$log | sort -u)); \
	    [ -z "$$extra" ] || { echo "handoff: $(TOP)_$$mode.sdc reads back with" $$extra; exit 1; }; \
	    grep '^read back' $$log; \
	done

	@for corner in $(CORNERS); do \
	    spef=$(SIGNOFF_OUT)/parasitics/$$corner.spef; \
	    [ -f $$spef ] || { echo "handoff: no $$spef, run make signoff first"; exit 1; }; \
	    cp $$spef $(HANDOFF)/$(TOP)_$$corner.spef; \
	    case $$corner in slow*) libs="$(SLOW_LIBS)";; fast*) libs="$(FAST_LIBS)";; *) libs="$(TYP_LIBS)";; esac; \
	    $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF)/$(TOP)_$$corner.spef \
	        SLOW_LIBS="$$libs" MODE_SDC=$(SDC_DIR)/func.sdc \
	        $(LAYOUT_COMMAND) flow/handoff.tcl > $(HANDOFF)/logs/$$corner.log 2>&1 || { tail $(HANDOFF)/logs/$$corner.log; exit 1; }; \
	    echo "handoff: $(HANDOFF)/$(TOP)_$$corner.lib, $(TOP)_$$corner.sdf"; \
	done

	@# simulations of the final netlist, zero-delay and timed
	$(MAKE) --no-print-directory gate-bist NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory -j 4 gate-bist-timed scan-shift-timed SDF_DIR=$(HANDOFF) TIMED_NETLIST=$(FINAL_NETLIST)
	cp $(SIM_DIR)/gate/$(TOP)/bist.log $(HANDOFF)/sim/bist_zero_delay.log
	cp $(SIM_DIR)/scan/$(TOP)/scan_shift_tb.log $(HANDOFF)/sim/scan_shift_zero_delay.log
	@for corner in $(TIMED_CORNERS); do \
	    for run in bist scan_shift_tb; do \
	        for part in "" .annotation .violations; do \
	            cp $(SIM_DIR)/timed/$$corner/$$run.log$$part $(HANDOFF)/sim/$${run%_tb}_$$corner.log$$part || exit 1; \
	        done; \
	    done; \
	done

	@# peak-load hook
	$(MAKE) --no-print-directory $(PEAK_LOAD_TARGET)
	cp $(PEAK_LOAD_REPORTS) $(HANDOFF)/peak_load/

	python3 scripts/manifest.py $(HANDOFF) --top $(TOP) --out $(HANDOFF)/MANIFEST.txt \
	    --signoff-report $(SIGNOFF_OUT)/report.json --signed $(TOP).gds=$(FINAL_DIR)/$(TOP).gds

# own checks that a layout adds to the whole sign-off, on its final netlist
SIGNOFF_EXTRA_CHECKS ?=

# The whole sign-off from a clean checkout: the chip to GDS, the sign-off
# command, the hand-off views, and the project's own checks on the final
# layout and netlist. Every check runs even after a failure, and any failure
# fails the target. The recipe calls make again, so even 'make -n signoff'
# starts the sign-off command.
signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	for check in clock-report current-density check-floorplan sim; do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory xcheck NETLIST=$(FINAL_NETLIST) || { echo "signoff: xcheck FAILED"; status=1; }; \
	$(MAKE) --no-print-directory gate-bist NETLIST=$(FINAL_NETLIST) || { echo "signoff: gate-bist FAILED"; status=1; }; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || { echo "signoff: scan-shift FAILED"; status=1; }; \
	for check in $(SIGNOFF_EXTRA_CHECKS); do \
	    $(MAKE) --no-print-directory $$check NETLIST=$(FINAL_NETLIST) || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "signoff: every check passed"; else echo "signoff: FAILED"; fi; \
	exit $$status

# continuous integration
include sim.mk
include ci.mk
include eco.mk
include grade.mk
include lp.mk
include deep.mk
include deep_b.mk
include eco2.mk
include b.mk
include c.mk
include spares.mk
include trial.mk
include power.mk

# a layout script of one's own on a final layout, for inspection
# (make layout-script SCRIPT=file.tcl), with EXTRA_ENV passed on
.PHONY: layout-script
layout-script:
	START_DB=$(FINAL_DIR)/final.odb MODE_SDC=$(SDC_DIR)/func.sdc CLOCK_TREE_BUILT=1 $(EXTRA_ENV) \
	    $(LAYOUT_COMMAND) $(SCRIPT)
