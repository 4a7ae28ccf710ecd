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
FLOW_COMMON := flow/common/kit.tcl flow/common/setup.tcl flow/common/checks.tcl flow/common/spares.tcl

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

# The flow's own shift sessions leave scan_en and test_mode free, so that
# the clock gates pass their clocks (constraints/sre_lane_shift_flow.sdc).
LANE_SDC_SHIFT_FLOW := $(LANE_SDC_SHIFT) constraints/sre_lane_shift_flow.sdc
LANE_SDC            := $(sort $(LANE_SDC_FUNC) $(LANE_SDC_SHIFT_FLOW))

# Outline at 58% of the routed cell area (make lane-outline), fixed here so
# that the top's lane row does not move with every synthesis.
LANE_WIDTH  ?= 32.832
LANE_HEIGHT ?= 123.66

LANE_CORNERS := SS FF TT
LANE_LEF     := $(LANE_DIR)/sre_lane.lef
LANE_LIBS    := $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/sre_lane_$(corner).lib)
$(foreach corner,$(LANE_CORNERS),$(eval LANE_LIB_$(corner) := $(LANE_DIR)/sre_lane_$(corner).lib))
LANE_DEF     := $(LANE_DIR)/placed.def

LANE_ENV = FLOW_SDC="$(LANE_SDC_FUNC)" LANE_BUILD=$(LANE_DIR) LANE_NETLIST=$(LANE_DIR)/synth.v \
	LANE_WIDTH=$(LANE_WIDTH) LANE_HEIGHT=$(LANE_HEIGHT)

# Synthesis
$(LANE_STAMPS)/synth.done: $(call input_stamp,$(LANE_STAMPS)/synth,$(LANE_RTL) $(LANE_SDC_FUNC) tools/synth.tcl flow/common/kit.tcl flow/sre_lane/outline.tcl,$(LANE_RTL))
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
	$(LANE_ENV) FLOW_SDC="$(LANE_SDC_SHIFT_FLOW)" LANE_STAGE=place_shift \
		$(call place_and_route,flow/sre_lane/shift_check.tcl,$(LANE_DIR)/place_shift.log) || { tail -20 $(LANE_DIR)/place_shift.log; exit 1; }
	$(call output_stamp,$(LANE_STAMPS)/place,$(LANE_DIR)/placed.def $(LANE_DIR)/placed.v)
$(LANE_STAMPS)/place.out: $(LANE_STAMPS)/place.done ;

# Stages after placement: the stage's own script, then hold repair in
# shift mode on the database that it wrote, then its reports in both modes.
#   $(call lane_run,SCRIPT,LOG_NAME,SETTINGS)
#   $(call lane_stage_checks,STAGE)
lane_run = $(LANE_ENV) $(3) $(call place_and_route,$(1),$(LANE_DIR)/$(2).log) || { tail -20 $(LANE_DIR)/$(2).log; exit 1; }
define lane_stage_checks
$(call lane_run,flow/sre_lane/shift_repair.tcl,$(1)_shift,FLOW_SDC="$(LANE_SDC_SHIFT_FLOW)" LANE_STAGE=$(1))
$(call lane_run,flow/sre_lane/stage_report.tcl,$(1)_report,LANE_STAGE=$(1))
cat $(LANE_DIR)/reports/$(1)_summary.txt $(LANE_DIR)/reports/$(1)_shift_summary.txt | grep -E "_(SS|FF)_ps|cell_area"
endef
LANE_STAGE_FLOW := $(FLOW_COMMON) $(LANE_SDC) flow/sre_lane/stage.tcl flow/sre_lane/shift_repair.tcl \
	flow/sre_lane/stage_report.tcl flow/sre_lane/reports.tcl

