# Power of a final layout in three workloads of the bench, and a census of the
# cells that the flow inserted. Release 2.0 runs it as g133-power-report and
# release 2.1 as lp-power-report. POWER_BASELINE names the power folder of an
# earlier report, which the new one is compared with.

POWER_OUT      = $(FINAL_DIR)/power
POWER_RUNS    := bist idle traffic
POWER_OBSERVER := tests/cases/power_windows.sv
POWER_NETLIST  = $(POWER_OUT)/netlist/$(TOP).v
POWER_SCOPE   := vergennes_tb/dut
POWER_BASELINE ?=
POWER_SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
CELL_AREA_LEFS = $(CELL_LEF) $(PAD_LEFS) $(SRAM_LEFS)

# The SRAM's Liberty has no energy for its BIST pins, which drive the array
# while BIST runs, so each SRAM gets this much on top of its Liberty power in
# the BIST run alone. The figure is the sign-off's own for the peak load.
SRAM_BIST_POWER_MW := 9.35
# A layout with SRAMs of two sizes gives each master its own figure
# (MASTER=MW, as in its sign-off configuration).
SRAM_BIST_POWER_BY ?=
sram_extra = $(if $(SRAM_BIST_POWER_BY),$(addprefix --sram-extra-by ,$(SRAM_BIST_POWER_BY)),--sram-extra-mw $(SRAM_BIST_POWER_MW))

power_test = $(if $(filter bist,$(1)),bist,traffic)

.PHONY: power-report power-report-bad

power-report:
	@rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)/rtl $(POWER_OUT)/gate

	@# windows from RTL runs of the same bench, seed and period
	$(call file_list,$(POWER_OUT)/rtl/files.f,$(KIT_VERILOG) $(SIM_RTL) $(BENCH_FILES) $(POWER_OBSERVER))
	SIM_EXTRA_TOP=power_windows SIM_TIMEOUT=300 $(call bench_run,rtl,vergennes_tb,$(POWER_OUT)/rtl/files.f,$(POWER_OUT)/rtl, \
	    --run +test=bist --run +test=traffic --period $(CORE_PERIOD))
	python3 scripts/power_windows.py find --bist $(POWER_OUT)/rtl/bist.log --traffic $(POWER_OUT)/rtl/traffic.log \
	    --out $(POWER_OUT)/windows.txt

	@# activity of the final netlist in each window, the runs side by side
	$(SIM) netlist $(FINAL_DIR)/final.odb $(POWER_NETLIST)
	$(call file_list,$(POWER_OUT)/gate/files.f,$(KIT_VERILOG) $(POWER_NETLIST) $(BENCH_FILES) $(POWER_OBSERVER))
	$(MAKE) --no-print-directory -j 3 $(foreach run,$(POWER_RUNS),$(POWER_OUT)/gate/$(run).saif)

	@# parasitics of the final DEF
	EXTRACT_DEF=$(FINAL_DIR)/final.def EXTRACT_SPEF=$(POWER_OUT)/nominal.spef \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract.tcl > $(POWER_OUT)/extract.log 2>&1 \
	    || { tail $(POWER_OUT)/extract.log; exit 1; }

	@for run in $(POWER_RUNS); do \
	    read -r start end <<< "$$(awk -v run=$$run '$$1 == run { print $$2, $$3 }' $(POWER_OUT)/windows.txt)"; \
	    python3 scripts/saif_pins.py --saif $(POWER_OUT)/gate/$$run.saif --def $(FINAL_DIR)/final.def \
	        --scope $(POWER_SCOPE) --out $(POWER_OUT)/gate/$$run.pins.saif || exit 1; \
	    START_DB=$(FINAL_DIR)/final.odb MODE_SDC=$(SDC_DIR)/func.sdc CLOCK_TREE_BUILT=1 \
	        EXTRACTED_SPEF=$(POWER_OUT)/nominal.spef POWER_OUT=$(POWER_OUT)/$$run \
	        POWER_SAIF=$(POWER_OUT)/gate/$$run.pins.saif POWER_SAIF_SCOPE=$(POWER_SCOPE) \
	        $(LAYOUT_COMMAND) flow/power.tcl > $(POWER_OUT)/$$run.log 2>&1 || { tail $(POWER_OUT)/$$run.log; exit 1; }; \
	    extra="--sram-extra-mw 0"; [ $$run = bist ] && extra="$(sram_extra)"; \
	    python3 scripts/power_report.py report --run $$run --window "$$start ps to $$end ps" \
	        --instances $(POWER_OUT)/$$run.instances --annotation $(POWER_OUT)/$$run.annotation \
	        --def $(FINAL_DIR)/final.def $$extra --out $(POWER_OUT)/$$run.rpt > /dev/null || exit 1; \
	    sed -n '/^Total/,/^$$/p;/^By group/,/^$$/p' $(POWER_OUT)/$$run.rpt | sed "1s/^/$$run: /"; \
	done

	@# cells that the flow inserted
	python3 scripts/cell_census.py --def $(FINAL_DIR)/final.def --lef $(CELL_AREA_LEFS) \
	    $(if $(wildcard $(POWER_SYNTH_NETLIST)),--synthesis $(POWER_SYNTH_NETLIST)) --out $(POWER_OUT)/census.rpt

	$(if $(POWER_BASELINE),python3 scripts/power_report.py compare --before $(POWER_BASELINE) --after $(POWER_OUT) \
	    --before-name baseline --after-name this --runs $(POWER_RUNS) --out $(POWER_OUT)/compare.rpt)

