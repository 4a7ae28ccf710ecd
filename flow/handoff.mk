# ============================================================================
# handoff.mk   Hand-off views and folders of both levels
# ============================================================================

# ---------------------------------------------------------------------------
# Views of each level
# ---------------------------------------------------------------------------
# LEF, Liberty and SDC views, written from each level's routed database into
# LEVEL/views. Sign-off's rebuilt check compares them with the committed
# copies under views/, so they are made before each level's sign-off run.
# They depend on the layout files alone, not on the stage stamps, so that a
# hand-off never reruns a stage of the layout. The top's views read these
# lane views, which equal the lane's own views but for their first line.
# An SDC view is written for one mode and one corner, at each corner that
# the level has a Liberty view at, in an OpenROAD session that reads the
# routed DEF as sign-off does (flow/handoff/view.tcl).
LANE_HANDOFF_FLOW := flow/handoff/view.tcl flow/handoff/handoff.py $(FLOW_COMMON)
TOP_HANDOFF_FLOW  := $(LANE_HANDOFF_FLOW) flow/sre_top/setup.tcl

LANE_VIEW_CORNERS := SS FF TT
TOP_VIEW_CORNERS  := SS FF

LANE_VIEW_DIR   := $(LANE_DIR)/views
LANE_VIEW_LEF   := $(LANE_VIEW_DIR)/sre_lane.lef
LANE_VIEW_LIBS  := $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEW_DIR)/sre_lane_$(corner).lib)
LANE_VIEW_SDC   := $(foreach mode,func shift,$(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_VIEW_DIR)/sre_lane_$(mode)_$(corner).sdc))
LANE_VIEW_FILES := $(LANE_VIEW_LEF) $(LANE_VIEW_LIBS) $(LANE_VIEW_SDC)

TOP_VIEW_DIR    := $(TOP_DIR)/views
TOP_VIEW_FILES  := $(TOP_VIEW_DIR)/sre_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/sre_top_$(corner).lib) \
	$(foreach mode,func shift,$(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEW_DIR)/sre_top_$(mode)_$(corner).sdc))

VIEW_SDC_sre_lane_func  := $(LANE_SDC_FUNC)
VIEW_SDC_sre_lane_shift := $(LANE_SDC_SHIFT)
VIEW_SDC_sre_top_func   := $(TOP_SDC_FUNC)
VIEW_SDC_sre_top_shift  := $(TOP_SDC_SHIFT)

TOP_VIEW_ENV = LANE_LEF=$(LANE_VIEW_LEF) \
	LANE_LIBS="SS $(LANE_VIEW_DIR)/sre_lane_SS.lib FF $(LANE_VIEW_DIR)/sre_lane_FF.lib TT $(LANE_VIEW_DIR)/sre_lane_TT.lib"

# Mode and corner of an SDC view's stem, such as func_SS
view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

# Each level's views come from its layout folder
VIEW_LAYOUT_sre_lane = $(LANE_DIR)
VIEW_LAYOUT_sre_top  = $(TOP_DIR)

# A session writes VIEW.raw, and handoff.py puts the make target's line in
# place of the writer's stamps. LEF and Liberty views are written in the
# router, SDC views in OpenROAD.
#   $(call view_session,LEVEL,KIND,CORNERS,SDC_FILES,VIEW,TARGET,SETTINGS,FINISH_OPTIONS)
view_tool_lef     = $(call place_and_route,flow/handoff/view.tcl,$(1))
view_tool_liberty = $(call place_and_route,flow/handoff/view.tcl,$(1))
view_tool_sdc     = openroad -no_init -exit flow/handoff/view.tcl > $(1) 2>&1

define view_session
mkdir -p $(dir $(5))
$(7) VIEW_LEVEL=$(1) VIEW_KIND=$(2) VIEW_LAYOUT=$(VIEW_LAYOUT_$(1)) VIEW_FILE=$(5).raw FLOW_CORNERS="$(3)" FLOW_SDC="$(4)" \
	$(call view_tool_$(2),$(5).log) || { tail -20 $(5).log; exit 1; }
python3 flow/handoff/handoff.py finish $(5).raw $(5) --target $(6) $(8)
endef