# Clock trees, port budgets from the trees, repair at both corners
$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/place.out \
		$(call input_stamp,$(LANE_STAMPS)/cts,$(LANE_STAGE_FLOW) flow/sre_lane/cts.tcl)
	$(call lane_run,flow/sre_lane/cts.tcl,cts,LANE_STAGE=cts)
	$(call lane_stage_checks,cts)
	$(call output_stamp,$(LANE_STAMPS)/cts,$(LANE_DIR)/cts.def)
$(LANE_STAMPS)/cts.out: $(LANE_STAMPS)/cts.done ;

# Global route, congestion check and repair on the routes
$(LANE_STAMPS)/groute.done: $(LANE_STAMPS)/cts.out \
		$(call input_stamp,$(LANE_STAMPS)/groute,$(LANE_STAGE_FLOW) flow/sre_lane/groute.tcl)
	$(call lane_run,flow/sre_lane/groute.tcl,groute,LANE_STAGE=groute)
	$(call lane_stage_checks,groute)
	$(call output_stamp,$(LANE_STAMPS)/groute,$(LANE_DIR)/groute.def)
$(LANE_STAMPS)/groute.out: $(LANE_STAMPS)/groute.done ;

# Detailed routing and antennas
$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/groute.out \
		$(call input_stamp,$(LANE_STAMPS)/route,$(FLOW_COMMON) $(LANE_SDC_FUNC) flow/sre_lane/stage.tcl flow/sre_lane/route.tcl)
	$(call lane_run,flow/sre_lane/route.tcl,route,LANE_STAGE=route)
	grep -E "^(global route:|antenna violations:)|Number of violations" $(LANE_DIR)/route.log | tail -3
	$(call output_stamp,$(LANE_STAMPS)/route,$(LANE_DIR)/route.def)
$(LANE_STAMPS)/route.out: $(LANE_STAMPS)/route.done ;

# Fill, final database and extracted timing in both modes
$(LANE_STAMPS)/final.done: $(LANE_STAMPS)/route.out \
		$(call input_stamp,$(LANE_STAMPS)/final,$(LANE_STAGE_FLOW) flow/sre_lane/final.tcl)
	$(call lane_run,flow/sre_lane/final.tcl,final,)
	$(call lane_run,flow/sre_lane/stage_report.tcl,final_report,LANE_STAGE=final)
	$(call lane_run,flow/sre_lane/stage_report.tcl,final_shift_report,FLOW_SDC="$(LANE_SDC_SHIFT_FLOW)" LANE_STAGE=final_shift)
	cat $(LANE_DIR)/reports/final_summary.txt $(LANE_DIR)/reports/final_shift_summary.txt | grep -E "_(SS|FF)_ps|cell_area"
	$(call output_stamp,$(LANE_STAMPS)/final,$(LANE_DIR)/final.def $(LANE_DIR)/final.v)
$(LANE_STAMPS)/final.out: $(LANE_STAMPS)/final.done ;

# GDS: the routed DEF with the cells' own layouts, in the kit's layer map
LANE_KIT       := $(FLOW_HOME)/platforms/asap7
LANE_KIT_LEFS  := $(shell echo 'source flow/common/kit.tcl; puts "$$kit_tech_lef $$kit_cell_lefs"' | tclsh)
LANE_KIT_GDS   := $(patsubst $(LANE_KIT)/lef/%_1x_220121a.lef,$(LANE_KIT)/gds/%_220121a.gds,$(filter %_1x_220121a.lef,$(LANE_KIT_LEFS)))
$(LANE_DIR)/final.gds: $(LANE_STAMPS)/final.out flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd design=$(LANE_DIR)/final.def -rd gds=$@ \
		-rd lyt=$(LANE_KIT)/KLayout/asap7.lyt -rd lefs="$(LANE_KIT_LEFS)" -rd cells="$(LANE_KIT_GDS)" \
		> $(LANE_DIR)/gds.log 2>&1 || { tail -20 $(LANE_DIR)/gds.log; exit 1; }
	tail -1 $(LANE_DIR)/gds.log

