# ============================================================================
# top.mk   Builds of the top level to GDS and sign-off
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

# Floorplan: scan flops, outline, partitions and SRAMs, pins, taps and grid
$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.out $(TOP_LANE_LEF) $(TOP_LANE_LIB_FF) $(TOP_LANE_LIB_TT) \
		$(call input_stamp,$(TOP_STAMPS)/floorplan,$(TOP_FLOW) $(TOP_SDC_ALL) $(TOP_LANE_LEF) \
		flow/sre_top/floorplan.tcl flow/sre_lane/scan_swap.tcl flow/sre_top/macros.tcl flow/sre_top/pins.tcl views/release_1.2/sre_top.lef \
		flow/sre_top/grid.tcl)
	$(TOP_ENV) $(call place_and_route,flow/sre_top/floorplan.tcl,$(TOP_DIR)/floorplan.log) || { tail -20 $(TOP_DIR)/floorplan.log; exit 1; }
	grep -E "^(outline|lane row|memory field)" $(TOP_DIR)/floorplan.log
	$(call output_stamp,$(TOP_STAMPS)/floorplan,$(TOP_DIR)/1_floorplan.def)
$(TOP_STAMPS)/floorplan.out: $(TOP_STAMPS)/floorplan.done ;

# Placement: global placement, scan chains, port buffers, repair, legal placement
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.out \
		$(call input_stamp,$(TOP_STAMPS)/place,$(TOP_FLOW) $(TOP_SDC_ALL) flow/sre_top/place.tcl flow/sre_top/scan_stitch.tcl flow/sre_top/regions.tcl \
		flow/sre_top/reports.tcl)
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

# Stages after the tree: the stage's own script, then its reports in both
# modes at both corners. Hold is repaired in functional mode alone, and
# shift mode is only reported: the global router follows slack, so a shift
# mode session routes the nets otherwise, and its hold buffers slowed
# functional paths by 200 ps.
#   $(call top_run,SCRIPT,LOG_NAME,SETTINGS)
#   $(call top_stage_reports,STAGE)
top_run = $(TOP_ENV) $(3) $(call place_and_route,$(1),$(TOP_DIR)/$(2).log) || { tail -20 $(TOP_DIR)/$(2).log; exit 1; }
define top_stage_reports
$(call top_run,flow/sre_top/stage_report.tcl,$(1)_report,TOP_STAGE=$(1) TOP_MODE=func)
$(call top_run,flow/sre_top/stage_report.tcl,$(1)_shift_report,FLOW_SDC="$(TOP_SDC_SHIFT)" TOP_STAGE=$(1) TOP_MODE=shift)
cat $(TOP_DIR)/reports/$(1)_func.slack.txt $(TOP_DIR)/reports/$(1)_shift.slack.txt
grep -E "^(cells|buffers|utilization_pct)" $(TOP_DIR)/reports/$(1)_func.figures.txt
endef
TOP_STAGE_FLOW := $(TOP_FLOW) $(TOP_SDC_ALL) flow/sre_top/stage.tcl flow/sre_top/stage_report.tcl flow/sre_top/reports.tcl

# Partition clocks and repair on global routes
$(TOP_STAMPS)/repair.done: $(TOP_STAMPS)/cts_groute.out \
		$(call input_stamp,$(TOP_STAMPS)/repair,$(TOP_STAGE_FLOW) flow/sre_top/repair.tcl)
	$(call top_run,flow/sre_top/repair.tcl,repair,)
	$(call top_stage_reports,6_repair)
	grep -E "^repair round" $(TOP_DIR)/repair.log
	$(call output_stamp,$(TOP_STAMPS)/repair,$(TOP_DIR)/6_repair.def)
$(TOP_STAMPS)/repair.out: $(TOP_STAMPS)/repair.done ;

