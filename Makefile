# ============================================================================
# Makefile   Builds of the lane partition and its views
# ============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := lane-help

include tools/tools.mk

comma := ,
empty :=
space := $(empty) $(empty)

KIT_LIBS_SS := $(shell echo 'source flow/common/kit.tcl; puts [kit_liberty SS]' | tclsh)
FLOW_COMMON := flow/common/kit.tcl flow/common/setup.tcl flow/common/checks.tcl

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# A stage reruns only when the content of its inputs changes. input_stamp
# hashes files and settings as make reads this file, and rewrites STAMP.in
# only when the hash differs. A stage's recipe ends with output_stamp, which
# rewrites STAMP.out only when its outputs differ, so later stages stay put
# when a rerun gives the same result.
#   $(call input_stamp,STAMP,FILES,SETTINGS)   gives STAMP.in
#   $(call output_stamp,STAMP,FILES)           in a recipe; later stages take STAMP.out
input_stamp = $(shell mkdir -p $(dir $(1)) && \
	hash=$$( { cat $(2) /dev/null; echo '$(3)'; } | sha256sum | cut -c1-64 ) && \
	{ [ "$$(cat $(1).in 2>/dev/null)" = "$$hash" ] || echo $$hash > $(1).in; } && echo $(1).in)
output_stamp = sha256sum $(2) | cut -c1-64 > $(1).new && \
	{ cmp -s $(1).new $(1).out || mv $(1).new $(1).out; } && rm -f $(1).new && touch $(1).done

# ---------------------------------------------------------------------------
# Lane partition
# ---------------------------------------------------------------------------
# For the top level (flow/sre_top/top.mk):
#   LANE_LEF, LANE_LIBS      abstract and one Liberty view a corner
#   LANE_LIB_SS, _FF, _TT    the same views by corner
#   LANE_DEF                 placed lane
#   LANE_WIDTH, LANE_HEIGHT  die size in um
#   LANE_STAMPS/place.out    changes only when the placed lane changes
# A stage of the top follows the same pattern as the lane's: a .done target
# that takes input_stamp and earlier .out stamps, runs synthesize or
# place_and_route, and ends with output_stamp.
LANE_DIR    := $(BUILD)/sre_lane
LANE_STAMPS := $(LANE_DIR)/stamps
LANE_RTL    ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))

# Synthesis works on a copy of the RTL, which the equivalence checks take as
# their reference, so that a netlist is always compared with its own source.
LANE_RTL_COPY = $(addprefix $(LANE_DIR)/rtl/,$(notdir $(LANE_RTL)))

LANE_SDC_FUNC  := constraints/sre_lane_drive.sdc constraints/sre_lane_func.sdc constraints/sre_lane_budgets.sdc
LANE_SDC_SHIFT := constraints/sre_lane_drive.sdc constraints/sre_lane_shift.sdc constraints/sre_lane_budgets.sdc
LANE_SDC_VIEW  := constraints/sre_lane_func.sdc constraints/sre_lane_budgets.sdc
LANE_SDC       := $(sort $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT))

# Outline from the first synthesis at 58% utilization (make lane-outline).
LANE_WIDTH  ?= 34.992
LANE_HEIGHT ?= 130.14

LANE_CORNERS := SS FF TT
LANE_LEF     := $(LANE_DIR)/sre_lane.lef
LANE_LIBS    := $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/sre_lane_$(corner).lib)
$(foreach corner,$(LANE_CORNERS),$(eval LANE_LIB_$(corner) := $(LANE_DIR)/sre_lane_$(corner).lib))
LANE_DEF     := $(LANE_DIR)/placed.def

LANE_ENV = FLOW_SDC="$(LANE_SDC_FUNC)" LANE_BUILD=$(LANE_DIR) LANE_NETLIST=$(LANE_DIR)/synth.v \
	LANE_WIDTH=$(LANE_WIDTH) LANE_HEIGHT=$(LANE_HEIGHT)

