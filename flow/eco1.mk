# ============================================================================
# eco1.mk   Functional ECO 1 on the routed release 1.1 top
# ============================================================================

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The change stands as patches under eco/eco1, applied in name order to a
# copy of the sources. The locked RTL is never touched.
ECO_DIR     := $(BUILD)/eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO_COPIED  := rtl tb tests model
ECO_INPUTS  := $(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')) design.json

# Read once the copy exists, so that files the patches add are taken too
ECO_TOP_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))

$(ECO_STAMPS)/src.done: $(call input_stamp,$(ECO_STAMPS)/src,$(ECO_INPUTS) $(ECO_PATCHES),$(ECO_PATCHES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) design.json $(ECO_SRC)/
	$(foreach file,$(ECO_PATCHES),patch -p1 -s -d $(ECO_SRC) -i $(abspath $(file)) &&) true
	sed -E 's#"($(subst $(space),|,$(ECO_COPIED)))/#"$(ECO_SRC)/\1/#' design.json > $(ECO_DIR)/design.json
	$(call output_stamp,$(ECO_STAMPS)/src,$$(find $(ECO_SRC) -type f | sort) $(ECO_DIR)/design.json)
$(ECO_STAMPS)/src.out: $(ECO_STAMPS)/src.done ;

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# As the release's top synthesis: the same constraints, SRAM views and
# partition views.
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/src.out $(TOP_MACRO_LIBS) \
		$(call input_stamp,$(ECO_STAMPS)/synth,$(TOP_SDC_ALL) $(TOP_MACRO_LIBS) tools/synth_top.tcl flow/common/kit.tcl)
	$(call synthesize_top,sre_top,$(ECO_DIR),$(TOP_SDC_FUNC),$(ECO_TOP_RTL),$(TOP_MACRO_LIBS)) || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack)" $(ECO_DIR)/synth.log
	$(call output_stamp,$(ECO_STAMPS)/synth,$(ECO_DIR)/synth.v)
$(ECO_STAMPS)/synth.out: $(ECO_STAMPS)/synth.done ;

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
# The new registers' cones of the new netlist, joined to the routed release
# netlist by name, the gates inserted behind registers of the layout, and
# the cells that the change leaves without loads
ECO_LEFS := $(LANE_KIT_LEFS) $(TOP_SRAM_LEFS) $(TOP_LANE_LEF)

$(ECO_STAMPS)/patch.done: $(ECO_STAMPS)/synth.out $(TOP_STAMPS)/final.out $(BUILD)/release11.ok \
		$(call input_stamp,$(ECO_STAMPS)/patch,scripts/eco_patch.py eco/eco1/registers.txt eco/eco1/inserts.txt $(TOP_LANE_LEF))
	python3 scripts/eco_patch.py --old $(TOP_DIR)/final.v --new $(ECO_DIR)/synth.v --registers eco/eco1/registers.txt \
		--inserts eco/eco1/inserts.txt \
		--lef $(ECO_LEFS) --prefix eco1 --tcl $(ECO_DIR)/patch.tcl --summary $(ECO_DIR)/patch.txt \
		> $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	grep -E "^(cells|nets|synthesized)" $(ECO_DIR)/patch.txt
	$(call output_stamp,$(ECO_STAMPS)/patch,$(ECO_DIR)/patch.tcl)
$(ECO_STAMPS)/patch.out: $(ECO_STAMPS)/patch.done ;

# The frozen check's except list in signoff/sre_top_eco1.toml is written
# from the "removed cell" lines of the patch summary. TOML has no include,
# so this rule holds the two together.
ECO_SIGNOFF := signoff/sre_top_eco1.toml

eco1-except: $(ECO_STAMPS)/patch.out $(ECO_SIGNOFF)
	python3 -c 'import sys, tomllib; \
		listed = set(tomllib.load(open(sys.argv[1], "rb"))["frozen"].get("except", [])); \
		removed = {line.split()[2] for line in open(sys.argv[2]) if line.startswith("removed cell ")}; \
		[print("%s %s" % (tag, name)) for tag, names in (("not in the except list:", removed - listed), ("not removed by the patch:", listed - removed)) for name in sorted(names)]; \
		print("frozen except list: %d names, %d cells removed by the patch" % (len(listed), len(removed))); \
		sys.exit(listed != removed)' $(ECO_SIGNOFF) $(ECO_DIR)/patch.txt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The release's own scripts serve the final stage and its reports, pointed
