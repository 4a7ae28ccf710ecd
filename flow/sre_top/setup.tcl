# ============================================================================
# setup.tcl   Top session views, macros and stage outputs
# ============================================================================

source flow/common/setup.tcl

set top_build $::env(TOP_BUILD)

# ---------------------------------------------------------------------------
# SRAM and partition views
# ---------------------------------------------------------------------------
# The SRAMs have one typical view, which stands in at every corner.
set sram_masters {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
foreach master $sram_masters {
    read_lef $kit_lef_dir/$master.lef
    foreach corner $flow_corners { read_liberty -corner $corner $kit_lib_dir/$master.lib }
}

read_lef $::env(LANE_LEF)
array set lane_libs $::env(LANE_LIBS)
foreach corner $flow_corners { read_liberty -corner $corner $lane_libs($corner) }

set macro_masters [concat $sram_masters sre_lane]

# ---------------------------------------------------------------------------
# Stage outputs
# ---------------------------------------------------------------------------
proc save_stage {name} {
    write_db  $::top_build/$name.odb
    write_def $::top_build/$name.def
}

proc um {dbu_value} {
    expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# ---------------------------------------------------------------------------
# Constraint check
# ---------------------------------------------------------------------------
# As check_constrained, but an endpoint that a set_max_delay names with -to
# counts as constrained. Each partition's rx_rst_n pin checks against its
# rx_clk, yet its only path starts at an asynchronous port, so the timer
# lists it as unconstrained although the bound times it. An input that
# nothing reads yet (the top's own scan inputs before their chains are
# stitched) has no path to constrain, and is only listed.
proc unread_inputs {} {
    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} { lappend names [$bterm getName] }
    }
    return $names
}

proc check_top_constrained {} {
    set bounded {}
    foreach exception $::noted_exceptions {
        lassign $exception command arguments
        foreach option {-from -to} {
            set at [lsearch -exact $arguments $option]
            if {$command ne "set_max_delay" || $at < 0} continue
            foreach object [lindex $arguments $at+1] { lappend bounded [get_full_name $object] }
        }
    }

    set unread [unread_inputs]
    if {[llength $unread]} { puts "inputs that nothing reads: [join $unread { }]" }
    lappend bounded {*}$unread

    set faults {}
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
    }
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || ([string match "  *" $line] && $name in $bounded)} continue
        if {[string match "Warning: There are * unconstrained endpoints." $name]} continue
        lappend faults $name
    }
    with_output_to_variable text { check_setup -verbose -no_input_delay }
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {![string match "  *" $line] || $name eq "" || $name in $bounded} continue
        lappend faults "input without a delay or a bound: $name"
    }
    if {[llength $faults]} {
        puts [join $faults "\n"]
        error "the constraints leave paths or ports unconstrained"
    }
    puts "constraints: every endpoint and input constrained or bounded"
}
