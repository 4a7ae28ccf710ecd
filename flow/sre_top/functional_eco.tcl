# ============================================================================
# functional_eco.tcl   Functional ECO on the routed top
# ============================================================================

source flow/sre_top/setup.tcl
source flow/sre_top/stage.tcl
set_thread_count 6

# ---------------------------------------------------------------------------
# Margins (ps)
# ---------------------------------------------------------------------------
# The change's own paths are held to the release's worst slack, setup at SS
# and hold at FF, with a few ps over it, since the extracted layout reads a
# little apart from the global routes. ECO 1 of release 1.2 took 58 and 14
# on a release that signed off at +48.5 and +10.0 ps.
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_hold_margin  $::env(ECO_HOLD_MARGIN)

set eco_fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

read_db $::env(ECO_START)
read_tree_constraints
top_parasitics 7_route
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

puts [format "release layout: worst setup %.1f ps, worst hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# ---------------------------------------------------------------------------
# Layout before the change
# ---------------------------------------------------------------------------
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

remove_fillers
set before_cells {}
foreach inst [$block getInsts] { dict set before_cells [$inst getName] [cell_state $inst] }
set before_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before_nets [$net getName] [net_pins $net] }
}

top_routing_capacity
global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
source $::env(ECO_PATCH)
puts "patch: [llength $patch_cells] cells added, [llength $patch_inserted] of them inserted behind registers,\
    [llength $patch_removed] removed, [llength $patch_registers] registers rewired"

# New flops become scan flops under the same name, as in the floorplan
set scan_flops {}
foreach name $patch_flops {
    set inst [$block findInst $name]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RLS]+)$} [[$inst getMaster] getName] -> drive flavour]} {
        error "$name is a [[$inst getMaster] getName], which has no scan twin"
    }
    set nets {}
    foreach pin {D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$inst findITerm $pin] connect $net } }
    lappend scan_flops $inst
}

# ---------------------------------------------------------------------------
# Placement next to drivers and loads
# ---------------------------------------------------------------------------
# Each new cell starts at the mean of the pins that it shares nets with,
# the new cells' own guesses refined over a few rounds. Nets with more
# than 24 pins (resets, enables) say little about where a cell belongs.
set new_cells [lmap name $patch_cells { $block findInst $name }]
set guess {}
foreach inst $new_cells {
    set box [$block getDieArea]
    dict set guess [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 12} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $guess [$other_inst getName]]} {
                    lassign [dict get $guess [$other_inst getName]] x y
                } else {
                    lassign [$other_inst getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set guess [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]] }
    }
}
foreach inst $new_cells {
    $inst setLocation {*}[dict get $guess [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Only the new cells move in legalization. Repair may shift a cell of the
# release that it cannot otherwise change, so each goes back to its place
# first.
proc legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::before_cells $name]} continue
        lassign [dict get $::before_cells $name] master x y orient
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
legalize

set moves {}
foreach inst $new_cells {
    lassign [dict get $guess [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
}
puts [format "placement: %d new cells legalized, %.1f um from their first place on average, %.1f um at most" \
    [llength $moves] [expr {[tcl::mathop::+ 0 {*}$moves] / max(1, [llength $moves])}] [tcl::mathfunc::max 0 {*}$moves]]

# ---------------------------------------------------------------------------
# Clock, scan enable and chains of the new flops
# ---------------------------------------------------------------------------
# A leaf of core_clk that no clock gate feeds: its driver, followed up the
# tree, reaches the port through buffers and inverters alone.
proc ungated_leaf {net} {
    set hops 0
    while {$net ne "NULL" && $hops < 40} {
        if {[$net getName] eq "core_clk"} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0}] }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        incr hops
    }
    return 0
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Scan flops of the top's own chains, with their clock leaf
set chain_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $scan_flops} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} continue
    lappend chain_flops $inst $clock
}

# Each new flop takes the clock leaf and scan enable of the nearest flop
# on an ungated leaf, and enters the chain just ahead of it. The hop then
# shares that leaf's clock.
set leaf_ok {}
foreach flop $scan_flops {
    set nearest ""
    foreach {inst clock} $chain_flops {
        set name [$clock getName]
        if {![dict exists $leaf_ok $name]} { dict set leaf_ok $name [ungated_leaf $clock] }
        if {![dict get $leaf_ok $name]} continue
        if {$nearest eq "" || [distance $flop $inst] < [distance $flop $nearest]} { set nearest $inst }
    }
    if {$nearest eq ""} { error "no ungated core_clk leaf for [$flop getName]" }
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_input [$nearest findITerm SI]
    set previous [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $previous
    $scan_input connect [[$flop findITerm QN] getNet]
    puts [format "  %s: clock %s, in the chain ahead of %s, %.1f um away" [$flop getName] \
        [[[$nearest findITerm CLK] getNet] getName] [$nearest getName] [expr {[distance $flop $nearest] / double($dbu)}]]
}

# The top's chains traced from scan_in to scan_out in the listing that the
# scan shift check reads. A hop may pass buffers and inverters that also
# feed functional logic, so each hop is searched breadth first.
proc next_in_chain {net chain} {
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set ahead {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { return end }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[regexp {^(BUF|HB|INV|CKINV)} $master]} { lappend ahead [[$inst findITerm Y] getNet] }
            }
        }
        set front $ahead
    }
    return ""
}

proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[llength $flops] < 100000} {
        set next [next_in_chain $net $chain]
        if {$next eq "end"} { return $flops }
        if {$next eq ""} { error "chain $chain breaks after [llength $flops] flops" }
        lappend flops [$next getName]
        set net [[$next findITerm QN] getNet]
    }
    error "chain $chain does not reach scan_out\[$chain\]"
}

set chained 0
foreach chain {32 33 34 35} {
    set flops [trace_chain $chain]
    incr chained [llength $flops]
    puts [format "chain %d  core_clk  %5d flops  first %s  last %s" $chain [llength $flops] [lindex $flops 0] [lindex $flops end]]
}
set top_scan_flops 0
foreach inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { incr top_scan_flops } }
if {$chained != $top_scan_flops} { error "the chains hold $chained of $top_scan_flops scan flops" }
puts "chains: every one of the $top_scan_flops scan flops on a chain"

# ---------------------------------------------------------------------------
# Nets routed again
# ---------------------------------------------------------------------------
# Every net whose pins changed, was made or lost a pin to a removed cell.
proc route_touched {} {
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::before_nets $name] && [dict get $::before_nets $name] eq [net_pins $net]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    return $touched
}
puts "routing: [route_touched] nets routed again"
global_route -end_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Repair of the change's own paths
# ---------------------------------------------------------------------------
# The change's paths end at the new and rewired registers' data pins and at
# the scan inputs of the new flops and of the flops behind them, or pass
# through a gate of the patch. A pin's slack is that of the worst path
# through it.
set patch_ends {}
foreach name [concat $patch_flops $patch_registers] { lappend patch_ends "$name/D" }
foreach inst $scan_flops {
    lappend patch_ends "[$inst getName]/SI"
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend patch_ends "[[$iterm getInst] getName]/SI" }
    }
}
set patch_outputs {}
foreach name $patch_cells {
    if {$name in $patch_flops} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} { lappend patch_outputs "$name/[[$iterm getMTerm] getName]" }
    }
}

file delete -force $top_build/7_eco_paths.txt
proc patch_slack {label} {
    set worst {}
    foreach side {max min} {
        set slack ""
        foreach name [concat $::patch_ends $::patch_outputs] {
            set value [get_property [get_pins $name] slack_$side]
            if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} { set slack $value }
        }
        lappend worst $slack
    }
    puts [format "%s: the change's paths, worst setup %.1f ps, worst hold %.1f ps (%d ends, %d gates), all paths %.1f ps and %.1f ps" \
        $label {*}$worst [llength $::patch_ends] [llength $::patch_outputs] \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    set out [open $::top_build/7_eco_paths.txt a]
    puts $out "# $label"
    with_output_to_variable text {
        report_checks -path_delay max -to [get_pins $::patch_ends] -group_path_count 3 -fields {slew cap fanout}
        report_checks -path_delay min -to [get_pins $::patch_ends] -group_path_count 3
        foreach name $::patch_outputs {
            if {[lindex [split $name /] 0] ni $::patch_inserted} continue
            report_checks -path_delay max -through [get_pins $name] -fields {slew cap fanout}
            report_checks -path_delay min -through [get_pins $name]
        }
    }
    puts $out $text
    close $out
    return $worst
}

# Repair needs the global routes' estimates on every net. Cells and nets of
# the release are held, so that repair sizes and buffers only the new cells
# and the nets that reach them. Clock nets stay as the tree left them.
estimate_parasitics -global_routing
patch_slack "global route"
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [cell_state $inst]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set open_nets {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$iterm getMTerm] ne [[[$iterm getInst] getMaster] findMTerm CLK]} { dict set open_nets [$net getName] 1 }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# Two rounds, each judged on the routes of the cells that the last one
# added or moved
for {set round 1} {$round <= 2} {incr round} {
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental -allow_congestion
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    top_repair_hold $eco_hold_margin
    puts "repair round $round: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
    legalize
    puts "routing: [route_touched] nets routed again"
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    patch_slack "repair round $round"
}
foreach object $held { $object setDoNotTouch 0 }

# Every cell of the release stands as it stood, but those that the patch
# removed
set changed {}
dict for {name state} $before_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[string map {\\ {}} $name] ni $patch_removed} { lappend changed "$name removed" }
    } elseif {[cell_state $inst] ne $state} {
        lappend changed "$name now [cell_state $inst], was $state"
    }
}
if {[llength $changed]} {
    puts [join $changed "\n"]
    error "[llength $changed] cells of the release changed"
}
puts "release cells: every one unchanged but the [llength $patch_removed] that the patch removed"

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
detailed_route -output_drc $top_build/7_eco_drc.rpt -top_routing_layer M7 -verbose 1
set antennas [check_antennas -report_file $top_build/7_eco_antenna.rpt]
puts "antenna violations: $antennas"

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
check_placement -verbose
save_stage 7_eco

# Names of every cell that the ECO added and of every net whose pins
# changed, for the picture and the path reports
set out [open $top_build/7_eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]]} { puts $out [$inst getName] }
}
close $out
set out [open $top_build/7_eco_nets.txt w]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
    puts $out $name
}
close $out
