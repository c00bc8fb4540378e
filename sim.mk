# Simulation: bench runs on RTL and netlists, the four-state reset check and the scan shift

SIM         := tools/sim.sh
SIM_DIR     ?= $(BUILD)/sim
NETLIST     ?= $(BUILD)/synth/vergennes.v
CHAIN_LIST  ?= $(BUILD)/scan/chains.txt
SCAN_DB     ?= $(BUILD)/scan/scan.odb

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
DESIGN_FILE ?= design.json
SIM_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
SRAM_MODEL  := $(filter %/sram_fault_pkg.sv %/sram_model.sv %/sram_model_1024.sv,$(BENCH_FILES))
CORE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')

# file list LIST of FILES; a missing file, such as a netlist not yet built, fails here
define file_list
	@mkdir -p $(dir $(1))
	@for file in $(2); do \
	    [ -f $$file ] || { echo "missing $$file" >&2; exit 1; }; \
	    echo $$file; \
	done > $(1)
endef

# runs of TOP on the files of LIST, logs under OUT: $(call bench_run,MODE,TOP,LIST,OUT,OPTIONS)
bench_run = python3 scripts/run_benches.py --simulator $(SIM) --jobs 4 --mode $(1) --top $(2) --files $(3) --out $(4) $(5)

# A bad input must fail by the bench's own verdict, not by a crash or a missing file.
failed_by_bench = tail -n 1 $(1) | grep -q -x 'BENCH FAIL' && echo "$@: $(1) ends with BENCH FAIL, as it must"

XCHECK_FILES = $(KIT_VERILOG) $(1) $(SRAM_MODEL) tb/reset_xcheck_tb.sv
XCHECK_OUT   = $(SIM_DIR)/xcheck/$(basename $(notdir $(1)))
GATE_OUT     = $(SIM_DIR)/gate/$(basename $(notdir $(1)))
SCAN_OUT     = $(SIM_DIR)/scan/$(basename $(notdir $(1)))

.PHONY: sim sim-verdicts xcheck xcheck-rtl xcheck-bad gate-bist gate-bist-bad scan-netlist scan-shift scan-shift-bad

# every bench run on the RTL
sim:
	$(call file_list,$(SIM_DIR)/rtl/files.f,$(KIT_VERILOG) $(SIM_RTL) $(BENCH_FILES))
	SIM_TIMEOUT=120 $(call bench_run,rtl,vergennes_tb,$(SIM_DIR)/rtl/files.f,$(SIM_DIR)/rtl,--design $(DESIGN_FILE) --period $(CORE_PERIOD))

# The runner must pass the clean log and fail each of the others.
sim-verdicts:
	$(call file_list,$(SIM_DIR)/verdicts/files.f,tests/cases/bench_verdicts.sv)
	SIM_TIMEOUT=10 $(call bench_run,rtl,bench_verdicts,$(SIM_DIR)/verdicts/files.f,$(SIM_DIR)/verdicts, \
	    --run +case=pass --run +case=fail --run +case=fail_then_pass --run +case=error_then_pass \
	    --run +case=pass_not_last --run +case=silent --run +case=hang --run +case=unknown) \
	    | tee $(SIM_DIR)/verdicts/summary.txt; \
	grep -q -x '1 passed, 7 failed' $(SIM_DIR)/verdicts/summary.txt && grep -q '^PASS  case=pass ' $(SIM_DIR)/verdicts/summary.txt

# no output unknown after rst_n, on a netlist and on the RTL
xcheck:
	$(call file_list,$(call XCHECK_OUT,$(NETLIST))/files.f,$(call XCHECK_FILES,$(NETLIST)))
	SIM_TIMEOUT=300 $(call bench_run,gate,reset_xcheck_tb,$(call XCHECK_OUT,$(NETLIST))/files.f,$(call XCHECK_OUT,$(NETLIST)))

