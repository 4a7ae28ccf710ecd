# ============================================================================
# route.tcl   Lane detailed routing and antenna check
# ============================================================================

source flow/common/setup.tcl
source flow/sre_lane/stage.tcl
set_thread_count 8

read_db $::env(LANE_BUILD)/groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set report_dir $::env(LANE_BUILD)/reports
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Guides
# ---------------------------------------------------------------------------
# Detailed routing starts only from a global route without overflow and
# with timing within a few ps of met, which the router does not mend.
lane_routing_capacity
global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "global route: worst setup %.1f ps, worst hold %.1f ps" $setup_worst $hold_worst]
if {$setup_worst < -10 || $hold_worst < -5} {
    error "timing is not met closely enough on the global routes to start detailed routing"
}

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit's LEF carries no antenna rules, so the check normally finds
# nothing. Any violation is bridged in metal and routed again.
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
}
puts "antenna violations: $antennas"

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
save_lane_stage route
