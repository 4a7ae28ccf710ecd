# ============================================================================
# repair.tcl   Top partition clocks and repair on global routes
# ============================================================================

source flow/sre_top/setup.tcl
source flow/sre_top/stage.tcl

read_db $top_build/5_groute.odb
read_tree_constraints

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
top_routing_capacity
global_route -allow_congestion
estimate_parasitics -global_routing
puts "before repair:"
write_slack $top_build/6_repair.before.txt

# ---------------------------------------------------------------------------
# Partition clocks
# ---------------------------------------------------------------------------
global_route -start_incremental -allow_congestion
align_lane_clocks
detailed_placement
global_route -end_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Repair on the routes, both corners
# ---------------------------------------------------------------------------
# The cells that a round adds or moves are routed again incrementally. An
# incremental route read up to 60 ps better than a whole new one on the
# same placement, and detailed routing starts from a new one, so each round
# is judged on a new route. Rounds stop once that route has next to no
# overflow and meets setup and hold, or after top_repair_rounds.
set congestion_file $top_build/6_repair_congestion.rpt
for {set round 1} {$round <= $top_repair_rounds} {incr round} {
    global_route -start_incremental -allow_congestion
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -setup_margin $top_setup_margin
    top_repair_hold $top_hold_margin
    pull_into_reach $top_spare_reach
    detailed_placement
    global_route -end_incremental -allow_congestion

    file delete $congestion_file
    global_route -allow_congestion -congestion_iterations $top_route_iterations \
        -guide_file $top_build/6_repair.guide -congestion_report_file $congestion_file
    estimate_parasitics -global_routing
    set overflow    [route_overflow $congestion_file]
    set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_worst  [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "repair round %d: overflow %d tracks, worst setup %.1f ps, worst hold %.1f ps" \
        $round $overflow $setup_worst $hold_worst]
    if {$overflow <= $top_route_overflow_max && $setup_worst >= 0 && $hold_worst >= 0} break
}

# ---------------------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------------------
check_placement -verbose
check_supplies
check_macros $macro_masters
check_top_constrained
save_stage 6_repair
puts "after repair:"
write_slack $top_build/6_repair.slack.txt