# one window's activity, checked against the RTL run of the same window
$(POWER_OUT)/gate/%.saif: $(POWER_OUT)/windows.txt
	read -r start end <<< "$$(awk '$$1 == "$*" { print $$2, $$3 }' $<)" && [ -n "$$end" ] && \
	SIM_EXTRA_TOP=power_windows SIM_TIMEOUT=1800 SIM_ACTIVITY=$@ SIM_ACTIVITY_SCOPE=$(subst /,.,$(POWER_SCOPE)) SIM_ACTIVITY_FROM_PS=$$start \
	    SIM_STOP_PS=$$end $(SIM) gate $(POWER_OUT)/gate/$*.log vergennes_tb $(POWER_OUT)/gate/files.f \
	    +test=$(call power_test,$*) +period_ns=$(CORE_PERIOD)
	python3 scripts/power_windows.py check --windows $< --run $* --log $(POWER_OUT)/gate/$*.log

# Two bad copies of the BIST run's activity. With the design's instance
# misnamed the power session must stop, and with the core's cells misnamed
# the annotation check must fail, so neither gives a small power. A hold
# buffer under a name that no step gives must fail the census.
POWER_BAD     = $(POWER_OUT)/bad
power_session = START_DB=$(FINAL_DIR)/final.odb MODE_SDC=$(SDC_DIR)/func.sdc CLOCK_TREE_BUILT=1 \
    EXTRACTED_SPEF=$(POWER_OUT)/nominal.spef POWER_OUT=$(POWER_BAD)/$(1) POWER_SAIF=$(POWER_BAD)/$(1).saif \
    POWER_SAIF_SCOPE=$(POWER_SCOPE) $(LAYOUT_COMMAND) flow/power.tcl > $(POWER_BAD)/$(1).log 2>&1

power-report-bad:
	@mkdir -p $(POWER_BAD)
	sed 's/^(INSTANCE dut$$/(INSTANCE u_dut/' $(POWER_OUT)/gate/bist.pins.saif > $(POWER_BAD)/scope.saif
	grep -q '^(INSTANCE u_dut$$' $(POWER_BAD)/scope.saif
	! $(call power_session,scope)
	grep -m1 'power: no activity read under $(POWER_SCOPE)' $(POWER_BAD)/scope.log

	sed 's/^(INSTANCE u_core/(INSTANCE x_core/' $(POWER_OUT)/gate/bist.pins.saif > $(POWER_BAD)/cells.saif
	$(call power_session,cells) || { tail $(POWER_BAD)/cells.log; exit 1; }
	! python3 scripts/power_report.py report --run bist --window misnamed --instances $(POWER_BAD)/cells.instances \
	    --annotation $(POWER_BAD)/cells.annotation --def $(FINAL_DIR)/final.def \
	    $(sram_extra) --out $(POWER_BAD)/cells.rpt > $(POWER_BAD)/cells.txt 2>&1
	@cat $(POWER_BAD)/cells.txt
	grep -q '^power report: activity annotation FAILED' $(POWER_BAD)/cells.txt

	awk '!done && $$1 == "-" && $$2 ~ /^hold[0-9]+$$/ { $$2 = "extra_" $$2; done = 1 } { print }' \
	    $(FINAL_DIR)/final.def > $(POWER_BAD)/unnamed.def
	! python3 scripts/cell_census.py --def $(POWER_BAD)/unnamed.def --lef $(CELL_AREA_LEFS) \
	    --out $(POWER_BAD)/census.rpt > $(POWER_BAD)/census.txt 2>&1
	@cat $(POWER_BAD)/census.txt
	grep -q '^cell census: FAILED, 1 cells in no class, such as extra_hold' $(POWER_BAD)/census.txt