# at the ECO's folder.
ECO_ENV = $(TOP_ENV) TOP_BUILD=$(ECO_DIR) TOP_NETLIST=$(ECO_DIR)/synth.v
eco_run = $(ECO_ENV) $(3) $(call place_and_route,$(1),$(ECO_DIR)/$(2).log) || { tail -20 $(ECO_DIR)/$(2).log; exit 1; }

# ECO on the routed and filled release database: fill out, patch, scan,
# placement of the new cells, repair of their paths, incremental routes
$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/patch.out \
		$(call input_stamp,$(ECO_STAMPS)/eco,$(TOP_STAGE_FLOW) flow/sre_top/eco1.tcl)
	$(call eco_run,flow/sre_top/eco1.tcl,eco,ECO_START=$(TOP_DIR)/final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl)
	grep -E "^(patch:|placement:|chain |chains:|repair round|release cells|antenna)|Number of violations" $(ECO_DIR)/eco.log | tail -14
	$(call output_stamp,$(ECO_STAMPS)/eco,$(ECO_DIR)/7_eco.def)
$(ECO_STAMPS)/eco.out: $(ECO_STAMPS)/eco.done ;

# Fill, final database and extracted timing in both modes
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/eco.out \
		$(call input_stamp,$(ECO_STAMPS)/final,$(TOP_STAGE_FLOW) flow/sre_top/final.tcl)
	$(call eco_run,flow/sre_top/final.tcl,final,)
	$(call eco_run,flow/sre_top/stage_report.tcl,final_report,TOP_STAGE=final TOP_MODE=func)
	$(call eco_run,flow/sre_top/stage_report.tcl,final_shift_report,FLOW_SDC="$(TOP_SDC_SHIFT)" TOP_STAGE=final TOP_MODE=shift)
	cat $(ECO_DIR)/reports/final_func.slack.txt $(ECO_DIR)/reports/final_shift.slack.txt
	$(call output_stamp,$(ECO_STAMPS)/final,$(ECO_DIR)/final.def $(ECO_DIR)/final.v)
$(ECO_STAMPS)/final.out: $(ECO_STAMPS)/final.done ;

# GDS, as the release's
$(ECO_DIR)/final.gds: $(ECO_STAMPS)/final.out $(TOP_LANE_GDS) $(TOP_LANE_LEF) flow/common/merge_gds.py
	klayout -zz -r flow/common/merge_gds.py -rd design=$(ECO_DIR)/final.def -rd gds=$@ \
		-rd lyt=$(LANE_KIT)/KLayout/asap7.lyt -rd lefs="$(LANE_KIT_LEFS) $(TOP_SRAM_LEFS) $(abspath $(TOP_LANE_LEF))" \
		-rd cells="$(LANE_KIT_GDS) $(abspath $(TOP_LANE_GDS))" -rd allow_empty="^fakeram" \
		> $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	tail -1 $(ECO_DIR)/gds.log

# Pictures of the whole top and of the new cells, which are marked in red
# on a layer of their own
ECO_KIT_CELL_LEFS := $(filter %_1x_220121a.lef,$(LANE_KIT_LEFS))

$(ECO_DIR)/final.png: $(ECO_DIR)/final.gds $(ECO_STAMPS)/eco.out flow/sre_top/eco1_picture.py
	klayout -zz -r flow/sre_top/eco1_picture.py -rd gds=$(ECO_DIR)/final.gds -rd design=$(ECO_DIR)/final.def \
		-rd cells=$(ECO_DIR)/7_eco_cells.txt -rd lefs="$(ECO_KIT_CELL_LEFS)" -rd lyp=$(LANE_KIT)/KLayout/asap7.lyp \
		-rd whole=$@ -rd zoom=$(ECO_DIR)/final_zoom.png > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	tail -1 $(ECO_DIR)/picture.log

# ---------------------------------------------------------------------------
# Checks of the ECO netlist
# ---------------------------------------------------------------------------
# Scan shift of all 36 chains, the top's chains checked against the ECO
# stage's listing, and the four-state reset simulation, both with the
# release's partition netlist
ECO_SIM_DIR := $(ECO_DIR)/sim

eco1-scan-shift: $(ECO_STAMPS)/final.out $(LANE_STAMPS)/final.out
	$(call scan_shift,$(ECO_SIM_DIR)/scan_top,$(SCAN_TOP_TOP),$(ECO_DIR)/final.v $(LANE_DIR)/final.v,$(SCAN_TOP_CHAINS),$(ECO_DIR)/eco.log,$(SIM_KIT_MODELS) $(SIM_SRAM_MODELS))