# Detailed routing and antennas
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/repair.out \
		$(call input_stamp,$(TOP_STAMPS)/route,$(TOP_FLOW) $(TOP_SDC_ALL) flow/sre_top/stage.tcl flow/sre_top/route.tcl)
	$(call top_run,flow/sre_top/route.tcl,route,)
	grep -E "^(global route:|antenna violations:)|Number of violations" $(TOP_DIR)/route.log | tail -3
	$(call output_stamp,$(TOP_STAMPS)/route,$(TOP_DIR)/7_route.def)
$(TOP_STAMPS)/route.out: $(TOP_STAMPS)/route.done ;

# Timing ECO on the routed and extracted database
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/route.out \
		$(call input_stamp,$(TOP_STAMPS)/eco,$(TOP_FLOW) $(TOP_SDC_ALL) flow/sre_top/stage.tcl flow/sre_top/eco.tcl)
	$(call top_run,flow/sre_top/eco.tcl,eco,)
	grep -E "^(extracted before|ECO:)|Number of violations" $(TOP_DIR)/eco.log | tail -3
	$(call output_stamp,$(TOP_STAMPS)/eco,$(TOP_DIR)/7_eco.def)
$(TOP_STAMPS)/eco.out: $(TOP_STAMPS)/eco.done ;

# Fill, final database and extracted timing in both modes
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/eco.out \
		$(call input_stamp,$(TOP_STAMPS)/final,$(TOP_STAGE_FLOW) flow/sre_top/final.tcl)
	$(call top_run,flow/sre_top/final.tcl,final,)
	$(call top_stage_reports,final)
	$(call output_stamp,$(TOP_STAMPS)/final,$(TOP_DIR)/final.def $(TOP_DIR)/final.v)
$(TOP_STAMPS)/final.out: $(TOP_STAMPS)/final.done ;

