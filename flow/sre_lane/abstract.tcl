# ============================================================================
# abstract.tcl   Lane LEF or one corner's timing view
# ============================================================================

# A session loads one corner only, so that every view keeps its own
# clock-to-output times. Its constraints carry no driving cell, which would
# count the port's driver into every arc of the view.
source flow/common/setup.tcl
source flow/sre_lane/stage.tcl

read_db $::env(LANE_BUILD)/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
lane_parasitics final

switch $::env(LANE_VIEW) {
    lef {
        write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEW_FILE)
    }
    liberty {
        write_timing_model -corner $flow_slow_corner -library_name sre_lane_$flow_slow_corner \
            $::env(LANE_VIEW_FILE)
    }
}