eco1-xcheck: $(ECO_STAMPS)/final.out $(LANE_STAMPS)/final.out
	$(MAKE) xcheck XCHECK_NETLIST="$(ECO_DIR)/final.v $(LANE_DIR)/final.v" XCHECK_DIR=$(ECO_SIM_DIR)/xcheck_netlist \
		XCHECK_BENCH=$(ECO_SRC)/tb/xcheck/xcheck_tb.sv

# Clock trees and Gray pointer buses flat across the levels
$(ECO_DIR)/reports/final_clocks.txt: $(ECO_STAMPS)/final.out $(LANE_STAMPS)/final.out scripts/clock_report.tcl
	mkdir -p $(ECO_DIR)/reports
	CLOCK_LEVEL=top CLOCK_TOP=sre_top CLOCK_NETLISTS="$(ECO_DIR)/final.v $(LANE_DIR)/final.v" \
		CLOCK_SPEF=$(ECO_DIR)/final.spef CLOCK_PARTITION_SPEF=$(LANE_DIR)/final.spef CLOCK_SDC="$(TOP_SDC_FUNC)" \
		$(call place_and_route,scripts/clock_report.tcl,$(ECO_DIR)/clocks.log); \
		status=$$?; grep -E "^(PASS|FAIL|clock report|[0-9]+ passed)" $(ECO_DIR)/clocks.log | tee $@; \
		[ $$status -eq 0 ] || { rm -f $@; exit $$status; }

# Flat setup and hold across both levels, as top-flat
eco_flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC="$(3)" \
	FLAT_TOP_NETLIST=$(ECO_DIR)/final.v FLAT_TOP_SPEF=$(ECO_DIR)/final.spef \
	FLAT_PARTITION_NETLIST=$(LANE_DIR)/final.v FLAT_PARTITION_SPEF=$(LANE_DIR)/final.spef \
	FLAT_PARTITION_SDC=constraints/sre_lane_budgets.sdc \
	$(call place_and_route,scripts/flat_timing.tcl,$(ECO_DIR)/flat_$(1)_$(2).log)
ECO_FLAT_LOGS := $(foreach session,SS_func FF_func SS_shift FF_shift,$(ECO_DIR)/flat_$(session).log)

$(ECO_DIR)/reports/flat_timing.txt: $(ECO_STAMPS)/final.out $(LANE_STAMPS)/final.out scripts/flat_timing.tcl \
		$(TOP_SDC_ALL) constraints/sre_lane_budgets.sdc flow/common/kit.tcl
	mkdir -p $(ECO_DIR)/reports
	status=0; \
	$(call eco_flat_session,SS,func,$(TOP_SDC_FUNC)) & slow=$$!; \
	$(call eco_flat_session,FF,func,$(TOP_SDC_FUNC)) & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1; \
	$(call eco_flat_session,SS,shift,$(TOP_SDC_SHIFT)) & slow=$$!; \
	$(call eco_flat_session,FF,shift,$(TOP_SDC_SHIFT)) & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1; \
	grep -hE "^(flat timing:|PASS|FAIL|[0-9]+ passed)" $(ECO_FLAT_LOGS) | tee $@; \
	[ $$status -eq 0 ] && [ $$(grep -cE "^[0-9]+ passed, 0 failed" $@) -eq 4 ] || { rm -f $@; exit 1; }

# Endpoint slacks of the release and the ECO layout, one session a corner
# and mode, and the ECO's set against the release's: the change's own
# paths against the release's signed-off worst slack, and every other
# endpoint against its release slack
ECO_PATHS_DIR := $(ECO_DIR)/paths
ECO_SESSIONS  := SS_func FF_func SS_shift FF_shift
ECO_SDC_func  := $(TOP_SDC_FUNC)
ECO_SDC_shift := $(TOP_SDC_SHIFT)

#   $(call eco_paths,LAYOUT,TAG,CORNER,MODE,SETTINGS)
eco_paths = $(TOP_ENV) TOP_BUILD=$(1) FLOW_SDC="$(ECO_SDC_$(4))" FLOW_CORNERS=$(3) TOP_MODE=$(4) \
	ECO_PATHS_OUT=$(ECO_PATHS_DIR)/$(2)_$(3)_$(4) $(5) \
	$(call place_and_route,flow/sre_top/eco1_paths.tcl,$(ECO_PATHS_DIR)/$(2)_$(3)_$(4).log)

$(ECO_PATHS_DIR)/release_%.endpoints.tsv: $(TOP_STAMPS)/final.out flow/sre_top/eco1_paths.tcl $(TOP_SDC_ALL)
	mkdir -p $(ECO_PATHS_DIR)
	$(call eco_paths,$(TOP_DIR),release,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),) \
		|| { tail -20 $(ECO_PATHS_DIR)/release_$*.log; exit 1; }