# Views from the routed lane, each corner's Liberty in a session of its own
$(LANE_DIR)/sre_lane_%.lib: $(LANE_STAMPS)/final.out flow/sre_lane/abstract.tcl flow/sre_lane/stage.tcl $(FLOW_COMMON) $(LANE_SDC_VIEW)
	$(LANE_ENV) FLOW_SDC="$(LANE_SDC_VIEW)" FLOW_CORNERS=$* LANE_VIEW=liberty LANE_VIEW_FILE=$@ \
		$(call place_and_route,flow/sre_lane/abstract.tcl,$(LANE_DIR)/abstract_$*.log) || { tail -20 $(LANE_DIR)/abstract_$*.log; exit 1; }
$(LANE_LEF): $(LANE_STAMPS)/final.out flow/sre_lane/abstract.tcl flow/sre_lane/stage.tcl $(FLOW_COMMON) $(LANE_SDC_VIEW)
	$(LANE_ENV) FLOW_SDC="$(LANE_SDC_VIEW)" FLOW_CORNERS=SS LANE_VIEW=lef LANE_VIEW_FILE=$@ \
		$(call place_and_route,flow/sre_lane/abstract.tcl,$(LANE_DIR)/abstract_lef.log) || { tail -20 $(LANE_DIR)/abstract_lef.log; exit 1; }

# Clock trees and Gray pointer buses of the routed lane, from its parasitics
$(LANE_DIR)/reports/final_clocks.txt: $(LANE_STAMPS)/final.out scripts/clock_report.tcl
	CLOCK_LEVEL=lane CLOCK_DEF=$(LANE_DIR)/final.def CLOCK_SPEF=$(LANE_DIR)/final.spef CLOCK_SDC="$(LANE_SDC_FUNC)" \
		$(call place_and_route,scripts/clock_report.tcl,$(LANE_DIR)/clocks.log); \
		status=$$?; grep -E "^(PASS|FAIL|clock report|[0-9]+ passed)" $(LANE_DIR)/clocks.log | tee $@; \
		[ $$status -eq 0 ] || { rm -f $@; exit $$status; }

