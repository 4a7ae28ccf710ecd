# ============================================================================
# checks.tcl   Flow checks that stop a stage
# ============================================================================

# ---------------------------------------------------------------------------
# Constraints that match nothing
# ---------------------------------------------------------------------------
# While the constraints are read, a query that finds nothing is an error,
# and every timing exception is noted so that check_exceptions can look for
# its paths.
set checked_queries    {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set checked_exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path}
set noted_exceptions   {}

proc strict_constraints {on} {
    foreach command [concat $::checked_queries $::checked_exceptions] {
        if {$on} {
            rename ::$command ::loose_$command
        } else {
            rename ::$command {}
            rename ::loose_$command ::$command
        }
    }
    if {!$on} return
    foreach command $::checked_queries {
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::loose_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    foreach command $::checked_exceptions {
        proc ::$command {args} [string map [list COMMAND $command] {
            lappend ::noted_exceptions [list COMMAND $args]
            ::loose_COMMAND {*}$args
        }]
    }
}

proc full_names {objects} {
    lmap object $objects { get_full_name $object }
}

# Each exception must reach from its -from objects to its -to objects.
# Register cells stand for their input pins, so the clock pin where a path
# starts and the data pins where it ends are among them.
proc exception_pins {objects} {
    set pins {}
    foreach object $objects {
        switch [sta::object_type $object] {
            Instance { lappend pins {*}[get_pins -of_objects $object -filter "direction == input"] }
            Clock    { lappend pins {*}[get_property $object sources] }
            default  { lappend pins $object }
        }
    }
    return $pins
}

proc option_value {arguments option} {
    set at [lsearch -exact $arguments $option]
    if {$at < 0} { return {} }
    return [lindex $arguments $at+1]
}

proc check_exceptions {} {
    set faults 0
    foreach exception $::noted_exceptions {
        lassign $exception command arguments
        set from [exception_pins [option_value $arguments -from]]
        set to   [exception_pins [option_value $arguments -to]]
        if {![llength $to]} {
            set reached [get_fanout -from $from -endpoints_only]
        } elseif {![llength $from]} {
            set reached [get_fanin -to $to -startpoints_only]
        } else {
            set starts [full_names [get_fanin -to $to -startpoints_only]]
            set reached {}
            foreach pin [full_names $from] {
                if {$pin in $starts} { lappend reached $pin }
            }
        }
        if {![llength $reached]} {
            puts "exception without a path: $command from [full_names $from] to [full_names $to]"
            incr faults
        }
    }
    if {$faults} { error "$faults timing exceptions match no path" }
    puts "exceptions: [llength $::noted_exceptions] checked, each matches a path"
}

# ---------------------------------------------------------------------------
# Unconstrained endpoints and inputs
# ---------------------------------------------------------------------------
# Inputs without a delay must be bounded by a set_max_delay from the port,
# as asynchronous inputs are.
proc check_constrained {} {
    set bounded {}
    foreach exception $::noted_exceptions {
        lassign $exception command arguments
        set at [lsearch -exact $arguments -from]
        if {$command ne "set_max_delay" || $at < 0} continue
        foreach object [lindex $arguments $at+1] {
            if {[sta::object_type $object] eq "Port"} { lappend bounded [get_full_name $object] }
        }
    }

    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
    }
    set faults [string trim $text]

    with_output_to_variable text { check_setup -verbose -no_input_delay }
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {![string match "  *" $line] || $name eq "" || $name in $bounded} continue
        append faults "\ninput without a delay or a bound: $name"
    }
    if {[string trim $faults] ne ""} {
        puts $faults
        error "the constraints leave paths or ports unconstrained"
    }
    puts "constraints: every endpoint and input constrained"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
proc check_supplies {{stage placed}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "supply pin without a net: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are unconnected" }
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        if {$stage eq "floorplan"} {
            check_power_grid -net [$net getName] -floorplanning
        } else {
            check_power_grid -net [$net getName]
        }
    }
    puts "supplies: every supply pin on a net, and the grid joined"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Only the masters named may stand as macros. Each must be placed inside the
# core in an allowed orientation, clear of the others.
proc check_macros {{masters {}} {orients {R0 MY}}} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[[$inst getMaster] getName] ni $masters} {
            puts "illegal macro: $name is a [[$inst getMaster] getName]"
            incr faults
            continue
        }
        if {![$inst isPlaced]} {
            puts "illegal macro: $name is not placed"
            incr faults
        }
        if {[$inst getOrient] ni $orients} {
            puts "illegal macro: $name stands [$inst getOrient]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "illegal macro: $name leaves the core"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "illegal macro: $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$faults} { error "$faults macro faults" }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}
