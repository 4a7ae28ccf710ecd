# ============================================================================
# view.tcl   Hand-off LEF, Liberty or SDC view of a level
# ============================================================================

# The setup scripts loop over names such as file and corner at global
# level, so this script keeps to names of its own.
set view_level  $::env(VIEW_LEVEL)
set view_kind   $::env(VIEW_KIND)
set view_layout $::env(VIEW_LAYOUT)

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

# ---------------------------------------------------------------------------
# SDC view
# ---------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which is measured as the constraints are read. Sign-off takes that
# register at each corner in OpenROAD's timer, on the routed DEF and its
# own extraction, and the router's timer and extraction pick another one at
# the top. An SDC view is therefore written for one corner, in an OpenROAD
# session that reads the layout as sign-off does. One file cannot hold the
# slow corner's register for its maximum delays and the fast corner's for
# its minimum delays, because the timer keeps one reference pin for each
# port and clock edge, the last one read.
if {$view_kind eq "sdc"} {
    source flow/common/kit.tcl
    set_thread_count 4

    set view_corner $::env(FLOW_CORNERS)
    if {[llength $view_corner] != 1 || $view_corner ni $kit_corners} {
        error "an SDC view takes one of the corners $kit_corners, not '$view_corner'"
    }

    # Views of the corner, with the macros' own
    # OpenROAD's timer passes no clock edge through a clock gate while
    # scan_en is held at 1, because of the condition on the gate's clock
    # arc, so the shift mode would leave every gated register out of the
    # mean arrival. The sequential libraries are therefore read from copies
    # without that condition, as sign-off reads them.
    set view_gate_arc {(timing_type : combinational_\w+;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    foreach kit_file [kit_liberty $view_corner] {
        if {![string match *_SEQ_* [file tail $kit_file]]} {
            read_liberty $kit_file
            continue
        }
        set view_source [open $kit_file]
        regsub -all $view_gate_arc [read $view_source] {\1} view_text
        close $view_source
        set view_copy [file rootname $::env(VIEW_FILE)].[file tail $kit_file]
        set view_sink [open $view_copy w]
        puts -nonewline $view_sink $view_text
        close $view_sink
        read_liberty $view_copy
        file delete $view_copy
    }
    foreach macro_view $::env(VIEW_MACRO_LIBS) { read_liberty $macro_view }
    read_lef $kit_tech_lef
    foreach kit_file $kit_cell_lefs { read_lef $kit_file }
    foreach macro_view $::env(VIEW_MACRO_LEFS) { read_lef $macro_view }
    read_def $view_layout/final.def

    # Parasitics
    # The technology LEF gives the cut layers no resistance, so they take
    # the via values of the kit's wire settings (kohm there, ohm here).
    set view_rc [open $kit_dir/setRC.tcl]
    foreach line [split [read $view_rc] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
            [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000}]
        }
    }
    close $view_rc
    define_process_corner -ext_model_index 0 $view_corner
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    set view_spef [file rootname $::env(VIEW_FILE)].spef
    write_spef $view_spef
    read_spef $view_spef
    file delete $view_spef

    # The flow's strict reading wraps the exception commands, and OpenSTA
    # fails on the wrapper's frame as it looks up the SDC line of an
    # exception, so the constraints are read plainly here.
    proc read_constraints {} {
        foreach file $::env(FLOW_SDC) { read_sdc $file }
    }
    set ::clock_tree_built 1
    read_view_constraints 1
    write_sdc -digits 6 $::env(VIEW_FILE)
    exit
}

# ---------------------------------------------------------------------------
# LEF and Liberty views
# ---------------------------------------------------------------------------
if {$view_level eq "sre_top"} {
    set ::env(TOP_BUILD) $view_layout
    source flow/sre_top/setup.tcl
} else {
    source flow/common/setup.tcl
}
set_thread_count 4

read_db $view_layout/final.odb
set ::clock_tree_built 1

proc extract_layout {} {
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules -for_timing
}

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
    default {
        error "unknown view kind $view_kind"
    }
}
