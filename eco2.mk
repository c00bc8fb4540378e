# Release 2.2: a metal-only ECO on release 2.1's routed database that brings
# the port clock within its skew over every sink, timed with its wires. The
# function, pins, bench and RTL are release 2.1's; the ECO's layout is in a
# build folder of its own, and every own check of release 2.1 runs on it as
# eco2-TARGET, for example eco2-clock-report or eco2-sram-budget.

ECO2_DIR   := $(BUILD)/eco2
ECO2_FINAL := $(BUILD)/eco2_final
ECO2_START := $(LP_BUILD)/final/final.odb

# The edits (flow/eco2.tcl; cause, trials and figures in runs/eco2.rst)
# Release 2.1's port_clk sinks spread from 2.503 ns (the port-side SRAM clock
# pins, which lead their read-back registers by about 0.5 ns behind the clock
# switches) to 3.120 ns (port 2's ingress writer, behind its clock gate). The
# writer's registers hold the SRAM's write inputs, whose hold needs them late.
# - Port 2's writer gate takes its clock one buffer earlier, at the input of
#   the H-tree buffer that it hung behind: its registers come 0.03 ns
#   earlier, at most 3.089 ns.
# - Each port-side SRAM's switch branch gets a detour on a net of its delay
#   chain, above the SRAM tap, so the SRAM pin and its read-back registers
#   come later together and the reads keep their lead. The lengths bring
#   every SRAM pin to about 2.55 ns; port 2's ingress chain took no more than
#   about 40 um on one net, so its detour is split over two.
# - Two of the writer's address registers get a detour on their outputs, for
#   the hold of port 2's ingress SRAM inputs, which the earlier gate took to
#   0.015 ns at the fast corner. The gate's new wire loads the H-tree buffer
#   ahead of it, so port 2's south-east registers come later, and two paths
#   into its synchronizers, timed in scan shift, fell from 0.028 to 0.019 ns
#   of hold at the fast corner: their launching registers get detours too.
ECO2_SRAM_CLOCK := u_core.g_port[0].u_ingress_buffer.u_sram/A_CLK:1:148 \
    u_core.g_port[0].u_egress_buffer.u_sram/B_CLK:1:85 \
    u_core.g_port[1].u_ingress_buffer.u_sram/A_CLK:1:145 \
    u_core.g_port[1].u_egress_buffer.u_sram/B_CLK:1:110 \
    u_core.g_port[2].u_ingress_buffer.u_sram/A_CLK:1:30 \
    u_core.g_port[2].u_ingress_buffer.u_sram/A_CLK:3:30 \
    u_core.g_port[2].u_egress_buffer.u_sram/B_CLK:1:110 \
    u_core.g_port[3].u_ingress_buffer.u_sram/A_CLK:1:25 \
    u_core.g_port[3].u_egress_buffer.u_sram/B_CLK:1:50
ECO2_HOLD := u_core.g_port[2].u_ingress_writer.mem_addr[1]$$_DFFE_PN0P_/Q:0:100 \
    u_core.g_port[2].u_ingress_writer.mem_addr[0]$$_DFFE_PN0P_/Q:0:40 \
    u_core.g_port[2].u_credit.acknowledge$$_DFF_PN0_/Q:0:50 \
    u_core.g_port[2].u_egress_writer.commit_gray_q[0]$$_DFFE_PN0P_/Q:0:50
ECO2_RAISE  ?= u_core.g_port[2].u_writer_gate.u_gate:1
ECO2_DETOUR ?= $(ECO2_SRAM_CLOCK) $(ECO2_HOLD)
ECO2_LAYERS ?= Metal2-Metal4
ECO2_HELD   ?= Metal5 TopMetal1 TopMetal2

# Own targets, written before the ECO: port_clk skew at most 0.55 ns over
# every sink on the extracted wires (the specification's cap is 0.6 ns),
# insertion at most 3.5 ns, every core_clk SRAM read at least 0.2 ns of setup
# at the slow corner, and supply current at the peak load at most 0.75 of
# half the LEF limit.
ECO2_OWN_TARGETS ?= PORT_CLOCK_INSERTION=3.5 PORT_CLOCK_SKEW=0.55 SRAM_READ_MIN=0.2 CURRENT_DENSITY_TARGET=0.75

ECO2_VARS = $(LP_VARS) $(ECO2_OWN_TARGETS) ECO2_DIR=$(ECO2_DIR) FINAL_DIR=$(ECO2_FINAL) \
    SIGNOFF_CONFIG=signoff/vergennes_133_eco2.toml SIGNOFF_OUT=$(ECO2_DIR)/signoff/vergennes_133_eco2 \
    HANDOFF=$(ECO2_DIR)/handoff SIM_DIR=$(ECO2_DIR)/sim PEAK_LOAD_OUT=$(ECO2_DIR)/peak_load \
    PEAK_LOAD_REPORTS="$(ECO2_DIR)/peak_load/ir_drop.rpt $(ECO2_DIR)/peak_load/current_density.rpt" \
    FLOORPLAN_DEF=$(ECO2_FINAL)/final.def ROUTED_PICTURE=runs/routed_eco2.png \
    ECO2_BEFORE_GDS=$(LP_BUILD)/final/$(TOP).gds MASKS_REPORT=$(ECO2_DIR)/masks.rpt \
    SIGNOFF_EXTRA_CHECKS="reset-chains bist-hook-gate sram-budget power-report layer-masks layer-masks-bad"

