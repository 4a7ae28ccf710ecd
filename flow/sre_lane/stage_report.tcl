# ============================================================================
# stage_report.tcl   Lane stage timed in one mode at both corners
# ============================================================================

source flow/common/setup.tcl
source flow/sre_lane/stage.tcl

set stage [lindex [split $::env(LANE_STAGE) _] 0]
read_db $::env(LANE_BUILD)/$stage.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
lane_parasitics $stage

check_constrained
source flow/sre_lane/reports.tcl
