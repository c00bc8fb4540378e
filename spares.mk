# Spare-cell islands of release 2.3: the mix, pitch and reach derived from the
# chip's past changes, and the reach check on a placed or routed DEF.

# The settings file is read by b.mk, whose targets pass them on, so that no
# other layout sees them.
SPARE_SETTINGS := b/spares.mk

SPARE_BUDGET    ?= 6000
SPARE_REACH_DEF ?= $(FINAL_DIR)/final.def
SPARE_REACH = python3 scripts/spare_reach.py --types "$(SPARE_MIX)" --lef $(CELL_LEF)

SPARE_SUPPLY = python3 scripts/spare_supply.py --lef $(CELL_LEF)

.PHONY: spare-model spare-reach spare-reach-case spare-reach-bad spare-supply spare-supply-bad

spare-model:
	python3 scripts/spare_model.py --cell-lef $(CELL_LEF) --sram-lef $(KIT_SRAM)/lef/$(SRAM).lef \
	    --sram $(SRAM) --core-side $(CORE_SIDE) --channel $(TILE_CHANNEL) --halo $(MACRO_HALO) \
	    --budget $(SPARE_BUDGET) --out $(SPARE_SETTINGS)

# each run as b-TARGET, with the release's settings
spare-reach:
	$(SPARE_REACH) --max $(SPARE_REACH_MAX) $(SPARE_REACH_DEF)

spare-reach-case:
	$(SPARE_REACH) --max $(SPARE_REACH_MAX) tests/cases/spare_reach_good.def

# The bad case adds a register in the far corner of the good one, about
# 1,000 um from either island.
spare-reach-bad:
	@mkdir -p $(BUILD)/spares
	! $(SPARE_REACH) --max $(SPARE_REACH_MAX) tests/cases/spare_reach_bad.def > $(BUILD)/spares/reach_bad.txt
	cat $(BUILD)/spares/reach_bad.txt
	grep -q "^FAIL: sg13g2_mux2_1: 1000.9 um from u_core.g_port_3_.u_rx.frame_q exceeds $(SPARE_REACH_MAX).0 um" \
	    $(BUILD)/spares/reach_bad.txt

# Each past change against the spares within 500 um of its sites, a spare
# counted once for the whole change. The bad case asks twice the demand on the
# same DEF, which the readers' islands cannot meet.
spare-supply:
	$(SPARE_SUPPLY) $(SPARE_REACH_DEF)

spare-supply-bad:
	@mkdir -p $(BUILD)/spares
	! $(SPARE_SUPPLY) --scale 2 $(SPARE_REACH_DEF) > $(BUILD)/spares/supply_bad.txt
	cat $(BUILD)/spares/supply_bad.txt
	grep -q "^FAIL: Release 2.1, reader holds its address .*: sg13g2_mux2_1 short by [0-9]* of 72" \
	    $(BUILD)/spares/supply_bad.txt

# Revision bits on Metal2 and Via1 alone, with each unused tie pin free of
# other nets' Metal2. The bad case moves bit 0 to Metal3 and lays bit 1's
# wire over bit 0's unused pin, on a copy of the same DEF.
REVISION_DEF    ?= $(FINAL_DIR)/final.def
REVISION_LAYERS  = python3 scripts/revision_layers.py --lef $(TECH_LEF) --lef $(CELL_LEF) --bits $(REVISION_BITS)

.PHONY: revision-layers revision-layers-bad
revision-layers:
	$(REVISION_LAYERS) $(REVISION_DEF)

revision-layers-bad:
	@mkdir -p $(BUILD)/spares
	python3 tests/cases/revision_layers_bad.py $(REVISION_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    --out $(BUILD)/spares/revision_bad.def
	! $(REVISION_LAYERS) $(BUILD)/spares/revision_bad.def > $(BUILD)/spares/revision_bad.txt
	cat $(BUILD)/spares/revision_bad.txt
	grep -q "^FAIL: u_core.u_front.u_revision.g_bit\[0\]: wire on Metal3" $(BUILD)/spares/revision_bad.txt
	grep -q "^FAIL: u_core.u_front.u_revision.g_bit\[0\]: Metal2 of .* over u_core.u_front.u_revision.g_bit\[0\]" \
	    $(BUILD)/spares/revision_bad.txt
