# ============================================================================
# eco_paths.tcl   Endpoint slacks and the ECO's own paths
# ============================================================================

source flow/sre_top/setup.tcl
source flow/sre_top/stage.tcl

# ---------------------------------------------------------------------------
# Targets (ps)
# ---------------------------------------------------------------------------
# The change's paths keep the release top's signed-off worst slack, setup
# at SS and hold at FF. A release path may lose a few ps, since new loads,
# wires and clock pins shift its neighbours.
set eco_setup_target $::env(ECO_SETUP_TARGET)
set eco_hold_target  $::env(ECO_HOLD_TARGET)
set eco_release_loss 5.0

set corner $::env(FLOW_CORNERS)
set mode   $::env(TOP_MODE)
set out    $::env(ECO_PATHS_OUT)

read_db $top_build/final.odb
read_tree_constraints
top_parasitics final
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Cells and nets of the change
# ---------------------------------------------------------------------------
# Every cell that the ECO added (its patch and the repair's buffers), read
# through its output pins, and the new flops' data and scan inputs. The
# endpoints that these cells or the nets that the ECO rewired reach are
# the change's. The release layout has neither list.
proc read_names {path} {
    if {![file exists $path]} { return {} }
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

set through {}
set ends {}
foreach name [read_names $top_build/7_eco_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$name of the ECO's cell list is not in the layout" }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend ends "$name/D" "$name/SI"
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend through "$name/[[$iterm getMTerm] getName]" }
    }
}
set change_ends {}
foreach name $ends { dict set change_ends $name 1 }
set sources [get_pins -quiet $through]
foreach name [read_names $top_build/7_eco_nets.txt] {
    set net [get_nets -quiet $name]
    if {[llength $net]} { lappend sources $net }
}
if {[llength $sources]} {
    foreach pin [get_fanout -from $sources -endpoints_only -flat] { dict set change_ends [get_full_name $pin] 1 }
}

# ---------------------------------------------------------------------------
# Every endpoint
# ---------------------------------------------------------------------------
# One line an endpoint, setup and hold slack in ps, marked where the change
# reaches it. Clock gates' enables are endpoints too.
proc slack_of {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { return "-" }
    format %.2f $slack
}

set slacks {}
set table [open $out.endpoints.tsv w]
puts $table "endpoint\tsetup_ps\thold_ps\tchange"
set enables {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend enables "[$inst getName]/ENA" }
}
foreach pin [concat [get_pins [all_registers -data_pins]] [get_pins $enables] [get_ports [all_outputs]]] {
    set name [get_full_name $pin]
    set row [list [slack_of $pin max] [slack_of $pin min] [dict exists $change_ends $name]]
    dict set slacks $name $row
    puts $table "$name\t[join $row \t]"
}
close $table

# ---------------------------------------------------------------------------
# Paths of the change
# ---------------------------------------------------------------------------
set failed 0
set summary [open $out.txt w]
puts $summary "# $top_build at $corner, $mode mode, extracted; slacks in ps"
foreach side {max min} label {setup hold} target [list $eco_setup_target $eco_hold_target] {
    set worst ""
    set where ""
    foreach name [concat $ends $through] {
        set slack [slack_of [get_pins $name] $side]
        if {$slack ne "-" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set where $name
        }
    }
    if {$where eq ""} continue
    set verdict [expr {$worst >= $target ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts $summary [format "%-4s  change  %-5s %s %-5s  worst      %8.2f  target %5.1f  %s" $verdict $label $corner $mode $worst $target $where]
    with_output_to_variable text {
        if {$where in $ends} {
            report_checks -path_delay $side -to [get_pins $where] -fields {slew cap fanout}
        } else {
            report_checks -path_delay $side -through [get_pins $where] -fields {slew cap fanout}
        }
    }
    set paths [open $out.$label.rpt w]
    puts $paths $text
    close $paths
}

# ---------------------------------------------------------------------------
# Release paths
# ---------------------------------------------------------------------------
# Set against the same session on the release layout, setup at SS and hold
# at FF. An endpoint that the change reaches may lose more while it stays
# at its target. Elsewhere a loss counts within eco_release_window of the
# target: further out, a neighbour that the router moved shifted a path by
# 9.4 ps at 588 ps of slack, which costs nothing.
set eco_release_window 100.0
set judged [dict create setup SS hold FF]

if {[info exists ::env(ECO_PATHS_RELEASE)]} {
    set handle [open $::env(ECO_PATHS_RELEASE)]
    gets $handle
    set release {}
    while {[gets $handle line] >= 0} {
        set fields [split $line "\t"]
        dict set release [lindex $fields 0] [lrange $fields 1 2]
    }
    close $handle

    foreach column {0 1} label {setup hold} target [list $eco_setup_target $eco_hold_target] {
        foreach kind {release change} {
            set loss($kind) {0.0 - - -}
            set missing($kind) 0
        }
        dict for {name row} $slacks {
            if {![dict exists $release $name]} continue
            set before [lindex [dict get $release $name] $column]
            set after  [lindex $row $column]
            if {$before eq "-" || $after eq "-"} continue
            set kind [expr {[lindex $row 2] ? "change" : "release"}]
            set lost [expr {$before - $after}]
            if {$lost > [lindex $loss($kind) 0]} { set loss($kind) [list $lost $before $after $name] }
            if {$lost <= $eco_release_loss} continue
            if {$kind eq "change" && $after < $target} { incr missing(change) }
            if {$kind eq "release" && $after < $target + $eco_release_window} { incr missing(release) }
        }
        foreach kind {release change} {
            set verdict [expr {$missing($kind) ? "FAIL" : "PASS"}]
            if {[dict get $judged $label] ne $corner} { set verdict INFO }
            if {$verdict eq "FAIL"} { incr failed }
            lassign $loss($kind) lost before after name
            puts $summary [format "%-4s  %-7s %-5s %s %-5s  worst loss %6.2f  %8s -> %8s  %s" \
                $verdict [dict get {release release change reached} $kind] $label $corner $mode $lost $before $after $name]
            if {$missing($kind)} {
                puts $summary "      $missing($kind) endpoints lose more than $eco_release_loss ps and end below the bar"
            }
        }
    }
}
close $summary

set handle [open $out.txt]
puts [read $handle]
close $handle
if {$failed} { error "$failed checks of the change's paths failed" }