$(ECO_DIR)/reports/eco_paths.txt: $(ECO_STAMPS)/final.out flow/sre_top/eco1_paths.tcl $(TOP_SDC_ALL) \
		$(foreach session,$(ECO_SESSIONS),$(ECO_PATHS_DIR)/release_$(session).endpoints.tsv)
	mkdir -p $(ECO_DIR)/reports
	status=0; $(foreach session,$(ECO_SESSIONS),\
		$(call eco_paths,$(ECO_DIR),eco,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))),\
		ECO_PATHS_RELEASE=$(ECO_PATHS_DIR)/release_$(session).endpoints.tsv) || status=1;) \
	cat $(foreach session,$(ECO_SESSIONS),$(ECO_PATHS_DIR)/eco_$(session).txt) | tee $@.new; \
	[ $$status -eq 0 ] && mv $@.new $@

eco1-targets: $(ECO_STAMPS)/final.out $(LANE_STAMPS)/final.out $(TOP_LANE_LEF)
	python3 scripts/design_targets.py --lane flow/sre_lane/targets.json $(LANE_DIR)/final.def \
		--top flow/sre_top/targets.json $(ECO_DIR)/final.def --lef $(TOP_LANE_LEF)

# Gray bus and clock tree reports, their sessions pointed at the ECO layout
ECO_REPORTS_DIR    := $(ECO_DIR)/handoff_reports
ECO_REPORTS_LOGS   := $(ECO_REPORTS_DIR)/logs
ECO_REPORTS_LAYOUT := $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(LANE_DIR)/final.v $(LANE_DIR)/final.spef
ECO_REPORT_LAYOUT  := REPORT_TOP_NETLIST=$(ECO_DIR)/final.v REPORT_TOP_SPEF=$(ECO_DIR)/final.spef

#   $(call eco_report_merge,KIND,TARGET,SESSIONS,SCOPES,SCOPE_COUNT,OUTPUT)
eco_report_merge = python3 scripts/handoff_report.py --kind $(1) --target $(2) \
	$(foreach session,$(3),--session $(subst _, ,$(session)) $(ECO_REPORTS_LOGS)/$(1)_$(session).tsv) \
	--layout $(ECO_REPORTS_LAYOUT) --logs $(ECO_REPORTS_LOGS) $(foreach scope,$(4),--scope $(scope)) \
	--scope-count $(5) --out $(6)

eco1-gray-report: $(ECO_STAMPS)/final.out
	mkdir -p $(ECO_REPORTS_LOGS)
	status=0 && rm -f $(ECO_REPORTS_LOGS)/gray_*.tsv && \
	{ $(call report_session,scripts/gray_report.tcl,gray_SS_func,SS,func,$(TOP_SDC_FUNC),$(ECO_REPORTS_LOGS),$(ECO_REPORT_LAYOUT)) & slow=$$!; } && \
	{ $(call report_session,scripts/gray_report.tcl,gray_FF_func,FF,func,$(TOP_SDC_FUNC),$(ECO_REPORTS_LOGS),$(ECO_REPORT_LAYOUT)) & fast=$$!; } && \
	{ wait $$slow || status=1; } && { wait $$fast || status=1; } && \
	{ $(call eco_report_merge,gray,eco1-gray-report,SS_func FF_func,$(addprefix u_lane,$(REPORTS_LANES)) sre_top sre_lane,10,$(ECO_REPORTS_DIR)/gray_bus.txt) || status=1; } && \
	exit $$status

eco1-clock-tree-report: $(ECO_STAMPS)/final.out
	mkdir -p $(ECO_REPORTS_LOGS)
	status=0 && rm -f $(ECO_REPORTS_LOGS)/clock-tree_*.tsv && \
	{ $(call report_session,scripts/clock_tree_report.tcl,clock-tree_SS_func,SS,func,$(TOP_SDC_FUNC),$(ECO_REPORTS_LOGS),$(ECO_REPORT_LAYOUT)) & slow=$$!; } && \
	{ $(call report_session,scripts/clock_tree_report.tcl,clock-tree_FF_func,FF,func,$(TOP_SDC_FUNC),$(ECO_REPORTS_LOGS),$(ECO_REPORT_LAYOUT)) & fast=$$!; } && \
	{ wait $$slow || status=1; } && { wait $$fast || status=1; } && \
	{ $(call report_session,scripts/clock_tree_report.tcl,clock-tree_SS_shift,SS,shift,$(TOP_SDC_SHIFT),$(ECO_REPORTS_LOGS),$(ECO_REPORT_LAYOUT)) & slow=$$!; } && \
	{ $(call report_session,scripts/clock_tree_report.tcl,clock-tree_FF_shift,FF,shift,$(TOP_SDC_SHIFT),$(ECO_REPORTS_LOGS),$(ECO_REPORT_LAYOUT)) & fast=$$!; } && \
	{ wait $$slow || status=1; } && { wait $$fast || status=1; } && \
	{ $(call eco_report_merge,clock-tree,eco1-clock-tree-report,SS_func FF_func SS_shift FF_shift,core_clk $(addprefix rx_clk_,$(REPORTS_LANES)),26,$(ECO_REPORTS_DIR)/clock_tree.txt) || status=1; } && \
	exit $$status