# GDS: the routed DEF with the cells' and the partition's own layouts. The
# kit's SRAMs are abstracts without a layout, so their cells stay empty.
# The reader finds files from the DEF's folder, so every path is absolute:
# with a relative one the partition stayed empty.
TOP_SRAM_LEFS  := $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_128x64,$(LANE_KIT)/lef/$(macro).lef)
TOP_LANE_GDS   ?= $(LANE_DIR)/final.gds
$(TOP_DIR)/final.gds: $(TOP_STAMPS)/final.out $(TOP_LANE_GDS) $(TOP_LANE_LEF) flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd design=$(TOP_DIR)/final.def -rd gds=$@ \
		-rd lyt=$(LANE_KIT)/KLayout/asap7.lyt -rd lefs="$(LANE_KIT_LEFS) $(TOP_SRAM_LEFS) $(abspath $(TOP_LANE_LEF))" \
		-rd cells="$(LANE_KIT_GDS) $(abspath $(TOP_LANE_GDS))" -rd allow_empty="^fakeram" \
		> $(TOP_DIR)/gds.log 2>&1 || { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	tail -1 $(TOP_DIR)/gds.log

# Picture of the routed top
$(TOP_DIR)/final.png: $(TOP_STAMPS)/final.out $(TOP_LANE_LEF) flow/sre_top/picture.tcl
	TOP_BUILD=$(TOP_DIR) TOP_PICTURE=final LANE_LEF=$(TOP_LANE_LEF) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/sre_top/picture.tcl \
		> $(TOP_DIR)/final_picture.log 2>&1 || { tail -20 $(TOP_DIR)/final_picture.log; exit 1; }

# Clock trees and Gray pointer buses flat across the levels, from both
# levels' netlists and parasitics
$(TOP_DIR)/reports/final_clocks.txt: $(TOP_STAMPS)/final.out $(LANE_STAMPS)/final.out scripts/clock_report.tcl
	mkdir -p $(TOP_DIR)/reports
	CLOCK_LEVEL=top CLOCK_TOP=sre_top CLOCK_NETLISTS="$(TOP_DIR)/final.v $(LANE_DIR)/final.v" \
		CLOCK_SPEF=$(TOP_DIR)/final.spef CLOCK_PARTITION_SPEF=$(LANE_DIR)/final.spef CLOCK_SDC="$(TOP_SDC_FUNC)" \
		$(call place_and_route,scripts/clock_report.tcl,$(TOP_DIR)/clocks.log); \
		status=$$?; grep -E "^(PASS|FAIL|clock report|[0-9]+ passed)" $(TOP_DIR)/clocks.log | tee $@; \
		[ $$status -eq 0 ] || { rm -f $@; exit $$status; }

# Flat setup and hold across both levels from their netlists and
# parasitics, each mode at each corner in a session of its own, two at a
# time. The partition's crossing exceptions are applied in every instance.
#   $(call flat_session,CORNER,MODE,SDC_FILES)
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC="$(3)" \
	FLAT_TOP_NETLIST=$(TOP_DIR)/final.v FLAT_TOP_SPEF=$(TOP_DIR)/final.spef \
	FLAT_PARTITION_NETLIST=$(LANE_DIR)/final.v FLAT_PARTITION_SPEF=$(LANE_DIR)/final.spef \
	FLAT_PARTITION_SDC=constraints/sre_lane_budgets.sdc \
	$(call place_and_route,scripts/flat_timing.tcl,$(TOP_DIR)/flat_$(1)_$(2).log)
FLAT_LOGS := $(foreach session,SS_func FF_func SS_shift FF_shift,$(TOP_DIR)/flat_$(session).log)

$(TOP_DIR)/reports/flat_timing.txt: $(TOP_STAMPS)/final.out $(LANE_STAMPS)/final.out scripts/flat_timing.tcl \
		$(TOP_SDC_ALL) constraints/sre_lane_budgets.sdc flow/common/kit.tcl
	mkdir -p $(TOP_DIR)/reports
	status=0; \
	$(call flat_session,SS,func,$(TOP_SDC_FUNC)) & slow=$$!; \
	$(call flat_session,FF,func,$(TOP_SDC_FUNC)) & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1; \
	$(call flat_session,SS,shift,$(TOP_SDC_SHIFT)) & slow=$$!; \
	$(call flat_session,FF,shift,$(TOP_SDC_SHIFT)) & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1; \
	grep -hE "^(flat timing:|PASS|FAIL|[0-9]+ passed)" $(FLAT_LOGS) | tee $@; \
	[ $$status -eq 0 ] && [ $$(grep -cE "^[0-9]+ passed, 0 failed" $@) -eq 4 ] || { rm -f $@; exit 1; }

# The flat timing and clock scripts must fail, not pass, when an input is
# missing.
CHECKS_DIR := $(BUILD)/checks
script-negatives:
	mkdir -p $(CHECKS_DIR)
	! FLAT_CORNER=SS FLAT_MODE=func FLAT_SDC="$(TOP_SDC_FUNC)" \
		FLAT_TOP_NETLIST=$(CHECKS_DIR)/absent_top.v FLAT_TOP_SPEF=$(CHECKS_DIR)/absent_top.spef \
		FLAT_PARTITION_NETLIST=$(CHECKS_DIR)/absent_lane.v FLAT_PARTITION_SPEF=$(CHECKS_DIR)/absent_lane.spef \
		FLAT_PARTITION_SDC=constraints/sre_lane_budgets.sdc \
		$(call place_and_route,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_missing.log)
	grep -q "^FAIL" $(CHECKS_DIR)/flat_missing.log
	! CLOCK_LEVEL=top CLOCK_TOP=sre_top CLOCK_NETLISTS="$(CHECKS_DIR)/absent_top.v" \
		CLOCK_SDC="$(TOP_SDC_FUNC)" $(call place_and_route,scripts/clock_report.tcl,$(CHECKS_DIR)/clocks_missing.log)
	! python3 scripts/design_targets.py --lane flow/sre_lane/targets.json tests/cases/floorplan_good.def \
		--top flow/sre_top/targets.json tests/cases/floorplan_good.def > $(CHECKS_DIR)/targets_sparse.log 2>&1
	grep -q "^FAIL  utilization sre_top .*% of" $(CHECKS_DIR)/targets_sparse.log
	@echo "flat timing and clock report fail on missing inputs, targets on a sparse top"

# ---------------------------------------------------------------------------
# Top targets
# ---------------------------------------------------------------------------
top-synth:     $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place:     $(TOP_STAMPS)/place.done
top-groute:    $(TOP_STAMPS)/groute.done
top-cts:       $(TOP_STAMPS)/cts.done
top-cts-groute: $(TOP_STAMPS)/cts_groute.done
top-repair:    $(TOP_STAMPS)/repair.done
top-route:     $(TOP_STAMPS)/route.done
top-eco:       $(TOP_STAMPS)/eco.done
top-final:     $(TOP_STAMPS)/final.done
top-gds:       $(TOP_DIR)/final.gds
top-picture:   $(TOP_DIR)/final.png
top-clocks:    $(TOP_DIR)/reports/final_clocks.txt
top-flat:      $(TOP_DIR)/reports/flat_timing.txt

# The scan shift simulation of every chain reads both routed netlists
scan-shift-top: $(TOP_STAMPS)/final.out $(LANE_STAMPS)/final.out

# Four-state reset simulation of both routed netlists
xcheck-netlists: $(TOP_STAMPS)/final.out $(LANE_STAMPS)/final.out
	$(MAKE) xcheck XCHECK_NETLIST="$(TOP_DIR)/final.v $(LANE_DIR)/final.v" XCHECK_DIR=$(BUILD)/sim_checks/xcheck_netlist

# Design targets of both routed levels
top-targets: $(TOP_STAMPS)/final.out $(LANE_STAMPS)/final.out $(TOP_LANE_LEF)
	python3 scripts/design_targets.py --lane flow/sre_lane/targets.json $(LANE_DIR)/final.def \
		--top flow/sre_top/targets.json $(TOP_DIR)/final.def --lef $(TOP_LANE_LEF)

# Whole sign-off of the routed top. Its levels check reads the partition's
# own whole run, lane-signoff.
top-signoff: top-gds top-picture lane-gds lane-views
	signoff run signoff/sre_top.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_top_full

# Sign-off reads the partition's view at every corner, not only at SS
top-early: $(TOP_STAMPS)/place.done $(LANE_LIBS)
	signoff run signoff/sre_top.toml --early $(TOP_DIR)/2_place.def --out $(BUILD)/signoff_early_top

top-early-synth: $(TOP_STAMPS)/synth.done $(LANE_LIBS)
	signoff run signoff/sre_top.toml --early $(TOP_DIR)/synth.v --out $(BUILD)/signoff_early_top

top-design:
	signoff run signoff/sre_top.toml --only lock,design --out $(BUILD)/signoff_design_top

top-clean:
	rm -rf $(TOP_DIR) $(BUILD)/signoff_early_top $(BUILD)/signoff_design_top $(BUILD)/signoff_top_full

.PHONY: script-negatives xcheck-netlists top-synth top-floorplan top-place top-groute top-cts top-cts-groute top-repair top-route top-eco top-final \
	top-gds top-picture top-clocks top-flat top-targets top-signoff top-early top-early-synth top-design top-clean

# Picture of the placed top, for the README
$(TOP_DIR)/placed.png: $(TOP_STAMPS)/place.done flow/sre_top/picture.tcl
	LANE_LEF=$(TOP_LANE_LEF) TOP_BUILD=$(TOP_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
		flow/sre_top/picture.tcl > $(TOP_DIR)/picture.log 2>&1 || { tail -20 $(TOP_DIR)/picture.log; exit 1; }

top-picture: $(TOP_DIR)/placed.png
.PHONY: top-picture
