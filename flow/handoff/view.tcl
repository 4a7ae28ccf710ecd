# ============================================================================
# view.tcl   Hand-off LEF, Liberty or SDC view of a level
# ============================================================================

# The setup scripts loop over names such as file and corner at global
# level, so this script keeps to names of its own.
set view_level  $::env(VIEW_LEVEL)
set view_kind   $::env(VIEW_KIND)
set view_layout $::env(VIEW_LAYOUT)

if {$view_level eq "sre_top"} {
    set ::env(TOP_BUILD) $view_layout
    source flow/sre_top/setup.tcl
} else {
    source flow/common/setup.tcl
}
set_thread_count 4

read_db $view_layout/final.odb
set ::clock_tree_built 1

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Timing views are written without the port drivers and loads, because
# the timing model would count the driving cell into every arc. The top's
# mode files set both in a file that they share, so both commands are
# stubbed out while those files are read.
proc read_view_constraints {with_drivers} {
    if {!$with_drivers} {
        rename ::set_driving_cell ::kept_set_driving_cell
        rename ::set_load ::kept_set_load
        proc ::set_driving_cell {args} {}
        proc ::set_load {args} {}
    }
    set failed [catch read_constraints message]
    if {!$with_drivers} {
        rename ::set_driving_cell {}
        rename ::set_load {}
        rename ::kept_set_driving_cell ::set_driving_cell
        rename ::kept_set_load ::set_load
    }
    if {$failed} { error $message }
    set_propagated_clock [all_clocks]
}

proc extract_layout {} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules -for_timing
}

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------
# The port budgets of the SDC view count from the mean clock arrival at
# the registers, which is measured as the constraints are read, so the
# layout is extracted first there. With every corner loaded, each clock's
# reference register is the one nearest the mean at all of them.
switch $view_kind {
    lef {
        read_view_constraints 0
        extract_layout
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
    }
    liberty {
        read_view_constraints 0
        extract_layout
        write_timing_model -corner $flow_slow_corner -library_name ${view_level}_$flow_slow_corner \
            $::env(VIEW_FILE)
    }
    sdc {
        extract_layout
        read_view_constraints 1
        write_sdc -digits 6 $::env(VIEW_FILE)
    }
    default {
        error "unknown view kind $view_kind"
    }
}
