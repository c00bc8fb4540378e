# Metal-only trial on a copy of release 2.3's routed database: REVISION bit 2
# moved to its tie-high cell, so that the register reads 0x00000207, and one
# spare buffer put in series on a signal net. Not a release. Run the targets
# as b-TARGET, for example make b-metal-trial, so that BUILD is release 2.3's
# folder. The trial writes into folders of its own beside the release's.

TRIAL_DIR       = $(BUILD)/trial
TRIAL_FLIP_DIR  = $(BUILD)/trial_flip
TRIAL_START     = $(BUILD)/final/final.odb

# Edits (flow/metal_trial.tcl)
# The flip stays on the revision nets' own layer. The spare buffer goes ahead
# of the nearest load within reach that has at least TRIAL_SLACK_MIN of setup
# slack on placement wires, on a net whose wire lies on Metal1 to Metal3.
TRIAL_FLIP         ?= u_core.u_front.u_revision.g_bit[2]
TRIAL_FLIP_LAYERS  ?= Metal2-Metal2
TRIAL_SPARE        ?= spare_r2c2_buf_1_0
TRIAL_SPARE_LAYERS ?= Metal2-Metal3
TRIAL_SPARE_REACH  ?= 30
TRIAL_SLACK_MIN    ?= 1.0
TRIAL_REVISION     ?= 00000207
RELEASE_REVISION   ?= 00000203

# Masks that each layout may change. The flip alone must keep to Via1 and
# Metal2, with their fill.
TRIAL_FLIP_MASKS ?= Via1 Metal2
TRIAL_MASKS      ?= Via1 Metal2 Via2 Metal3
TRIAL_GDS_MAP     = $(PLATFORM_DIR)/sg13g2.map

.PHONY: metal-trial metal-trial-layout metal-trial-gds metal-trial-flip-gds metal-trial-masks metal-trial-masks-bad
.PHONY: metal-trial-read metal-trial-read-bad metal-trial-timing metal-trial-checks

# $(call trial_layout,STAGE,FLIP,SPARE)
define trial_layout
	$(call stage,$(1),$(TRIAL_START) $(SDC_FILES) flow/config.mk flow/load.tcl flow/checks.tcl flow/metal_trial.tcl \
	    $(NET_LAYERS_HOOK),$(2) | $(TRIAL_FLIP_LAYERS) | $(3) | $(TRIAL_SPARE_LAYERS) $(TRIAL_SPARE_REACH) $(TRIAL_SLACK_MIN), \
	    NETLIST=$(SYNTH_NETLIST) MODE_SDC=$(SDC_DIR)/func.sdc STAGE_OUT=$(BUILD)/$(1) START_DB=$(TRIAL_START) \
	    CLOCK_TREE_BUILT=1 TRIAL_FLIP='$(2)' TRIAL_FLIP_LAYERS=$(TRIAL_FLIP_LAYERS) TRIAL_SPARE='$(3)' \
	    TRIAL_SPARE_LAYERS=$(TRIAL_SPARE_LAYERS) TRIAL_SPARE_REACH=$(TRIAL_SPARE_REACH) \
	    TRIAL_SLACK_MIN=$(TRIAL_SLACK_MIN) $(LAYOUT_COMMAND) flow/metal_trial.tcl)
endef

# $(call trial_gds,STAGE,LAYOUT_FOLDER), the release's seal ring, merge and fill
define trial_gds
	$(call stage,$(1),$(2)/final.def scripts/merge_gds.py scripts/fill_gds.py $(CELL_GDS) $(LEF_FILES),$(strip $(FILL_OPTIONS)), \
	    die=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $(2)/final.def) && \
	    PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	        -rd width=$$die -rd height=$$die -rd output=$(BUILD)/$(1)/sealring.gds && \
	    $(PYTHON_EXE) scripts/merge_gds.py --def $(2)/final.def --lef $(LEF_FILES) --gds $(CELL_GDS) \
	        --map $(PLATFORM_DIR)/sg13g2.map --seal $(BUILD)/$(1)/sealring.gds --out $(BUILD)/$(1)/merged.gds && \
	    $(PYTHON_EXE) scripts/fill_gds.py --gds $(BUILD)/$(1)/merged.gds --out $(2)/$(TOP).gds \
	        --keep-out-cells $(FILL_KEEP_OUT) $(FILL_OPTIONS))
endef

# the flip and the spare together, and the flip alone for its masks
metal-trial-layout: gds
	$(call trial_layout,trial,$(TRIAL_FLIP),$(TRIAL_SPARE))
	$(call trial_layout,trial_flip,$(TRIAL_FLIP),)

metal-trial: metal-trial-gds metal-trial-flip-gds

metal-trial-gds: metal-trial-layout
	$(call trial_gds,trial_gds,$(TRIAL_DIR))

