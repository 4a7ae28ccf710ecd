# ============================================================================
# spares.mk   Spare cell and abstract checks of both levels
# ============================================================================

SPARES_DIR   := $(BUILD)/spares
SPARE_LEFS   := $(filter %_1x_220121a.lef,$(LANE_KIT_LEFS))
SPARE_LEVELS := sre_lane:$(LANE_DIR):15 sre_top:$(TOP_DIR):25

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------
# Completeness, ties, reach and area of each level's groups on its routed
# layout, and the inventory that the integration notes carry
#   $(call spare_level,LEVEL,LAYOUT,REACH)
define spare_level
python3 scripts/spare_check.py --def $(2)/final.def --lef $(SPARE_LEFS) --level $(1) \
	--reach-um $(3) --area-min-pct 1.5 --area-max-pct 4.0 > $(SPARES_DIR)/$(1)_check.txt 2>&1 \
	|| status=1; cat $(SPARES_DIR)/$(1)_check.txt; \
python3 scripts/spare_inventory.py --def $(2)/final.def --level $(1) --out $(SPARES_DIR)/$(1)_spares.csv || status=1;
endef

spare-check: $(LANE_STAMPS)/final.out $(TOP_STAMPS)/final.out
	mkdir -p $(SPARES_DIR)
	status=0; \
	$(foreach level,$(SPARE_LEVELS),$(call spare_level,$(word 1,$(subst :, ,$(level))),$(word 2,$(subst :, ,$(level))),$(word 3,$(subst :, ,$(level))))) \
	exit $$status

# Placement pictures with the spares marked, fill and taps hidden
$(LANE_DIR)/spares.png: $(LANE_STAMPS)/final.out flow/common/spare_picture.py
	klayout -zz -r flow/common/spare_picture.py -rd design=$(LANE_DIR)/final.def -rd lefs="$(SPARE_LEFS)" \
		-rd picture=$@ -rd ring_um=0.6 -rd width_px=300 -rd height_px=1100 > $(LANE_DIR)/spare_picture.log 2>&1 \
		|| { tail -20 $(LANE_DIR)/spare_picture.log; exit 1; }
	tail -1 $(LANE_DIR)/spare_picture.log
$(TOP_DIR)/spares.png: $(TOP_STAMPS)/final.out $(TOP_LANE_LEF) flow/common/spare_picture.py
	klayout -zz -r flow/common/spare_picture.py -rd design=$(TOP_DIR)/final.def \
		-rd lefs="$(SPARE_LEFS) $(TOP_SRAM_LEFS) $(TOP_LANE_LEF)" \
		-rd picture=$@ -rd ring_um=2.5 -rd width_px=2100 -rd height_px=720 > $(TOP_DIR)/spare_picture.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/spare_picture.log; exit 1; }
	tail -1 $(TOP_DIR)/spare_picture.log

lane-picture: $(LANE_DIR)/spares.png
top-picture: $(TOP_DIR)/spares.png

# Inventories for committing
spare-inventory-update: spare-check
	cp $(SPARES_DIR)/sre_lane_spares.csv $(SPARES_DIR)/sre_top_spares.csv doc/spares/

# ---------------------------------------------------------------------------
# Abstracts against release 1.2
# ---------------------------------------------------------------------------
# The outline and every pin's layer and shape must stay as release 1.2 has
# them, so that the top's floorplan and the chip's stand.
ABSTRACT_REFERENCE := views/release_1.2

abstract-check: $(LANE_VIEW_LEF) $(TOP_VIEW_DIR)/sre_top.lef
	mkdir -p $(SPARES_DIR)
	status=0; \
	python3 scripts/lef_compare.py --reference $(ABSTRACT_REFERENCE)/sre_lane.lef --built $(LANE_VIEW_LEF) \
		> $(SPARES_DIR)/sre_lane_abstract.txt 2>&1 || status=1; cat $(SPARES_DIR)/sre_lane_abstract.txt; \
	python3 scripts/lef_compare.py --reference $(ABSTRACT_REFERENCE)/sre_top.lef --built $(TOP_VIEW_DIR)/sre_top.lef \
		> $(SPARES_DIR)/sre_top_abstract.txt 2>&1 || status=1; cat $(SPARES_DIR)/sre_top_abstract.txt; \
	exit $$status

.PHONY: spare-check spare-inventory-update abstract-check