# Macros of an SDC view's session, with their views of the corner
#   $(call sdc_view_macros,LEVEL,CORNER)
sdc_view_macros = VIEW_MACRO_LEFS="$(SDC_VIEW_LEFS_$(1))" VIEW_MACRO_LIBS="$(call SDC_VIEW_LIBS_$(1),$(2))"
SDC_VIEW_LEFS_sre_lane :=
SDC_VIEW_LEFS_sre_top  = $(TOP_SRAM_LEFS) $(LANE_VIEW_LEF)
SDC_VIEW_LIBS_sre_lane :=
SDC_VIEW_LIBS_sre_top  = $(TOP_SRAM_LIBS) $(LANE_VIEW_DIR)/sre_lane_$(1).lib

# The routed layouts come from each level's final stage
$(LANE_DIR)/final.odb $(LANE_DIR)/final.def: $(LANE_STAMPS)/final.out ;
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def: $(TOP_STAMPS)/final.out ;

# Lane views
$(LANE_VIEW_LEF): $(LANE_DIR)/final.odb $(LANE_HANDOFF_FLOW) $(LANE_SDC_VIEW)
	$(call view_session,sre_lane,lef,SS,$(LANE_SDC_VIEW),$@,lane-view-files,)
$(LANE_VIEW_DIR)/sre_lane_%.lib: $(LANE_DIR)/final.odb $(LANE_HANDOFF_FLOW) $(LANE_SDC_VIEW)
	$(call view_session,sre_lane,liberty,$*,$(LANE_SDC_VIEW),$@,lane-view-files,)
$(LANE_VIEW_DIR)/sre_lane_%.sdc: $(LANE_DIR)/final.def $(LANE_HANDOFF_FLOW) $(LANE_SDC)
	$(call view_session,sre_lane,sdc,$(call view_corner,$*),$(VIEW_SDC_sre_lane_$(call view_mode,$*)),$@,lane-view-files,$(call sdc_view_macros,sre_lane,))

# Top views, with the lane views and the SRAMs' one view loaded
$(TOP_VIEW_DIR)/sre_top.lef: $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_HANDOFF_FLOW) $(TOP_SDC_ALL) $(LANE_VIEW_LEF) $(LANE_VIEW_LIBS)
	$(call view_session,sre_top,lef,SS,$(TOP_SDC_FUNC),$@,top-view-files,$(TOP_VIEW_ENV),--die $(TOP_DIR)/final.def)
$(TOP_VIEW_DIR)/sre_top_%.lib: $(TOP_DIR)/final.odb $(TOP_HANDOFF_FLOW) $(TOP_SDC_ALL) $(LANE_VIEW_LEF) $(LANE_VIEW_LIBS)
	$(call view_session,sre_top,liberty,$*,$(TOP_SDC_FUNC),$@,top-view-files,$(TOP_VIEW_ENV))
$(TOP_VIEW_DIR)/sre_top_%.sdc: $(TOP_DIR)/final.def $(TOP_HANDOFF_FLOW) $(TOP_SDC_ALL) $(LANE_VIEW_LEF) $(LANE_VIEW_LIBS)
	$(call view_session,sre_top,sdc,$(call view_corner,$*),$(VIEW_SDC_sre_top_$(call view_mode,$*)),$@,top-view-files,$(call sdc_view_macros,sre_top,$(call view_corner,$*)))

lane-view-files: $(LANE_VIEW_FILES)
top-view-files:  $(TOP_VIEW_FILES)

# Sign-off's rebuilt check reads these views
lane-signoff: lane-view-files
top-signoff: top-view-files

# Copies of the built views for committing
VIEWS_TOP_FOLDER ?= views/sre_top
views-update: $(LANE_VIEW_FILES) $(TOP_VIEW_FILES)
	mkdir -p views/sre_lane $(VIEWS_TOP_FOLDER)
	cp $(LANE_VIEW_FILES) views/sre_lane/
	cp $(TOP_VIEW_FILES) $(VIEWS_TOP_FOLDER)/

# Every view built a second time from the same layouts must equal the
# first, byte for byte.
VIEW_REPEAT := repeat
views-repeat: $(LANE_VIEW_FILES) $(TOP_VIEW_FILES)
	rm -rf $(LANE_VIEW_DIR)/$(VIEW_REPEAT) $(TOP_VIEW_DIR)/$(VIEW_REPEAT)
	$(MAKE) --no-print-directory lane-view-files top-view-files \
		LANE_VIEW_DIR=$(LANE_VIEW_DIR)/$(VIEW_REPEAT) TOP_VIEW_DIR=$(TOP_VIEW_DIR)/$(VIEW_REPEAT)
	python3 flow/handoff/handoff.py same --again $(VIEW_REPEAT) $(LANE_VIEW_FILES) $(TOP_VIEW_FILES)

.PHONY: lane-view-files top-view-files views-update views-repeat handoff-levels