xcheck-rtl:
	$(call file_list,$(SIM_DIR)/xcheck/rtl/files.f,$(call XCHECK_FILES,$(SIM_RTL)))
	SIM_TIMEOUT=120 $(call bench_run,rtl,reset_xcheck_tb,$(SIM_DIR)/xcheck/rtl/files.f,$(SIM_DIR)/xcheck/rtl)

# A transmitter state flop without its reset must leave its port's outputs unknown.
XCHECK_BAD_NETLIST := $(SIM_DIR)/bad/reset_tied.v
XCHECK_BAD_FLOP    := u_core.g_port[0].u_link_tx.phase[0]$$_DFFE_PP0P_

xcheck-bad:
	@mkdir -p $(SIM_DIR)/bad
	python3 scripts/tie_pin.py $(BUILD)/synth/vergennes.v $(XCHECK_BAD_NETLIST) \
	    --instance '$(XCHECK_BAD_FLOP)' --pin RESET_B --value 1
	$(call file_list,$(call XCHECK_OUT,$(XCHECK_BAD_NETLIST))/files.f,$(call XCHECK_FILES,$(XCHECK_BAD_NETLIST)))
	! SIM_TIMEOUT=300 $(call bench_run,gate,reset_xcheck_tb,$(call XCHECK_OUT,$(XCHECK_BAD_NETLIST))/files.f,$(call XCHECK_OUT,$(XCHECK_BAD_NETLIST)))
	@$(call failed_by_bench,$(call XCHECK_OUT,$(XCHECK_BAD_NETLIST))/reset_xcheck_tb.log)

# memory BIST through the bench on a netlist
gate-bist:
	$(call file_list,$(call GATE_OUT,$(NETLIST))/files.f,$(KIT_VERILOG) $(NETLIST) $(BENCH_FILES))
	SIM_TIMEOUT=900 $(call bench_run,gate,vergennes_tb,$(call GATE_OUT,$(NETLIST))/files.f,$(call GATE_OUT,$(NETLIST)), \
	    --run +test=bist --period $(CORE_PERIOD))

# The fail flag of memory 3 stuck at 1 must fail the BIST run.
GATE_BAD_NETLIST := $(SIM_DIR)/bad/bist_fail_stuck.v
GATE_BAD_FLOP    := u_core.u_mbist.fail_q[3]$$_DFF_PP0_

gate-bist-bad:
	@mkdir -p $(SIM_DIR)/bad
	python3 scripts/tie_pin.py $(BUILD)/synth/vergennes.v $(GATE_BAD_NETLIST) \
	    --instance '$(GATE_BAD_FLOP)' --pin D --value 1
	$(call file_list,$(call GATE_OUT,$(GATE_BAD_NETLIST))/files.f,$(KIT_VERILOG) $(GATE_BAD_NETLIST) $(BENCH_FILES))
	! SIM_TIMEOUT=900 $(call bench_run,gate,vergennes_tb,$(call GATE_OUT,$(GATE_BAD_NETLIST))/files.f,$(call GATE_OUT,$(GATE_BAD_NETLIST)), \
	    --run +test=bist --period $(CORE_PERIOD))
	@$(call failed_by_bench,$(call GATE_OUT,$(GATE_BAD_NETLIST))/bist.log)

# BIST runs that hold or watch the clock switches by their hierarchical names, so the bench
# is built with a define for the RTL or for the flat netlist, and the runs stay out of
# design.json. LATE_ACK_RTL lists the RTL files, such as those of a patched copy under build/.
LATE_ACK_RTL      ?= $(SIM_RTL)
LATE_ACK_RTL_OUT   = $(SIM_DIR)/late_ack/$(subst /,_,$(patsubst %/,%,$(dir $(firstword $(LATE_ACK_RTL)))))
LATE_ACK_GATE_OUT  = $(SIM_DIR)/late_ack/gate/$(basename $(notdir $(NETLIST)))

# one switch late back to port_clk (memory 6, memory 0) or late to core_clk
LATE_ACK_RUNS := --run +test=bist_late_ack --run '+test=bist_late_ack +late_memory=0' \
    --run '+test=bist_late_ack +late_memory=0 +late_ack_forward' --run '+test=bist_late_ack +late_ack_forward'