# The masks that a metal-only ECO may change: the routing layers that its
# nets are routed on again, with their vias and fill. Every other layer and
# datatype of the GDS, the base layers among them, must be release 2.1's.
ECO2_MASKS_ALLOWED ?= Via1 Metal2 Via2 Metal3 Via3 Metal4
GDS_MAP := $(PLATFORM_DIR)/sg13g2.map

.PHONY: eco2 eco2-gds

# the edits on a copy of release 2.1's routed database
eco2:
	$(MAKE) --no-print-directory lp-eco
	$(call stage,eco2_final,$(ECO2_START) $(SDC_FILES) $(wildcard constraints/grade_133/*.sdc) flow/config.mk \
	    flow/load.tcl flow/checks.tcl flow/eco2.tcl $(ECO2_ROUTING_HOOK),$(ECO2_RAISE) | $(ECO2_DETOUR) | $(ECO2_LAYERS) | $(ECO2_HELD), \
	    NETLIST=$(LP_BUILD)/synth/$(TOP).v MODE_SDC=constraints/grade_133/func.sdc SDC_DIR=constraints/grade_133 \
	    STAGE_OUT=$(ECO2_FINAL) START_DB=$(ECO2_START) CLOCK_TREE_BUILT=1 \
	    ECO2_RAISE='$(ECO2_RAISE)' ECO2_DETOUR='$(ECO2_DETOUR)' ECO2_LAYERS=$(ECO2_LAYERS) ECO2_HELD='$(ECO2_HELD)' \
	    ECO2_ROUTING_HOOK=$(ECO2_ROUTING_HOOK) $(LAYOUT_COMMAND) flow/eco2.tcl)

# seal ring, merge and fill as for release 2.1, with its fill passes
eco2-gds: eco2
	$(call stage,eco2_gds,$(ECO2_FINAL)/final.def scripts/merge_gds.py scripts/fill_gds.py $(CELL_GDS) $(LEF_FILES),$(LP_FILL), \
	    die=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(ECO2_FINAL)/final.def) && \
	    PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	        -rd width=$$die -rd height=$$die -rd output=$(BUILD)/eco2_gds/sealring.gds && \
	    $(PYTHON_EXE) scripts/merge_gds.py --def $(ECO2_FINAL)/final.def --lef $(LEF_FILES) --gds $(CELL_GDS) \
	        --map $(PLATFORM_DIR)/sg13g2.map --seal $(BUILD)/eco2_gds/sealring.gds --out $(BUILD)/eco2_gds/merged.gds && \
	    $(PYTHON_EXE) scripts/fill_gds.py --gds $(BUILD)/eco2_gds/merged.gds --out $(ECO2_FINAL)/$(TOP).gds \
	        --keep-out-cells $(FILL_KEEP_OUT) $(LP_FILL))

# Per-layer comparison of the final GDS with release 2.1's, and the same with
# Metal4 held, which must fail on it. Run with ECO2_VARS (eco2-layer-masks).
.PHONY: layer-masks layer-masks-bad
layer-masks:
	@mkdir -p $(dir $(MASKS_REPORT))
	$(PYTHON_EXE) scripts/gds_layer_diff.py --before $(ECO2_BEFORE_GDS) --after $(FINAL_DIR)/$(TOP).gds \
	    --map $(GDS_MAP) --allowed $(ECO2_MASKS_ALLOWED) --report $(MASKS_REPORT) > $(MASKS_REPORT).log
	grep -v ' same$$' $(MASKS_REPORT).log

layer-masks-bad:
	! $(PYTHON_EXE) scripts/gds_layer_diff.py --before $(ECO2_BEFORE_GDS) --after $(FINAL_DIR)/$(TOP).gds \
	    --map $(GDS_MAP) --allowed $(filter-out Metal4,$(ECO2_MASKS_ALLOWED)) > $(MASKS_REPORT).bad
	grep '^FAIL, held layers changed: Metal4 50/0' $(MASKS_REPORT).bad

# The ECO's whole sign-off: release 2.1's GDS first (the masks' reference),
# then the sign-off command on the ECO's configuration, the hand-off views
# and every own check of release 2.1 on the ECO's layout. SIGNOFF_FLAGS may
# add --record or --release.
.PHONY: eco2-signoff
eco2-signoff: eco2-gds
	$(MAKE) --no-print-directory lp-gds
	$(MAKE) --no-print-directory signoff $(ECO2_VARS)

# The wire that the ECO took off and added, over the die and the macros
.PHONY: eco2-picture
eco2-picture: eco2
	$(PYTHON_EXE) scripts/eco_picture.py --before $(LP_BUILD)/final/final.def --after $(ECO2_FINAL)/final.def \
	    --lef $(SRAM_LEFS) --out runs/eco2_changes.png

# any layout target on the ECO's final layout
eco2-%: eco2
	$(MAKE) --no-print-directory lp-src
	$(MAKE) --no-print-directory $* $(ECO2_VARS)
