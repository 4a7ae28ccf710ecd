# ============================================================================
# eco.tcl   Top timing ECO on the routed database
# ============================================================================

source flow/sre_top/setup.tcl
source flow/sre_top/stage.tcl
set_thread_count 8

# ---------------------------------------------------------------------------
# Margins (ps)
# ---------------------------------------------------------------------------
# Sign-off's extraction reads hold about 1.5 ps worse than the flow's. Flat
# timing counts the port budgets from the mean clock arrival of every
# register, the partitions' too, and read status_ready's paths 19 ps worse
# than the top alone (+11.0 against -8.0 ps), so setup keeps 30 ps here.
set top_eco_setup_margin 30
set top_eco_hold_margin  3

read_db $top_build/7_route.odb
read_tree_constraints
top_parasitics 7_route

# ---------------------------------------------------------------------------
# Misses on the extracted layout
# ---------------------------------------------------------------------------
# The global route's estimate and the router's own wires differ by a few ps
# on the column and configuration paths, so the extracted layout can miss
# where the routes met. Only what misses the ECO margins, or a slew or
# capacitance limit, is mended here.
set setup_worst   [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_worst    [expr {[sta::worst_slack_cmd min] * 1e12}]
set electrical    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "extracted before the ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew or capacitance misses" \
    $setup_worst $hold_worst $electrical]

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

if {$setup_worst >= $top_eco_setup_margin && $hold_worst >= $top_eco_hold_margin && $electrical == 0} {
    puts "ECO: nothing to mend"
} else {
    set before [cell_states]

    global_route -start_incremental -allow_congestion
    repair_design
    repair_timing -setup -setup_margin $top_eco_setup_margin
    top_repair_hold $top_eco_hold_margin
    pull_into_reach $top_spare_reach

    # Only new, resized or moved cells may move in legalization.
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
            [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # The wires of every net on a changed cell are routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "ECO: [dict size $touched] nets routed again"

    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $top_build/7_eco_drc.rpt -top_routing_layer M7 -verbose 1
    check_placement -verbose
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
save_stage 7_eco