# Synthesis
$(LANE_STAMPS)/synth.done: $(call input_stamp,$(LANE_STAMPS)/synth,$(LANE_RTL) $(LANE_SDC_FUNC) tools/synth.tcl flow/common/kit.tcl,$(LANE_RTL))
	@test -n "$(strip $(LANE_RTL))" || { echo "no lane RTL under rtl/lane and rtl/common"; exit 1; }
	rm -rf $(LANE_DIR)/rtl && mkdir -p $(LANE_DIR)/rtl
	cp $(LANE_RTL) $(LANE_DIR)/rtl/
	$(call synthesize,sre_lane,$(LANE_DIR),$(LANE_SDC_FUNC),$(LANE_RTL_COPY)) || { tail -20 $(LANE_DIR)/synth.log; exit 1; }
	$(LANE_ENV) $(call place_and_route,flow/sre_lane/outline.tcl,$(LANE_DIR)/outline.log) || { tail -20 $(LANE_DIR)/outline.log; exit 1; }
	cat $(LANE_DIR)/synth_counts.txt
	$(call output_stamp,$(LANE_STAMPS)/synth,$(LANE_DIR)/synth.v)
$(LANE_STAMPS)/synth.out: $(LANE_STAMPS)/synth.done ;

# Floorplan: outline, pins, scan flops, taps and grid
$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/synth.out \
		$(call input_stamp,$(LANE_STAMPS)/floorplan,$(FLOW_COMMON) $(LANE_SDC_FUNC) \
		flow/sre_lane/floorplan.tcl flow/sre_lane/pins.tcl flow/sre_lane/scan_swap.tcl flow/sre_lane/grid.tcl,\
		$(LANE_WIDTH) $(LANE_HEIGHT))
	$(LANE_ENV) $(call place_and_route,flow/sre_lane/floorplan.tcl,$(LANE_DIR)/floorplan.log) || { tail -20 $(LANE_DIR)/floorplan.log; exit 1; }
	$(call output_stamp,$(LANE_STAMPS)/floorplan,$(LANE_DIR)/floorplan.def)
$(LANE_STAMPS)/floorplan.out: $(LANE_STAMPS)/floorplan.done ;

# Placement: global placement, scan chains, repair, legal placement
$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/floorplan.out \
		$(call input_stamp,$(LANE_STAMPS)/place,$(FLOW_COMMON) $(LANE_SDC) \
		flow/sre_lane/place.tcl flow/sre_lane/scan_stitch.tcl flow/sre_lane/reports.tcl flow/sre_lane/shift_check.tcl)
	$(LANE_ENV) LANE_STAGE=place $(call place_and_route,flow/sre_lane/place.tcl,$(LANE_DIR)/place.log) || { tail -20 $(LANE_DIR)/place.log; exit 1; }
	$(LANE_ENV) FLOW_SDC="$(LANE_SDC_SHIFT)" LANE_STAGE=place_shift \
		$(call place_and_route,flow/sre_lane/shift_check.tcl,$(LANE_DIR)/place_shift.log) || { tail -20 $(LANE_DIR)/place_shift.log; exit 1; }
	$(call output_stamp,$(LANE_STAMPS)/place,$(LANE_DIR)/placed.def $(LANE_DIR)/placed.v)
$(LANE_STAMPS)/place.out: $(LANE_STAMPS)/place.done ;

# Views, each corner's Liberty in a session of its own
$(LANE_DIR)/sre_lane_%.lib: $(LANE_STAMPS)/place.out flow/sre_lane/abstract.tcl $(FLOW_COMMON) $(LANE_SDC_VIEW)
	$(LANE_ENV) FLOW_SDC="$(LANE_SDC_VIEW)" FLOW_CORNERS=$* LANE_VIEW=liberty LANE_VIEW_FILE=$@ \
		$(call place_and_route,flow/sre_lane/abstract.tcl,$(LANE_DIR)/abstract_$*.log) || { tail -20 $(LANE_DIR)/abstract_$*.log; exit 1; }
