# ============================================================================
# shift_check.tcl   Lane placement timed in scan shift mode
# ============================================================================

source flow/common/setup.tcl

read_db $::env(LANE_BUILD)/placed.odb
read_constraints
estimate_parasitics -placement

check_constrained
source flow/sre_lane/reports.tcl
