# ============================================================================
# reports.mk   Gray bus and clock tree reports of the routed top
# ============================================================================

# ---------------------------------------------------------------------------
# Inputs and outputs
# ---------------------------------------------------------------------------
REPORTS_DIR      := $(BUILD)/handoff/reports
REPORTS_LOGS     := $(REPORTS_DIR)/logs
REPORTS_LAYOUT   := $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(LANE_DIR)/final.v $(LANE_DIR)/final.spef
REPORTS_LANE_SDC := constraints/sre_lane_func.sdc constraints/sre_lane_budgets.sdc
REPORTS_LANES    := 0 1 2 3 4 5 6 7

# The reports read both routed levels as they stand and carry no stage
# stamps, because a stale stamp would rebuild the layouts they report on. A
# missing file fails the session instead.
#   $(call report_session,SCRIPT,NAME,CORNER,MODE,SDC,FOLDER,SETTINGS)
report_session = REPORT_CORNER=$(3) REPORT_MODE=$(4) REPORT_SDC="$(5)" \
	REPORT_TOP_NETLIST=$(TOP_DIR)/final.v REPORT_TOP_SPEF=$(TOP_DIR)/final.spef \
	REPORT_PARTITION_NETLIST=$(LANE_DIR)/final.v REPORT_PARTITION_SPEF=$(LANE_DIR)/final.spef \
	REPORT_PARTITION_SDC="$(REPORTS_LANE_SDC)" REPORT_RESULTS=$(6)/$(2).tsv $(7) \
	$(call place_and_route,$(1),$(6)/$(2).log)

# Each session takes four threads. Both targets hold one lock while their
# sessions run two at a time, so that no more than two run together.
REPORTS_LOCK = exec 9> $(REPORTS_LOGS)/sessions.lock && flock 9

#   $(call report_merge,KIND,TARGET,SESSIONS,SCOPES,SCOPE_COUNT,OUTPUT)
report_merge = python3 scripts/handoff_report.py --kind $(1) --target $(2) \
	$(foreach session,$(3),--session $(subst _, ,$(session)) $(REPORTS_LOGS)/$(1)_$(session).tsv) \
	--layout $(REPORTS_LAYOUT) --logs $(REPORTS_LOGS) $(foreach scope,$(4),--scope $(scope)) \
	--scope-count $(5) --out $(6)

# ---------------------------------------------------------------------------
# Gray pointer buses and bounded crossings
# ---------------------------------------------------------------------------
gray-report:
	mkdir -p $(REPORTS_LOGS)
	$(REPORTS_LOCK) && status=0 && rm -f $(REPORTS_LOGS)/gray_*.tsv && \
	{ $(call report_session,scripts/gray_report.tcl,gray_SS_func,SS,func,$(TOP_SDC_FUNC),$(REPORTS_LOGS)) & slow=$$!; } && \
	{ $(call report_session,scripts/gray_report.tcl,gray_FF_func,FF,func,$(TOP_SDC_FUNC),$(REPORTS_LOGS)) & fast=$$!; } && \
	{ wait $$slow || status=1; } && { wait $$fast || status=1; } && \
	{ $(call report_merge,gray,gray-report,SS_func FF_func,$(addprefix u_lane,$(REPORTS_LANES)) sre_top sre_lane,10,$(REPORTS_DIR)/gray_bus.txt) || status=1; } && \
	exit $$status