# ---------------------------------------------------------------------------
# Release 1.1 layouts
# ---------------------------------------------------------------------------
# The ECO starts from the release's routed top, so both levels must rebuild
# to the DEFs that release 1.1 was signed off with.
$(BUILD)/release11.ok: $(LANE_STAMPS)/final.out $(TOP_STAMPS)/final.out eco/release11.sha256
	while read hash file; do echo "$$hash  $(BUILD)/$$file"; done < eco/release11.sha256 | sha256sum -c -
	touch $@

release11-check: $(BUILD)/release11.ok

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------
# The hand-off of the partition and the ECO top. The top's rules of the
# hand-off are pointed at the ECO's folder, with stamps of their own so
# that no stage of the release top is judged or rerun there.
# Make passes no -o to a sub-make, so the option is also handed on in
# HANDOFF_MAKE_OPTIONS. Without it the top's stages ran into the ECO's
# folder from the hand-off's inner make.
ECO_HOLD_TOP = -o $(ECO_DIR)/handoff_stamps/final.out
ECO_AS_TOP = $(MAKE) --no-print-directory ECO_AS_TOP_SESSION=1 TOP_DIR=$(ECO_DIR) \
	TOP_STAMPS=$(ECO_DIR)/handoff_stamps TOP_SIGNOFF_RUN=$(BUILD)/signoff_eco1_full \
	VIEWS_TOP_FOLDER=views/sre_top_eco1 HANDOFF_MAKE_OPTIONS="$(ECO_HOLD_TOP)" $(ECO_HOLD_TOP)
handoff: $(ECO_STAMPS)/final.out $(BUILD)/release11.ok
	$(ECO_AS_TOP) handoff-levels

eco1-view-files: $(ECO_STAMPS)/final.out
	$(ECO_AS_TOP) top-view-files

eco1-views-update: $(ECO_STAMPS)/final.out
	$(ECO_AS_TOP) views-update

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
eco1-src:     $(ECO_STAMPS)/src.done
eco1-synth:   $(ECO_STAMPS)/synth.done
eco1-patch:   $(ECO_STAMPS)/patch.done eco1-except
eco1-eco:     $(ECO_STAMPS)/eco.done
eco1-final:   $(ECO_STAMPS)/final.done
eco1-gds:     $(ECO_DIR)/final.gds
eco1-picture: $(ECO_DIR)/final.png
eco1-clocks:  $(ECO_DIR)/reports/final_clocks.txt
eco1-flat:    $(ECO_DIR)/reports/flat_timing.txt
eco1-paths:   $(ECO_DIR)/reports/eco_paths.txt
eco1-checks:  eco1-scan-shift eco1-xcheck eco1-clocks eco1-flat eco1-paths eco1-targets eco1-gray-report eco1-clock-tree-report

# The ECO top's layout, picture and views on the checked release layouts
eco1-layout: release11-check eco1-gds eco1-picture eco1-view-files

# Early sign-off of the ECO's synthesis, for CI
eco1-early-synth: $(ECO_STAMPS)/synth.done $(LANE_LIBS)
	signoff run signoff/sre_top_eco1.toml --early $(ECO_DIR)/synth.v -D eco_layout=$(ECO_DIR) \
		--out $(BUILD)/signoff_early_eco1

# Whole sign-off of the ECO top, with the release's partition run
eco1-signoff: eco1-gds eco1-picture eco1-view-files lane-gds lane-views lane-view-files
	signoff run signoff/sre_top_eco1.toml -j 4 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_eco1_full

.PHONY: eco1-early-synth release11-check eco1-layout handoff eco1-view-files eco1-views-update eco1-except eco1-src eco1-synth eco1-patch eco1-eco eco1-final eco1-gds eco1-picture eco1-clocks eco1-flat eco1-paths \
	eco1-targets eco1-scan-shift eco1-xcheck eco1-gray-report eco1-clock-tree-report eco1-checks eco1-signoff
