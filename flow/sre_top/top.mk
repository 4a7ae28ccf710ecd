# ============================================================================
# top.mk   Builds of the top level through placement
# ============================================================================

include tools/top_tools.mk

# ---------------------------------------------------------------------------
# Sources, views and constraints
# ---------------------------------------------------------------------------
TOP_DIR    := $(BUILD)/sre_top
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_RTL    ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))

TOP_SDC_FUNC  := constraints/sre_top_func.sdc
TOP_SDC_SHIFT := constraints/sre_top_shift.sdc
TOP_SDC_ALL   := $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) constraints/sre_top_common.sdc

# The partition's views come from the lane rules; a placeholder may stand in
# on the command line while they are built.
TOP_LANE_LEF    ?= $(LANE_LEF)
TOP_LANE_LIB_SS ?= $(LANE_LIB_SS)
TOP_LANE_LIB_FF ?= $(LANE_LIB_FF)
TOP_LANE_LIB_TT ?= $(LANE_LIB_TT)

KIT_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SRAM_LIBS  := $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_128x64,$(KIT_LIB_DIR)/$(macro).lib)
TOP_MACRO_LIBS := $(TOP_SRAM_LIBS) $(TOP_LANE_LIB_SS)

TOP_FLOW := flow/sre_top/setup.tcl $(FLOW_COMMON)
TOP_ENV   = FLOW_SDC="$(TOP_SDC_FUNC)" TOP_BUILD=$(TOP_DIR) TOP_NETLIST=$(TOP_DIR)/synth.v \
	LANE_LEF=$(TOP_LANE_LEF) \
	LANE_LIBS="SS $(TOP_LANE_LIB_SS) FF $(TOP_LANE_LIB_FF) TT $(TOP_LANE_LIB_TT)"

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
# Synthesis with the partitions and SRAMs as macros
$(TOP_STAMPS)/synth.done: $(TOP_MACRO_LIBS) \
		$(call input_stamp,$(TOP_STAMPS)/synth,$(TOP_RTL) $(TOP_SDC_ALL) $(TOP_MACRO_LIBS) tools/synth_top.tcl flow/common/kit.tcl,$(TOP_RTL))
	@test -n "$(strip $(TOP_RTL))" || { echo "no top RTL under rtl/top and rtl/common"; exit 1; }
	mkdir -p $(TOP_DIR)
	$(call synthesize_top,sre_top,$(TOP_DIR),$(TOP_SDC_FUNC),$(TOP_RTL),$(TOP_MACRO_LIBS)) || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack)" $(TOP_DIR)/synth.log
	$(call output_stamp,$(TOP_STAMPS)/synth,$(TOP_DIR)/synth.v)
$(TOP_STAMPS)/synth.out: $(TOP_STAMPS)/synth.done ;

# Floorplan: outline, partitions and SRAMs, pins, taps and grid
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.out $(TOP_LANE_LEF) $(TOP_LANE_LIB_FF) $(TOP_LANE_LIB_TT) \
		$(call input_stamp,$(TOP_STAMPS)/floorplan,$(TOP_FLOW) $(TOP_SDC_ALL) $(TOP_LANE_LEF) \
		flow/sre_top/floorplan.tcl flow/sre_top/macros.tcl flow/sre_top/pins.tcl flow/sre_top/grid.tcl)
	$(TOP_ENV) $(call place_and_route,flow/sre_top/floorplan.tcl,$(TOP_DIR)/floorplan.log) || { tail -20 $(TOP_DIR)/floorplan.log; exit 1; }
	grep -E "^(outline|lane row|memory field)" $(TOP_DIR)/floorplan.log
	$(call output_stamp,$(TOP_STAMPS)/floorplan,$(TOP_DIR)/1_floorplan.def)
$(TOP_STAMPS)/floorplan.out: $(TOP_STAMPS)/floorplan.done ;