# ---------------------------------------------------------------------------
# Clock trees and SRAM clocks
# ---------------------------------------------------------------------------
# Nine clocks and the 17 SRAMs in every session
clock-tree-report:
	mkdir -p $(REPORTS_LOGS)
	$(REPORTS_LOCK) && status=0 && rm -f $(REPORTS_LOGS)/clock-tree_*.tsv && \
	{ $(call report_session,scripts/clock_tree_report.tcl,clock-tree_SS_func,SS,func,$(TOP_SDC_FUNC),$(REPORTS_LOGS)) & slow=$$!; } && \
	{ $(call report_session,scripts/clock_tree_report.tcl,clock-tree_FF_func,FF,func,$(TOP_SDC_FUNC),$(REPORTS_LOGS)) & fast=$$!; } && \
	{ wait $$slow || status=1; } && { wait $$fast || status=1; } && \
	{ $(call report_session,scripts/clock_tree_report.tcl,clock-tree_SS_shift,SS,shift,$(TOP_SDC_SHIFT),$(REPORTS_LOGS)) & slow=$$!; } && \
	{ $(call report_session,scripts/clock_tree_report.tcl,clock-tree_FF_shift,FF,shift,$(TOP_SDC_SHIFT),$(REPORTS_LOGS)) & fast=$$!; } && \
	{ wait $$slow || status=1; } && { wait $$fast || status=1; } && \
	{ $(call report_merge,clock-tree,clock-tree-report,SS_func FF_func SS_shift FF_shift,core_clk $(addprefix rx_clk_,$(REPORTS_LANES)),26,$(REPORTS_DIR)/clock_tree.txt) || status=1; } && \
	exit $$status

# ---------------------------------------------------------------------------
# Negatives
# ---------------------------------------------------------------------------
# Each report must fail on a missing netlist and on a limit that a real
# figure exceeds, and the merge on a session's results cut short.
NEGATIVES_LOGS := $(REPORTS_LOGS)/negatives

reports-negatives:
	mkdir -p $(NEGATIVES_LOGS)
	! $(call report_session,scripts/gray_report.tcl,gray_missing,SS,func,$(TOP_SDC_FUNC),$(NEGATIVES_LOGS),REPORT_TOP_NETLIST=$(NEGATIVES_LOGS)/absent_top.v)
	grep -qE "^FAIL +input +REPORT_TOP_NETLIST .*absent_top.v" $(NEGATIVES_LOGS)/gray_missing.log
	! $(call report_session,scripts/clock_tree_report.tcl,clock-tree_missing,SS,func,$(TOP_SDC_FUNC),$(NEGATIVES_LOGS),REPORT_PARTITION_NETLIST=$(NEGATIVES_LOGS)/absent_lane.v)
	grep -qE "^FAIL +input +REPORT_PARTITION_NETLIST .*absent_lane.v" $(NEGATIVES_LOGS)/clock-tree_missing.log
	$(REPORTS_LOCK) && status=0 && \
	{ $(call report_session,scripts/gray_report.tcl,gray_limit,SS,func,$(TOP_SDC_FUNC),$(NEGATIVES_LOGS),GRAY_BIT_LIMIT_PS=120) & gray=$$!; } && \
	{ $(call report_session,scripts/clock_tree_report.tcl,clock-tree_limit,SS,func,$(TOP_SDC_FUNC),$(NEGATIVES_LOGS),CORE_INSERTION_LIMIT_PS=400) & tree=$$!; } && \
	{ ! wait $$gray || status=1; } && { ! wait $$tree || status=1; } && exit $$status
	grep -qE "^FAIL +u_lane0 +write_pointer +worst_bit +[0-9.]+ " $(NEGATIVES_LOGS)/gray_limit.log
	grep -qE "^FAIL +core_clk +tree +insertion +[0-9.]+ " $(NEGATIVES_LOGS)/clock-tree_limit.log
	head -n 20 $(NEGATIVES_LOGS)/gray_limit.tsv > $(NEGATIVES_LOGS)/gray_cut.tsv
	! python3 scripts/handoff_report.py --kind gray --target reports-negatives --session SS func $(NEGATIVES_LOGS)/gray_cut.tsv \
		--layout $(REPORTS_LAYOUT) --logs $(NEGATIVES_LOGS) --out $(NEGATIVES_LOGS)/gray_cut.txt
	grep -q "^FAIL .*cut short" $(NEGATIVES_LOGS)/gray_cut.txt
	@echo "gray and clock tree reports fail on a missing netlist, an exceeded limit and cut results"

.PHONY: gray-report clock-tree-report reports-negatives