metal-trial-flip-gds: metal-trial-layout
	$(call trial_gds,trial_flip_gds,$(TRIAL_FLIP_DIR))

# Per-layer comparison with release 2.3's GDS, and the trial against the
# flip's masks alone, which must fail on Metal3.
metal-trial-masks: metal-trial
	set -o pipefail; $(PYTHON_EXE) scripts/gds_layer_diff.py --before $(BUILD)/final/$(TOP).gds --after $(TRIAL_FLIP_DIR)/$(TOP).gds \
	    --map $(TRIAL_GDS_MAP) --allowed $(TRIAL_FLIP_MASKS) --report $(TRIAL_FLIP_DIR)/masks.rpt | grep -v ' same$$'
	set -o pipefail; $(PYTHON_EXE) scripts/gds_layer_diff.py --before $(BUILD)/final/$(TOP).gds --after $(TRIAL_DIR)/$(TOP).gds \
	    --map $(TRIAL_GDS_MAP) --allowed $(TRIAL_MASKS) --report $(TRIAL_DIR)/masks.rpt | grep -v ' same$$'

metal-trial-masks-bad: metal-trial
	! $(PYTHON_EXE) scripts/gds_layer_diff.py --before $(BUILD)/final/$(TOP).gds --after $(TRIAL_DIR)/$(TOP).gds \
	    --map $(TRIAL_GDS_MAP) --allowed $(TRIAL_FLIP_MASKS) > $(TRIAL_DIR)/masks.rpt.bad
	grep '^FAIL, held layers changed: .*Metal3 ' $(TRIAL_DIR)/masks.rpt.bad

# REVISION read on the netlists of the trial and of the release, and the
# release's netlist against the trial's value, which must fail.
TRIAL_READ_OUT = $(BUILD)/trial_read/$(1)
TRIAL_READ_RUN = SIM_TIMEOUT=600 $(call bench_run,gate,revision_read_tb,$(call TRIAL_READ_OUT,$(1))/files.f, \
    $(call TRIAL_READ_OUT,$(1)),--run +revision=$(2))

# $(call revision_netlist,NAME,DATABASE)
define revision_netlist
	$(SIM) netlist $(2) $(call TRIAL_READ_OUT,$(1))/$(TOP).v
	$(call file_list,$(call TRIAL_READ_OUT,$(1))/files.f,$(KIT_VERILOG) $(call TRIAL_READ_OUT,$(1))/$(TOP).v \
	    $(SRAM_MODEL) tests/cases/revision_read_tb.sv)
endef

metal-trial-read: metal-trial-layout
	$(call revision_netlist,trial,$(TRIAL_DIR)/final.odb)
	$(call TRIAL_READ_RUN,trial,$(TRIAL_REVISION))
	$(call revision_netlist,release,$(BUILD)/final/final.odb)
	$(call TRIAL_READ_RUN,release,$(RELEASE_REVISION))

metal-trial-read-bad: metal-trial-read
	! $(call TRIAL_READ_RUN,release,$(TRIAL_REVISION))
	@$(call failed_by_bench,$(call TRIAL_READ_OUT,release)/revision=$(TRIAL_REVISION).log)

# setup and hold of the trial's layout in every mode at each corner
metal-trial-timing: metal-trial-layout
	$(MAKE) --no-print-directory timing-final FINAL_DIR=$(TRIAL_DIR)

metal-trial-checks: metal-trial-masks metal-trial-masks-bad metal-trial-read metal-trial-read-bad metal-trial-timing

# Sign-off checks of the layout on a copy of release 2.3's configuration that
# names the trial's DEF and GDS. The logic checks are left out, since the
# trial's netlist differs from the synthesized one by design.
TRIAL_SIGNOFF_CHECKS ?= placement,routing,antenna,parasitics,slack,electrical,drc,lvs
TRIAL_SIGNOFF_OUT    ?= $(BUILD)/trial-so
TRIAL_SIGNOFF_CONFIG  = $(TRIAL_DIR)/vergennes_133_b_trial.toml

.PHONY: metal-trial-signoff
metal-trial-signoff: metal-trial
	sed -e 's|^def = .*|def = "$(TRIAL_DIR)/final.def"|' -e 's|^gds = "build/.*|gds = "$(TRIAL_DIR)/$(TOP).gds"|' \
	    $(SIGNOFF_CONFIG) > $(TRIAL_SIGNOFF_CONFIG)
	grep -q '^def = "$(TRIAL_DIR)/final.def"' $(TRIAL_SIGNOFF_CONFIG)
	grep -q '^gds = "$(TRIAL_DIR)/$(TOP).gds"' $(TRIAL_SIGNOFF_CONFIG)
	signoff run $(TRIAL_SIGNOFF_CONFIG) --only $(TRIAL_SIGNOFF_CHECKS) --out $(TRIAL_SIGNOFF_OUT) -j $(THREADS)
