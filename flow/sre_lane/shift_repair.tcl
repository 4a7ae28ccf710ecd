# ============================================================================
# shift_repair.tcl   Lane hold repair in scan shift mode
# ============================================================================

# The functional constraints hold scan_en and test_mode at 0, so the repair
# of a stage never sees the scan paths nor the test reset through the
# bypassed synchronizer. This session repairs their hold with the shift
# constraints, on the database that the stage wrote, and writes it again.
# Make gives it the flow's shift variant, which leaves both controls free so
# that the gated flops are timed too.
source flow/common/setup.tcl
source flow/sre_lane/stage.tcl

set stage $::env(LANE_STAGE)
read_db $::env(LANE_BUILD)/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
lane_parasitics $stage

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------
lane_repair_hold $lane_hold_margin
lane_test_reset_margin $lane_test_reset_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Database and reports
# ---------------------------------------------------------------------------
save_lane_stage $stage
lane_parasitics $stage
check_constrained
set ::env(LANE_STAGE) ${stage}_shift
source flow/sre_lane/reports.tcl