PORT_CLOCK_STOP_RUNS := --run +test=bist_port_clock_stop
PORT_RESET_RUNS      := --run '+test=bist_port_reset +port_reset_case=a' --run '+test=bist_port_reset +port_reset_case=b' \
    --run '+test=bist_port_reset +port_reset_case=c'
START_RELEASE_RUNS   := --run +test=bist_start_release
HOOK_RUNS            := $(LATE_ACK_RUNS) $(PORT_CLOCK_STOP_RUNS) $(PORT_RESET_RUNS) $(START_RELEASE_RUNS)

# $(call hook_rtl,RUNS) and $(call hook_gate,RUNS)
define hook_rtl
	$(call file_list,$(LATE_ACK_RTL_OUT)/files.f,$(KIT_VERILOG) $(LATE_ACK_RTL) $(BENCH_FILES))
	echo +define+BIST_LATE_ACK_RTL >> $(LATE_ACK_RTL_OUT)/files.f
	SIM_TIMEOUT=300 $(call bench_run,rtl,vergennes_tb,$(LATE_ACK_RTL_OUT)/files.f,$(LATE_ACK_RTL_OUT), \
	    $(1) --period $(CORE_PERIOD))
endef

define hook_gate
	$(call file_list,$(LATE_ACK_GATE_OUT)/files.f,$(KIT_VERILOG) $(NETLIST) $(BENCH_FILES))
	echo +define+BIST_LATE_ACK_NETLIST >> $(LATE_ACK_GATE_OUT)/files.f
	SIM_TIMEOUT=900 $(call bench_run,gate,vergennes_tb,$(LATE_ACK_GATE_OUT)/files.f,$(LATE_ACK_GATE_OUT), \
	    $(1) --period $(CORE_PERIOD))
endef

.PHONY: bist-late-ack-rtl bist-late-ack-gate bist-port-clock-stop-rtl bist-port-clock-stop-gate
.PHONY: bist-port-reset-rtl bist-port-reset-gate bist-start-release-rtl bist-start-release-gate bist-hook-rtl bist-hook-gate

bist-late-ack-rtl:
	$(call hook_rtl,$(LATE_ACK_RUNS))

bist-late-ack-gate:
	$(call hook_gate,$(LATE_ACK_RUNS))

bist-port-clock-stop-rtl:
	$(call hook_rtl,$(PORT_CLOCK_STOP_RUNS))

bist-port-clock-stop-gate:
	$(call hook_gate,$(PORT_CLOCK_STOP_RUNS))

bist-port-reset-rtl:
	$(call hook_rtl,$(PORT_RESET_RUNS))

bist-port-reset-gate:
	$(call hook_gate,$(PORT_RESET_RUNS))

bist-start-release-rtl:
	$(call hook_rtl,$(START_RELEASE_RUNS))

bist-start-release-gate:
	$(call hook_gate,$(START_RELEASE_RUNS))

# all of them
bist-hook-rtl:
	$(call hook_rtl,$(HOOK_RUNS))

bist-hook-gate:
	$(call hook_gate,$(HOOK_RUNS))

# Runs that count the edges of the ingress writer's and the route-table entries' gated clocks
# by their RTL names, in a bench built with GATE_PROBE_RTL. PROBE_RTL lists the RTL files,
# such as those of a mutated copy under build/.
PROBE_RTL  ?= $(SIM_RTL)
PROBE_OUT  ?= $(SIM_DIR)/gate_probe/rtl
PROBE_RUNS := --run +test=gate_probe_writer --run +test=gate_probe_scan

.PHONY: gate-probe-rtl gate-probe-mutants

gate-probe-rtl:
	$(call file_list,$(PROBE_OUT)/files.f,$(KIT_VERILOG) $(PROBE_RTL) $(BENCH_FILES))
	echo +define+GATE_PROBE_RTL >> $(PROBE_OUT)/files.f
	SIM_TIMEOUT=300 $(call bench_run,rtl,vergennes_tb,$(PROBE_OUT)/files.f,$(PROBE_OUT),$(PROBE_RUNS) --period $(CORE_PERIOD))