# ---------------------------------------------------------------------------
# Hand-off folders
# ---------------------------------------------------------------------------
# make handoff takes both levels as their last whole sign-off runs judged
# them, and never runs sign-off itself. It stops unless both runs passed
# and the layouts, views and constraints that they judged are unchanged.
HANDOFF_DIR      := $(BUILD)/handoff
LANE_SIGNOFF_RUN := $(BUILD)/signoff_lane_full
TOP_SIGNOFF_RUN  ?= $(BUILD)/signoff_top_full

# The SDC views are read alone, each mode at SS and at FF in a session of
# its own, with that corner's view and the netlist and parasitics of the
# hand-off. The top is timed with the lane's Liberty view, as sign-off
# times it. The top's sessions run in OpenROAD's own timer, as sign-off's
# do. The router's timer counts a port budget from the early arrival at its
# reference pin, with credit for the common clock path, where OpenROAD's
# takes the late arrival, and it read the top's worst setup in shift mode,
# on the scan outputs, 32 ps below sign-off's.
HANDOFF_MACROS_sre_lane_SS :=
HANDOFF_MACROS_sre_lane_FF :=
HANDOFF_MACROS_sre_top_SS  := $(HANDOFF_DIR)/sre_lane/sre_lane_SS.lib $(TOP_SRAM_LIBS)
HANDOFF_MACROS_sre_top_FF  := $(HANDOFF_DIR)/sre_lane/sre_lane_FF.lib $(TOP_SRAM_LIBS)
HANDOFF_LEFS_sre_lane      :=
HANDOFF_LEFS_sre_top       := $(HANDOFF_DIR)/sre_lane/sre_lane.lef $(TOP_SRAM_LEFS)

# OpenROAD's timer passes no clock edge through a clock gate whose test
# enable is held at 1, so in the shift mode it leaves the partition's gated
# flops untimed, and with them the elastic entries' bounded paths that set
# the partition's worst shift setup. The partition's views are therefore
# checked in the router's timer, and the top's in OpenROAD's (tools/README.rst).
SDC_CHECK_TIMER_sre_lane = $(PNR) -exit
SDC_CHECK_TIMER_sre_top  = openroad -no_init -exit

#   $(call sdc_check,FOLDER,LEVEL,MODE,CORNER,SDC,NETLIST,SPEF)
sdc_check = CHECK_TOP=$(2) CHECK_CORNER=$(4) CHECK_SDC=$(5) CHECK_NETLIST=$(6) CHECK_SPEF=$(7) \
	CHECK_MACRO_LIBS="$(HANDOFF_MACROS_$(2)_$(4))" \
	CHECK_MACRO_LEFS="$(HANDOFF_LEFS_$(2))" CHECK_FIGURES=$(1)/$(2)_$(3)_$(4).txt \
	$(SDC_CHECK_TIMER_$(2)) flow/handoff/sdc_check.tcl > $(1)/$(2)_$(3)_$(4).log 2>&1

# One mode of a level at both corners, two sessions at a time
#   $(call sdc_check_mode,FOLDER,LEVEL,MODE)
sdc_check_mode = \
	$(call sdc_check,$(1),$(2),$(3),SS,$(HANDOFF_DIR)/$(2)/$(2)_$(3)_SS.sdc,$(HANDOFF_DIR)/$(2)/$(2).v,$(HANDOFF_DIR)/$(2)/$(2)_SS.spef) & slow=$$!; \
	$(call sdc_check,$(1),$(2),$(3),FF,$(HANDOFF_DIR)/$(2)/$(2)_$(3)_FF.sdc,$(HANDOFF_DIR)/$(2)/$(2).v,$(HANDOFF_DIR)/$(2)/$(2)_FF.spef) & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1;

# Files of one level: GDS, LEF, Liberty, netlists, parasitics, SDC
#   $(call handoff_level,LEVEL,LAYOUT,RUN,VIEWS)
define handoff_level
mkdir -p $(HANDOFF_DIR)/$(1)
cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
cp $(2)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
cp $(4) $(HANDOFF_DIR)/$(1)/
for corner in SS FF TT; do cp $(3)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; done
endef

# make handoff (Makefile) runs this on both levels' sign-off runs.
# Make passes no -o to a sub-make, so a session that holds the top's stages
# back with -o hands its options on in HANDOFF_MAKE_OPTIONS.
HANDOFF_MAKE_OPTIONS ?=
handoff-levels:
	python3 flow/handoff/handoff.py runs $(LANE_SIGNOFF_RUN)/report.json $(TOP_SIGNOFF_RUN)/report.json
	$(MAKE) --no-print-directory $(HANDOFF_MAKE_OPTIONS) handoff-files