# Picture of the routed lane
$(LANE_DIR)/final.png: $(LANE_STAMPS)/final.out flow/sre_lane/picture.tcl
	LANE_BUILD=$(LANE_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/sre_lane/picture.tcl \
		> $(LANE_DIR)/picture.log 2>&1 || { tail -20 $(LANE_DIR)/picture.log; exit 1; }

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
lane-cts:       $(LANE_STAMPS)/cts.done
lane-groute:    $(LANE_STAMPS)/groute.done
lane-route:     $(LANE_STAMPS)/route.done
lane-final:     $(LANE_STAMPS)/final.done
lane-gds:       $(LANE_DIR)/final.gds
lane-views:     $(LANE_LEF) $(LANE_LIBS)
lane-clocks:    $(LANE_DIR)/reports/final_clocks.txt
lane-picture:   $(LANE_DIR)/final.png
# The targets are held at both levels at once, the top at its own latest
# placement.
lane-targets:   $(LANE_STAMPS)/final.out $(LANE_LEF)
	python3 scripts/design_targets.py --lane flow/sre_lane/targets.json $(LANE_DIR)/final.def \
		--top flow/sre_top/targets.json $(BUILD)/sre_top/2_place.def --lef $(LANE_LEF)
lane-equiv:   $(LANE_STAMPS)/equiv_synth.done
lane-equiv-placed: $(LANE_STAMPS)/equiv_placed.done

lane-outline: $(LANE_STAMPS)/synth.done
	@cat $(LANE_DIR)/outline.txt

lane-early: $(LANE_STAMPS)/place.done
	signoff run signoff/sre_lane.toml --early $(LANE_DEF) --out $(BUILD)/signoff_early_lane

lane-design:
	signoff run signoff/sre_lane.toml --only lock,design

# Whole sign-off of the routed lane, after its views, clock figures and
# picture. The design targets are held by lane-targets, on both levels.
lane-signoff: lane-gds lane-views lane-clocks lane-picture
	signoff run signoff/sre_lane.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_lane_full

# What CI runs for the lane: the flow through placement, its checks, the
# equivalence of the stitched netlist, and the early sign-off.
lane-ci: lane-place lane-equiv-placed lane-early lane-design

lane-clean:
	rm -rf $(LANE_DIR) $(BUILD)/signoff_early_lane $(BUILD)/signoff_lane_full

lane-help:
	@echo "lane-synth           synthesis, cell counts and the outline they need"
	@echo "lane-outline         outline at 58% utilization from the synthesized cells"
	@echo "lane-floorplan       outline, pins, scan flops, taps and power grid"
	@echo "lane-place           placement, scan chains, repair and checks"
	@echo "lane-cts             clock trees, repair at both corners and in shift mode"
	@echo "lane-groute          global route, congestion check and repair"
	@echo "lane-route           detailed routing and antenna check"
	@echo "lane-final           fill, final database, extracted timing in both modes"
	@echo "lane-gds             GDS of the routed lane"
	@echo "lane-views           LEF and one Liberty view a corner, from the routed lane"
	@echo "lane-clocks          clock tree and Gray pointer bus figures of the routed lane"
	@echo "lane-targets         utilization and SLVT targets of the routed lane"
	@echo "lane-picture         picture of the routed lane"
	@echo "lane-signoff         whole sign-off of the routed lane"
	@echo "lane-equiv         synthesized netlist against the RTL"
	@echo "lane-equiv-placed  stitched netlist against the RTL"
	@echo "lane-early           early sign-off of the placed lane"
	@echo "lane-design          sign-off of the lock and the design description"
	@echo "lane-ci              all of the lane's CI steps"
	@echo "tool-versions        versions of the tools"

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-groute lane-route lane-final lane-gds \
	lane-views lane-clocks lane-targets lane-picture lane-equiv lane-equiv-placed \
	lane-outline lane-early lane-design lane-signoff lane-ci lane-clean lane-help

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------
-include flow/sre_top/top.mk

# ---------------------------------------------------------------------------
# Simulations, models and checks
# ---------------------------------------------------------------------------
include tools/sim.mk
include formal/model.mk

# What CI runs: see scripts/run_checks.sh
check:
	bash scripts/run_checks.sh

# Every level from a clean checkout to GDS, sign-off of both levels with
# their figures recorded, the own scripts, and the hand-off. The partition's
# sign-off runs beside the top's layout, and the top's sign-off, which reads
# the partition's run, beside the own scripts. Every own script runs even
# when another fails.
SIGNOFF_FLAGS ?=
OWN_SCRIPTS   := lane-clocks lane-targets top-clocks top-flat top-targets sim-checks scan-shift-top \
	xcheck-netlists gray-report clock-tree-report spare-check abstract-check
signoff:
	$(MAKE) -j 2 SIGNOFF_FLAGS=--record lane-signoff top-gds top-picture
	$(MAKE) -j 4 -k SIGNOFF_FLAGS=--record top-signoff $(OWN_SCRIPTS)
	$(MAKE) handoff

# Both levels at the release bars, on the layouts of make signoff and
# against the figures that it recorded, which must be committed first
release:
	signoff run signoff/sre_lane.toml -j 4 --release --out $(BUILD)/signoff_lane_release & lane=$$!; \
	signoff run signoff/sre_top.toml -j 4 --release --out $(BUILD)/signoff_top_release & top=$$!; \
	status=0; wait $$lane || status=1; wait $$top || status=1; exit $$status

.PHONY: check signoff release

# Hand-off views and reports
include flow/handoff.mk
include flow/reports.mk

# Spare cells and the abstracts against the previous release
include flow/spares.mk

# Hand-off of both levels, from their sign-off runs
handoff: handoff-levels
.PHONY: handoff