# Two mutants that survive the bench, each applied by sed to its own copy of the RTL, must
# fail their probe run with the expected message. The writer mutant inverts the pin reset
# term of the writer gate's enable (vergennes_core.sv line 600), which leaves the gate open
# after reset. The scan mutant ties SCE low in the gate cell's instance, which begins on
# clock_gate.sv line 9, so every clock gate of that copy loses its test enable.
PROBE_MUTANTS    := $(SIM_DIR)/gate_probe/mutants
PROBE_RTL_DIR     = $(dir $(firstword $(filter %/vergennes_core.sv,$(SIM_RTL))))
WRITER_MUTANT    := 600s/writer_active || !port_rst_n;/writer_active || port_rst_n;/
WRITER_MUTANT_LOG = $(PROBE_MUTANTS)/writer_reset/runs/gate_probe_writer.log
WRITER_MUTANT_MISS = gate_probe_writer: port 1's writer clock gave [0-9]+ edges in
SCAN_MUTANT      := 9,/);/s/\.SCE (test_enable)/.SCE (1'b0)/
SCAN_MUTANT_LOG   = $(PROBE_MUTANTS)/scan_enable/runs/gate_probe_scan.log
SCAN_MUTANT_MISS  = gate_probe_scan: [0-9]+ of port 3's route-table entry clocks did not follow port_clk in shift

# $(call probe_mutant,NAME,FILE,SED)
define probe_mutant
	rm -rf $(PROBE_MUTANTS)/$(1) && mkdir -p $(PROBE_MUTANTS)/$(1)/rtl
	cp $(SIM_RTL) $(PROBE_MUTANTS)/$(1)/rtl/
	sed -i "$(3)" $(PROBE_MUTANTS)/$(1)/rtl/$(2)
	! cmp -s $(PROBE_RTL_DIR)$(2) $(PROBE_MUTANTS)/$(1)/rtl/$(2)
	diff $(PROBE_RTL_DIR)$(2) $(PROBE_MUTANTS)/$(1)/rtl/$(2) || true
	! $(MAKE) --no-print-directory gate-probe-rtl PROBE_RTL="$(addprefix $(PROBE_MUTANTS)/$(1)/rtl/,$(notdir $(SIM_RTL)))" \
	    PROBE_OUT=$(PROBE_MUTANTS)/$(1)/runs > $(PROBE_MUTANTS)/$(1)/summary.txt 2>&1
	@grep -E '^(PASS|FAIL) ' $(PROBE_MUTANTS)/$(1)/summary.txt
endef

gate-probe-mutants:
	$(call probe_mutant,writer_reset,vergennes_core.sv,$(WRITER_MUTANT))
	@$(call failed_by_bench,$(WRITER_MUTANT_LOG))
	grep -E -m 1 "$(WRITER_MUTANT_MISS)" $(WRITER_MUTANT_LOG)
	$(call probe_mutant,scan_enable,clock_gate.sv,$(SCAN_MUTANT))
	@$(call failed_by_bench,$(SCAN_MUTANT_LOG))
	grep -E -m 1 "$(SCAN_MUTANT_MISS)" $(SCAN_MUTANT_LOG)

# Scan shift through every chain of CHAIN_LIST. The netlist is written from the
# stitched layout unless SCAN_NETLIST names another, such as the routed one.
SCAN_NETLIST ?= $(SIM_DIR)/scan/scan.v

$(SIM_DIR)/scan/scan.v: $(SCAN_DB)
	$(SIM) netlist $(SCAN_DB) $@

scan-netlist: $(SIM_DIR)/scan/scan.v

define scan_bench
	@mkdir -p $(call SCAN_OUT,$(1))
	python3 scripts/scan_shift_bench.py $(CHAIN_LIST) $(call SCAN_OUT,$(1))/scan_shift_tb.sv --netlist $(1)
	$(call file_list,$(call SCAN_OUT,$(1))/files.f,$(KIT_VERILOG) $(1) $(SRAM_MODEL) $(call SCAN_OUT,$(1))/scan_shift_tb.sv)
endef

scan-shift: $(filter $(SIM_DIR)/scan/scan.v,$(SCAN_NETLIST))
	$(call scan_bench,$(SCAN_NETLIST))
	SIM_TIMEOUT=600 $(call bench_run,gate,scan_shift_tb,$(call SCAN_OUT,$(SCAN_NETLIST))/files.f,$(call SCAN_OUT,$(SCAN_NETLIST)))

# One flop's scan input tied low, in the middle of chain 3, must break that chain.
SCAN_BAD_NETLIST := $(SIM_DIR)/bad/scan_broken.v

scan-shift-bad: $(SIM_DIR)/scan/scan.v
	@mkdir -p $(SIM_DIR)/bad
	python3 scripts/tie_pin.py $(SIM_DIR)/scan/scan.v $(SCAN_BAD_NETLIST) --pin SCD --value 0 \
	    --instance "$$(awk '$$1 == 3 && $$2 == 100 { print $$3 }' $(CHAIN_LIST))"
	$(call scan_bench,$(SCAN_BAD_NETLIST))
	! SIM_TIMEOUT=600 $(call bench_run,gate,scan_shift_tb,$(call SCAN_OUT,$(SCAN_BAD_NETLIST))/files.f,$(call SCAN_OUT,$(SCAN_BAD_NETLIST)))
	@$(call failed_by_bench,$(call SCAN_OUT,$(SCAN_BAD_NETLIST))/scan_shift_tb.log)

# Timed runs of BIST and scan shift on the final netlist, with the router's
# delays from the hand-off SDF: the fast corner's minimum values and the slow
# corner's maximum values.
TIMED_CORNERS  := fast_1p32V_m40C slow_1p08V_125C
TIMED_NETLIST  ?= $(HANDOFF)/vergennes.v
TIMED_FULL     ?= $(HANDOFF)/vergennes.pwr.v
SDF_DIR        ?= $(HANDOFF)
TIMED_OUT       = $(SIM_DIR)/timed/$(1)
timed_delays    = $(if $(filter fast%,$(1)),min,max)

# The bench holds rst_n low from 2 ns to 202 ns, while every register starts from X.
BENCH_RESET_END_NS := 202

# BIST with live links: scan inputs fed across clock trees and the first flops
# of synchronizers may see violations, because the clocks are asynchronous.
# So may the ingress reader's stream address and its SRAM's read port, which
# follow the head of an empty descriptor queue while the port side writes it.
# The macro is not enabled then (MEN follows the head's valid flag), and the
# address register is loaded again once a head is valid, two core cycles after
# its entry was written. Their hold checks stay judged. Release 2.1's reader
# holds its address while no head is valid, so its runs set no such class.
QUEUE_HEAD_RELEASED := 'u_ingress_reader\.stream_addr_q' 'u_ingress_buffer\.u_sram$$'
QUEUE_HEAD_SAMPLERS ?= $(QUEUE_HEAD_RELEASED)

define timed_bist
	$(call file_list,$(call TIMED_OUT,$(2))/bist.f,$(KIT_VERILOG) $(TIMED_NETLIST) $(BENCH_FILES))
	detached=$$(python3 scripts/sdf_detached.py --sdf $(1) --netlist $(TIMED_NETLIST) \
	    --full-netlist $(TIMED_FULL) --physical-cells "$(PHYSICAL_CELLS)") && \
	SIM_SDF=$(1) SIM_SDF_INSTANCE=vergennes_tb.dut SIM_SDF_DELAYS=$(call timed_delays,$(2)) SIM_SDF_DETACHED=$$detached \
	    SIM_TIMEOUT=900 $(call bench_run,gate,vergennes_tb,$(call TIMED_OUT,$(2))/bist.f,$(call TIMED_OUT,$(2)), \
	    --run +test=bist --period $(CORE_PERIOD))
	python3 scripts/check_violations.py $(call TIMED_OUT,$(2))/bist.log.violations --after-ns $(BENCH_RESET_END_NS) \
	    --allow-synchronizers --allow-lockup-loads $(CHAIN_LIST) \
	    $(if $(QUEUE_HEAD_SAMPLERS),--allow-queue-head-setup $(QUEUE_HEAD_SAMPLERS))
endef

# Scan shift in one clock tree: no violation at all.
define timed_scan
	@mkdir -p $(call TIMED_OUT,$(2))
	python3 scripts/scan_shift_bench.py $(CHAIN_LIST) $(call TIMED_OUT,$(2))/scan_shift_tb.sv --netlist $(TIMED_NETLIST)
	$(call file_list,$(call TIMED_OUT,$(2))/scan.f,$(KIT_VERILOG) $(TIMED_NETLIST) $(SRAM_MODEL) $(call TIMED_OUT,$(2))/scan_shift_tb.sv)
	detached=$$(python3 scripts/sdf_detached.py --sdf $(1) --netlist $(TIMED_NETLIST) \
	    --full-netlist $(TIMED_FULL) --physical-cells "$(PHYSICAL_CELLS)") && \
	SIM_SDF=$(1) SIM_SDF_INSTANCE=scan_shift_tb.dut SIM_SDF_DELAYS=$(call timed_delays,$(2)) SIM_SDF_DETACHED=$$detached \
	    SIM_TIMEOUT=600 $(call bench_run,gate,scan_shift_tb,$(call TIMED_OUT,$(2))/scan.f,$(call TIMED_OUT,$(2)))
	python3 scripts/check_violations.py $(call TIMED_OUT,$(2))/scan_shift_tb.log.violations$(if $(SCAN_DISABLED_MACROS), --allow-disabled-macros $(SCAN_DISABLED_MACROS))
endef

.PHONY: gate-bist-timed scan-shift-timed timed-bad timed-violations-bad timed-violations-bad-macros

# The queue-head class takes only the setup checks of its two samplers: a
# hold on the ingress macro, a setup on the egress macro and another reader
# register must stay unexpected.
timed-violations-bad:
	! python3 scripts/check_violations.py tests/cases/queue_head_violations.txt \
	    --allow-queue-head-setup $(QUEUE_HEAD_RELEASED) > $(SIM_DIR)/queue_head_violations.txt
	@cat $(SIM_DIR)/queue_head_violations.txt
	grep -q '^3 violations outside the expected classes$$' $(SIM_DIR)/queue_head_violations.txt

# The disabled-macro class takes only the SRAMs: the reader's two registers
# must stay unexpected.
timed-violations-bad-macros:
	@mkdir -p $(SIM_DIR)
	! python3 scripts/check_violations.py tests/cases/queue_head_violations.txt \
	    --allow-disabled-macros 'u_sram$$' > $(SIM_DIR)/disabled_macro_violations.txt
	@cat $(SIM_DIR)/disabled_macro_violations.txt
	grep -q '^2 violations outside the expected classes$$' $(SIM_DIR)/disabled_macro_violations.txt

gate-bist-timed: $(addprefix gate-bist-timed-,$(TIMED_CORNERS))
scan-shift-timed: $(addprefix scan-shift-timed-,$(TIMED_CORNERS))

# one corner each, such as gate-bist-timed-slow_1p08V_125C
gate-bist-timed-%:
	$(call timed_bist,$(SDF_DIR)/vergennes_$*.sdf,$*)

scan-shift-timed-%:
	$(call timed_scan,$(SDF_DIR)/vergennes_$*.sdf,$*)

# Two bad inputs, each of which must fail. An SDF whose core instances are
# misnamed leaves most cells without delays and must fail the annotation check.
# The slow corner's delays stretched by half must break the BIST run.
TIMED_BAD  := $(SIM_DIR)/timed/bad
TIMED_SLOW := $(SDF_DIR)/vergennes_slow_1p08V_125C.sdf

timed-bad:
	@mkdir -p $(TIMED_BAD)/misnamed $(TIMED_BAD)/stretched
	sed 's/^  (INSTANCE u_core/  (INSTANCE u_kore/' $(TIMED_SLOW) > $(TIMED_BAD)/misnamed.sdf
	! python3 scripts/sdf_detached.py --sdf $(TIMED_BAD)/misnamed.sdf --netlist $(TIMED_NETLIST) \
	    --full-netlist $(TIMED_FULL) --physical-cells "$(PHYSICAL_CELLS)" 2> $(TIMED_BAD)/misnamed/names.txt
	@tail -n 1 $(TIMED_BAD)/misnamed/names.txt
	python3 scripts/scan_shift_bench.py $(CHAIN_LIST) $(TIMED_BAD)/misnamed/scan_shift_tb.sv --netlist $(TIMED_NETLIST)
	$(call file_list,$(TIMED_BAD)/misnamed/scan.f,$(KIT_VERILOG) $(TIMED_NETLIST) $(SRAM_MODEL) $(TIMED_BAD)/misnamed/scan_shift_tb.sv)
	detached=$$(python3 scripts/sdf_detached.py --sdf $(TIMED_SLOW) --netlist $(TIMED_NETLIST) \
	    --full-netlist $(TIMED_FULL) --physical-cells "$(PHYSICAL_CELLS)") && \
	! SIM_SDF=$(TIMED_BAD)/misnamed.sdf SIM_SDF_INSTANCE=scan_shift_tb.dut SIM_SDF_DELAYS=max SIM_SDF_DETACHED=$$detached \
	    SIM_TIMEOUT=600 $(call bench_run,gate,scan_shift_tb,$(TIMED_BAD)/misnamed/scan.f,$(TIMED_BAD)/misnamed) \
	    > $(TIMED_BAD)/misnamed/summary.txt
	@cat $(TIMED_BAD)/misnamed/summary.txt
	grep -q 'SDF not fully annotated' $(TIMED_BAD)/misnamed/summary.txt
	python3 scripts/scale_sdf.py $(TIMED_SLOW) $(TIMED_BAD)/vergennes_stretched.sdf --factor 1.5
	! $(MAKE) --no-print-directory gate-bist-timed TIMED_CORNERS=stretched SDF_DIR=$(TIMED_BAD) \
	    SIM_DIR=$(TIMED_BAD) > $(TIMED_BAD)/stretched/summary.txt 2>&1
	@grep -E '^(PASS|FAIL) ' $(TIMED_BAD)/stretched/summary.txt
	@$(call failed_by_bench,$(TIMED_BAD)/timed/stretched/bist.log)

# Both arbitration cases must fail, by the bench's own verdict, on the node
# before its mend: the release's sources with ARBITRATION_PATCH taken off
# again, in a copy. Run as c-arbitration-before or deepb-arbitration-before.
ARBITRATION_BEFORE = $(BUILD)/arbitration_before

.PHONY: arbitration-before
arbitration-before:
	rm -rf $(ARBITRATION_BEFORE) && mkdir -p $(ARBITRATION_BEFORE) && cp -r $(ARBITRATION_SOURCE)/rtl $(ARBITRATION_BEFORE)/
	patch -d $(ARBITRATION_BEFORE) -R -p1 --no-backup-if-mismatch < $(ARBITRATION_PATCH)
	$(call file_list,$(ARBITRATION_BEFORE)/files.f,$(KIT_VERILOG) \
	    $(patsubst $(ARBITRATION_SOURCE)/rtl/%,$(ARBITRATION_BEFORE)/rtl/%,$(SIM_RTL)) $(BENCH_FILES))
	! SIM_TIMEOUT=120 $(call bench_run,rtl,vergennes_tb,$(ARBITRATION_BEFORE)/files.f,$(ARBITRATION_BEFORE)/runs, \
	    --run +test=arbitration_priority --run +test=arbitration_round_robin --period $(CORE_PERIOD))
	@$(call failed_by_bench,$(ARBITRATION_BEFORE)/runs/arbitration_priority.log)
	@$(call failed_by_bench,$(ARBITRATION_BEFORE)/runs/arbitration_round_robin.log)
