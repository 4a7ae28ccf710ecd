# ============================================================================
# route_check.tcl   First global route and the strip's crossing
# ============================================================================

source flow/sre_top/setup.tcl

# The first global route follows placement; ROUTE_STAGE names another
# stage to route, with its outputs under ROUTE_NAME.
set route_stage 2_place
set route_name  3_groute
if {[info exists ::env(ROUTE_STAGE)]} {
    set route_stage $::env(ROUTE_STAGE)
    set route_name  $::env(ROUTE_NAME)
}

read_db $top_build/$route_stage.odb
read_constraints
if {$route_stage ne "2_place"} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Global route at 70% of the tracks
# ---------------------------------------------------------------------------
# Every routing layer keeps 30% of its tracks back, so a route without
# overflow uses at most 70% anywhere, the crossing into the memory field
# included.
set_global_routing_layer_adjustment M2-M7 0.30
global_route -allow_congestion -verbose \
    -guide_file $top_build/$route_name.guide \
    -congestion_report_file $top_build/${route_name}_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------
# Behind the tree, the routes' detours through the field's corridor make the
# long transport nets slower than placement foretold, so they are repaired
# here and their routes updated.
estimate_parasitics -global_routing
if {$route_stage ne "2_place"} {
    global_route -start_incremental -allow_congestion
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin 5
    detailed_placement
    global_route -end_incremental -allow_congestion -guide_file $top_build/$route_name.guide
    check_placement -verbose
    estimate_parasitics -global_routing
}
save_stage $route_name

# ---------------------------------------------------------------------------
# Slack on the global routes
# ---------------------------------------------------------------------------
set out [open $top_build/$route_name.slack.txt w]
foreach {figure command} {setup_wns_ps {report_worst_slack -max} hold_wns_ps {report_worst_slack -min}
                          setup_tns_ps {report_tns -max}} {
    with_output_to_variable text { {*}$command -digits 1 }
    puts $out [format "%-22s %10s" $figure [lindex [string trim $text] end]]
}
close $out
puts [exec cat $top_build/$route_name.slack.txt]

# ---------------------------------------------------------------------------
# Crossing into the memory field
# ---------------------------------------------------------------------------
source flow/sre_top/crossing.tcl
report_crossing $top_build/$route_name.guide $top_build/${route_name}_crossing.txt
puts [exec cat $top_build/${route_name}_crossing.txt]
