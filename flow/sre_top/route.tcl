# ============================================================================
# route.tcl   Top detailed routing and antenna check
# ============================================================================

source flow/sre_top/setup.tcl
source flow/sre_top/stage.tcl
set_thread_count 8

read_db $top_build/6_repair.odb
read_tree_constraints

# ---------------------------------------------------------------------------
# Guides
# ---------------------------------------------------------------------------
# A new global route moves the clock nets too, and read up to 100 ps apart
# in setup from the repair's last one, so this session repairs once more on
# its own routes and routes them in detail. It stops where that route
# overflows or misses timing by more than a round can mend, and detailed
# routing starts only from guides with next to no overflow and timing
# within a few ps of met, which the router does not mend.
set congestion_file $top_build/7_route_congestion.rpt
top_routing_capacity
file delete $congestion_file
global_route -allow_congestion -congestion_iterations $top_route_iterations -congestion_report_file $congestion_file
estimate_parasitics -global_routing
set overflow    [route_overflow $congestion_file]
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "new global route: overflow %d tracks, worst setup %.1f ps, worst hold %.1f ps" \
    $overflow $setup_worst $hold_worst]
if {$overflow > $top_route_overflow_max} {
    error "the global route overflows the 70% line by $overflow tracks"
}
if {$setup_worst < $top_route_setup_reach} {
    error "setup misses by more than a round of repair mends on the global routes"
}

global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $top_setup_margin
top_repair_hold $top_hold_margin
pull_into_reach $top_spare_reach
detailed_placement
global_route -end_incremental -allow_congestion -guide_file $top_build/7_route.guide
estimate_parasitics -global_routing
set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "global route: overflow %d tracks, worst setup %.1f ps, worst hold %.1f ps" \
    $overflow $setup_worst $hold_worst]
if {$setup_worst < $top_route_setup_min || $hold_worst < $top_route_hold_min} {
    error "timing is not met closely enough on the global routes to start detailed routing"
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
# Signals and clocks stay on M1 to M7, under the grid's M8 and M9 straps.
detailed_route -output_drc $top_build/7_route_drc.rpt -top_routing_layer M7 -verbose 1

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The kit's LEF carries no antenna rules, so the check normally finds
# nothing. Any violation is bridged in metal and routed again.
set antennas [check_antennas -report_file $top_build/7_route_antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $top_build/7_route_drc.rpt -top_routing_layer M7 -verbose 1
    set antennas [check_antennas -report_file $top_build/7_route_antenna.rpt]
}
puts "antenna violations: $antennas"

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
save_stage 7_route
