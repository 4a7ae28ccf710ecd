# ============================================================================
# groute.tcl   Lane global route, congestion check and repair
# ============================================================================

source flow/common/setup.tcl
source flow/sre_lane/stage.tcl

read_db $::env(LANE_BUILD)/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Overflow stops the stage, so that detailed routing never starts on a
# congested placement.
set report_dir $::env(LANE_BUILD)/reports
file mkdir $report_dir
lane_routing_capacity
global_route -verbose -congestion_report_file $report_dir/groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Timing repair on the routes
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $lane_setup_margin
lane_repair_hold $lane_hold_margin
lane_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

# The cells that the repair moved are routed again.
global_route -verbose -congestion_report_file $report_dir/groute_congestion.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------------------
check_supplies
check_constrained
save_lane_stage groute