# Placement: global placement, port buffers, repair, legal placement
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.out \
		$(call input_stamp,$(TOP_STAMPS)/place,$(TOP_FLOW) $(TOP_SDC_ALL) flow/sre_top/place.tcl flow/sre_top/regions.tcl flow/sre_top/reports.tcl)
	$(TOP_ENV) $(call place_and_route,flow/sre_top/place.tcl,$(TOP_DIR)/place.log) || { tail -20 $(TOP_DIR)/place.log; exit 1; }
	cat $(TOP_DIR)/2_place.figures.txt
	$(call output_stamp,$(TOP_STAMPS)/place,$(TOP_DIR)/2_place.def)
$(TOP_STAMPS)/place.out: $(TOP_STAMPS)/place.done ;

# First global route: overflow and the strip's crossing into the memory field
$(TOP_STAMPS)/groute.done: $(TOP_STAMPS)/place.out \
		$(call input_stamp,$(TOP_STAMPS)/groute,$(TOP_FLOW) flow/sre_top/route_check.tcl flow/sre_top/crossing.tcl)
	$(TOP_ENV) $(call place_and_route,flow/sre_top/route_check.tcl,$(TOP_DIR)/groute.log) || { tail -20 $(TOP_DIR)/groute.log; exit 1; }
	cat $(TOP_DIR)/3_groute_crossing.txt
	$(call output_stamp,$(TOP_STAMPS)/groute,$(TOP_DIR)/3_groute_congestion.rpt $(TOP_DIR)/3_groute_crossing.txt)
$(TOP_STAMPS)/groute.out: $(TOP_STAMPS)/groute.done ;

# Clock tree, SRAM branch and hold repair
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.out \
		$(call input_stamp,$(TOP_STAMPS)/cts,$(TOP_FLOW) $(TOP_SDC_ALL) flow/sre_top/cts.tcl flow/sre_top/reports.tcl)
	$(TOP_ENV) $(call place_and_route,flow/sre_top/cts.tcl,$(TOP_DIR)/cts.log) || { tail -20 $(TOP_DIR)/cts.log; exit 1; }
	cat $(TOP_DIR)/4_cts.figures.txt $(TOP_DIR)/4_cts.clock.txt
	$(call output_stamp,$(TOP_STAMPS)/cts,$(TOP_DIR)/4_cts.def)
$(TOP_STAMPS)/cts.out: $(TOP_STAMPS)/cts.done ;

# Global route behind the tree
$(TOP_STAMPS)/cts_groute.done: $(TOP_STAMPS)/cts.out \
		$(call input_stamp,$(TOP_STAMPS)/cts_groute,$(TOP_FLOW) flow/sre_top/route_check.tcl flow/sre_top/crossing.tcl)
	$(TOP_ENV) ROUTE_STAGE=4_cts ROUTE_NAME=5_groute \
		$(call place_and_route,flow/sre_top/route_check.tcl,$(TOP_DIR)/cts_groute.log) || { tail -20 $(TOP_DIR)/cts_groute.log; exit 1; }
	cat $(TOP_DIR)/5_groute_crossing.txt
	$(call output_stamp,$(TOP_STAMPS)/cts_groute,$(TOP_DIR)/5_groute_congestion.rpt $(TOP_DIR)/5_groute_crossing.txt)
$(TOP_STAMPS)/cts_groute.out: $(TOP_STAMPS)/cts_groute.done ;

# ---------------------------------------------------------------------------
# Top targets
# ---------------------------------------------------------------------------
top-synth:     $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place:     $(TOP_STAMPS)/place.done
top-groute:    $(TOP_STAMPS)/groute.done
top-cts:       $(TOP_STAMPS)/cts.done
top-cts-groute: $(TOP_STAMPS)/cts_groute.done

top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/sre_top.toml --early $(TOP_DIR)/2_place.def --out $(BUILD)/signoff_early_top

top-early-synth: $(TOP_STAMPS)/synth.done
	signoff run signoff/sre_top.toml --early $(TOP_DIR)/synth.v --out $(BUILD)/signoff_early_top

top-design:
	signoff run signoff/sre_top.toml --only lock,design --out $(BUILD)/signoff_design_top

top-clean:
	rm -rf $(TOP_DIR) $(BUILD)/signoff_early_top $(BUILD)/signoff_design_top

.PHONY: top-synth top-floorplan top-place top-groute top-cts top-cts-groute top-early top-early-synth top-design top-clean