# handoff-files runs behind the check of the sign-off runs. Other targets
# write their reports under the same folder, so only the hand-off's own
# folders are made afresh.
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
handoff-files: $(LANE_VIEW_FILES) $(TOP_VIEW_FILES) flow/handoff/sdc_check.tcl flow/handoff/netlist.tcl
	rm -rf $(HANDOFF_DIR)/sre_lane $(HANDOFF_DIR)/sre_top $(HANDOFF_CHECKS) $(HANDOFF_DIR)/MANIFEST
	mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_level,sre_lane,$(LANE_DIR),$(LANE_SIGNOFF_RUN),$(LANE_VIEW_FILES))
	$(call handoff_level,sre_top,$(TOP_DIR),$(TOP_SIGNOFF_RUN),$(TOP_VIEW_FILES))
	python3 flow/handoff/handoff.py signed $(HANDOFF_DIR)/sre_lane/sre_lane.lef $(TOP_LANE_LEF) \
		$(foreach corner,SS FF TT,$(HANDOFF_DIR)/sre_lane/sre_lane_$(corner).lib $(TOP_LANE_LIB_$(corner)))
	status=0; \
	NETLIST_LAYOUT=$(LANE_DIR) NETLIST_FILE=$(HANDOFF_DIR)/sre_lane/sre_lane.pg.v \
		$(call place_and_route,flow/handoff/netlist.tcl,$(HANDOFF_CHECKS)/sre_lane_netlist.log) & lane=$$!; \
	NETLIST_LAYOUT=$(TOP_DIR) NETLIST_FILE=$(HANDOFF_DIR)/sre_top/sre_top.pg.v \
		$(call place_and_route,flow/handoff/netlist.tcl,$(HANDOFF_CHECKS)/sre_top_netlist.log) & top=$$!; \
	wait $$lane || status=1; wait $$top || status=1; \
	[ $$status -eq 0 ] || { tail -5 $(HANDOFF_CHECKS)/*_netlist.log; exit 1; }
	status=0; \
	$(call sdc_check_mode,$(HANDOFF_CHECKS),sre_lane,func) \
	$(call sdc_check_mode,$(HANDOFF_CHECKS),sre_lane,shift) \
	$(call sdc_check_mode,$(HANDOFF_CHECKS),sre_top,func) \
	$(call sdc_check_mode,$(HANDOFF_CHECKS),sre_top,shift) \
	grep -h "^FAIL" $(HANDOFF_CHECKS)/*.log; \
	python3 flow/handoff/handoff.py compare --levels sre_lane sre_top \
		--reports $(LANE_SIGNOFF_RUN)/report.json $(TOP_SIGNOFF_RUN)/report.json \
		--figures $(HANDOFF_CHECKS) --out $(HANDOFF_CHECKS)/sdc_check.txt || status=1; \
	[ $$status -eq 0 ]
	python3 flow/handoff/handoff.py manifest $(HANDOFF_DIR) --checks checks \
		--level sre_lane:$(LANE_DIR):$(LANE_SIGNOFF_RUN) --level sre_top:$(TOP_DIR):$(TOP_SIGNOFF_RUN)

# ---------------------------------------------------------------------------
# Negative checks
# ---------------------------------------------------------------------------
# Each must fail. The lane's functional views lose the budget of their deskew
# handshake inputs, whose paths hold the worst setup slack at SS; a check
# session misses its parasitics; sign-off's report lacks a figure; a run
# that did not pass, or one that judged another layout, stops the hand-off;
# a second build of a view differs in one table value; and a lane view is
# set against another corner's view that the top was signed off with.
HANDOFF_NEGATIVES := $(HANDOFF_DIR)/negatives
NEGATIVE_SDC      := $(HANDOFF_NEGATIVES)/sre_lane_func

handoff-negatives: $(LANE_VIEW_FILES) flow/handoff/sdc_check.tcl flow/handoff/handoff.py
	rm -rf $(HANDOFF_NEGATIVES) && mkdir -p $(HANDOFF_NEGATIVES)/older
	for corner in SS FF; do \
		grep -v "^set_input_delay .*get_ports {dsk_\(pop\|align\)}" $(LANE_VIEW_DIR)/sre_lane_func_$$corner.sdc > $(NEGATIVE_SDC)_$$corner.sdc; \
		test $$(( $$(wc -l < $(LANE_VIEW_DIR)/sre_lane_func_$$corner.sdc) - $$(wc -l < $(NEGATIVE_SDC)_$$corner.sdc) )) -eq 4 || exit 1; \
	done
	status=0; \
	$(call sdc_check,$(HANDOFF_NEGATIVES),sre_lane,func,SS,$(NEGATIVE_SDC)_SS.sdc,$(LANE_DIR)/final.v,$(LANE_SIGNOFF_RUN)/parasitics/SS.spef) & slow=$$!; \
	$(call sdc_check,$(HANDOFF_NEGATIVES),sre_lane,func,FF,$(NEGATIVE_SDC)_FF.sdc,$(LANE_DIR)/final.v,$(LANE_SIGNOFF_RUN)/parasitics/FF.spef) & fast=$$!; \
	wait $$slow || status=1; wait $$fast || status=1; [ $$status -eq 0 ]
	python3 flow/handoff/handoff.py compare --levels sre_lane --reports $(LANE_SIGNOFF_RUN)/report.json \
		--modes func --figures $(HANDOFF_NEGATIVES) > $(HANDOFF_NEGATIVES)/budget.txt; [ $$? -eq 1 ]
	cat $(HANDOFF_NEGATIVES)/budget.txt
	grep -q "^FAIL  sre_lane func  setup SS .* gap" $(HANDOFF_NEGATIVES)/budget.txt
	! $(call sdc_check,$(HANDOFF_NEGATIVES),sre_lane,absent,SS,$(LANE_VIEW_DIR)/sre_lane_func_SS.sdc,$(LANE_DIR)/final.v,$(HANDOFF_NEGATIVES)/absent.spef)
	grep "^FAIL CHECK_SPEF missing" $(HANDOFF_NEGATIVES)/sre_lane_absent_SS.log
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
		del report['figures']['hold_slack_func_FF_ns']; json.dump(report, open(sys.argv[2], 'w'))" \
		$(LANE_SIGNOFF_RUN)/report.json $(HANDOFF_NEGATIVES)/no_figure.json
	python3 flow/handoff/handoff.py compare --levels sre_lane --reports $(HANDOFF_NEGATIVES)/no_figure.json \
		--modes func --figures $(HANDOFF_NEGATIVES) > $(HANDOFF_NEGATIVES)/no_figure.txt; [ $$? -eq 1 ]
	cat $(HANDOFF_NEGATIVES)/no_figure.txt
	grep -q "^FAIL  sre_lane func  hold  FF  sign-off figure hold_slack_func_FF_ns missing" $(HANDOFF_NEGATIVES)/no_figure.txt
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
		report['verdict'] = 'FAIL'; json.dump(report, open(sys.argv[2], 'w'))" \
		$(LANE_SIGNOFF_RUN)/report.json $(HANDOFF_NEGATIVES)/report.json
	! python3 flow/handoff/handoff.py runs $(HANDOFF_NEGATIVES)/report.json
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
		report['inputs']['$(LANE_DIR)/final.def'] = 64 * '0'; json.dump(report, open(sys.argv[2], 'w'))" \
		$(LANE_SIGNOFF_RUN)/report.json $(HANDOFF_NEGATIVES)/older/report.json
	! python3 flow/handoff/handoff.py runs $(HANDOFF_NEGATIVES)/older/report.json
	mkdir -p $(HANDOFF_NEGATIVES)/again
	cp $(LANE_VIEW_DIR)/sre_lane_SS.lib $(LANE_VIEW_DIR)/sre_lane_FF.lib $(HANDOFF_NEGATIVES)/
	sed '0,/values/s/values *( *"\([0-9]\)/values ("9\1/' $(HANDOFF_NEGATIVES)/sre_lane_SS.lib > $(HANDOFF_NEGATIVES)/again/sre_lane_SS.lib
	cp $(HANDOFF_NEGATIVES)/sre_lane_FF.lib $(HANDOFF_NEGATIVES)/again/
	! python3 flow/handoff/handoff.py same --again again $(HANDOFF_NEGATIVES)/sre_lane_SS.lib $(HANDOFF_NEGATIVES)/sre_lane_FF.lib
	! python3 flow/handoff/handoff.py signed $(LANE_VIEW_DIR)/sre_lane_SS.lib $(TOP_LANE_LIB_FF)
	@echo "hand-off checks fail on a view without a port budget, missing parasitics, a missing figure, a failed run and views that differ"

.PHONY: handoff handoff-files handoff-negatives