$(LANE_LEF): $(LANE_STAMPS)/place.out flow/sre_lane/abstract.tcl $(FLOW_COMMON) $(LANE_SDC_VIEW)
	$(LANE_ENV) FLOW_SDC="$(LANE_SDC_VIEW)" FLOW_CORNERS=SS LANE_VIEW=lef LANE_VIEW_FILE=$@ \
		$(call place_and_route,flow/sre_lane/abstract.tcl,$(LANE_DIR)/abstract_lef.log) || { tail -20 $(LANE_DIR)/abstract_lef.log; exit 1; }

# Equivalence with the RTL, of the synthesized and of the stitched netlist
$(LANE_STAMPS)/equiv_synth.done: $(LANE_STAMPS)/synth.out $(call input_stamp,$(LANE_STAMPS)/equiv_synth,$(LANE_RTL) tools/tools.mk)
	$(call check_equivalence,$(LANE_DIR)/equiv_synth,sre_lane,$(LANE_RTL_COPY),$(LANE_DIR)/synth.v,$(LANE_DIR)/stages,,)
	touch $@
$(LANE_STAMPS)/equiv_placed.done: $(LANE_STAMPS)/place.out $(call input_stamp,$(LANE_STAMPS)/equiv_placed,$(LANE_RTL) tools/tools.mk)
	$(call check_equivalence,$(LANE_DIR)/equiv_placed,sre_lane,$(LANE_RTL_COPY),$(LANE_DIR)/placed_noscan.v,$(LANE_DIR)/stages,$(REF_WITHOUT_SCAN_OUT),$(EQUIV_SCAN_LINES))
	touch $@

# ---------------------------------------------------------------------------
# Lane targets
# ---------------------------------------------------------------------------
lane-synth:     $(LANE_STAMPS)/synth.done
lane-floorplan: $(LANE_STAMPS)/floorplan.done
lane-place:     $(LANE_STAMPS)/place.done
lane-views:     $(LANE_LEF) $(LANE_LIBS)
lane-equiv:   $(LANE_STAMPS)/equiv_synth.done
lane-equiv-placed: $(LANE_STAMPS)/equiv_placed.done

lane-outline: $(LANE_STAMPS)/synth.done
	@cat $(LANE_DIR)/outline.txt

lane-early: $(LANE_STAMPS)/place.done
	signoff run signoff/sre_lane.toml --early $(LANE_DEF) --out $(BUILD)/signoff_early_lane

lane-design:
	signoff run signoff/sre_lane.toml --only lock,design

# What CI runs for the lane: the flow through placement, its checks, the
# equivalence of the stitched netlist, and the early sign-off.
lane-ci: lane-place lane-equiv-placed lane-early lane-design

lane-clean:
	rm -rf $(LANE_DIR) $(BUILD)/signoff_early_lane

lane-help:
	@echo "lane-synth           synthesis, cell counts and the outline they need"
	@echo "lane-outline         outline at 58% utilization from the synthesized cells"
	@echo "lane-floorplan       outline, pins, scan flops, taps and power grid"
	@echo "lane-place           placement, scan chains, repair and checks"
	@echo "lane-views           LEF and one Liberty view a corner"
	@echo "lane-equiv         synthesized netlist against the RTL"
	@echo "lane-equiv-placed  stitched netlist against the RTL"
	@echo "lane-early           early sign-off of the placed lane"
	@echo "lane-design          sign-off of the lock and the design description"
	@echo "lane-ci              all of the lane's CI steps"
	@echo "tool-versions        versions of the tools"

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-equiv lane-equiv-placed \
	lane-outline lane-early lane-design lane-ci lane-clean lane-help

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------
-include flow/sre_top/top.mk
