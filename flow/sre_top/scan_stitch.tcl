# ============================================================================
# scan_stitch.tcl   The top's own four scan chains, stitched by location
# ============================================================================

# Every scan flop of the top shifts on core_clk, so chains 32 to 35 hold
# them in four parts of equal length, cut by x from west to east. Within a
# part the chain runs up and down columns of about 12 um, an even number of
# them. The partitions' chains reach scan_out[31:0] through the RTL. The
# scan flops have QN only, so the data inverts at every flop of a chain.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set top_chains {32 33 34 35}

# ---------------------------------------------------------------------------
# Scan flops, all on core_clk
# ---------------------------------------------------------------------------
set core_flops {}
foreach cell [all_registers -clock core_clk -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL"} { dict set core_flops [$inst getName] 1 }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $core_flops [$inst getName]]} {
        error "scan flop [$inst getName] is not clocked by core_clk"
    }
    set box [$inst getBBox]
    lappend scan_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $scan_flops] < [llength $top_chains]} { error "only [llength $scan_flops] scan flops" }

# A flop may end a chain only if its D input takes nothing but the top's own
# core_clk flops: no port, partition or SRAM output, and no other clock.
proc may_end_chain {inst} {
    set d_pin [get_pins "[get_full_name [get_cells [$inst getName]]]/D"]
    foreach start [get_fanin -to $d_pin -startpoints_only -only_cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $start]]
        if {$inst eq "NULL" || ![dict exists $::core_flops [$inst getName]]} { return 0 }
    }
    return 1
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
# Entries are {inst x y}. Columns alternate south and north.
proc column_order {entries} {
    set xs [lsort -integer [lmap entry $entries { lindex $entry 1 }]]
    set x_low  [lindex $xs 0]
    set span   [expr {[lindex $xs end] + 1 - $x_low}]
    set columns [expr {max(2, 2 * int(round($span / double($::dbu) / 24.0)))}]
    set width  [expr {$span / double($columns)}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach entry $entries {
            if {min($columns - 1, int(([lindex $entry 1] - $x_low) / $width)) == $column} {
                lappend members $entry
            }
        }
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $direction -index 2 $members] { lappend order [lindex $entry 0] }
    }
    return $order
}

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------
# The flops of one clock gate are stitched in a run of their own, the
# ungated flops first. A hop inside a run shares the branch below its gate,
# whose delay the hold check takes off as common path, while a hop between
# two gates' branches sees their whole skew.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [get_cells [[$iterm getInst] getName]]
        if {[get_property $driver is_clock_gate]} { return [get_full_name $driver] }
    }
    return ""
}

proc branch_order {entries} {
    set branches {}
    foreach entry $entries { dict lappend branches [clock_branch [lindex $entry 0]] $entry }
    set order {}
    foreach branch [lsort -dictionary [dict keys $branches]] {
        lappend order {*}[column_order [dict get $branches $branch]]
    }
    return $order
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [$port getNet]
}

# Removes a net that nothing reads any more, with the cells that only drove
# it (the tie cell that held scan_out low).
proc drop_unread {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        set drives_more 0
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            if {[$iterm isOutputSignal]} { set drives_more 1 }
            if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
        }
        if {$drives_more} continue
        odb::dbInst_destroy $driver
        foreach input $inputs { drop_unread $input }
    }
}

proc stitch {chain order} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_QN"]
        }
        set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL" && $old ne $previous} { drop_unread $old }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set by_x {}
set spare_entries {}
foreach entry $scan_flops {
    if {[string match spare_g* [[lindex $entry 0] getName]]} { lappend spare_entries $entry } else { lappend by_x $entry }
}
set by_x [lsort -integer -index 1 $by_x]
set count [llength $by_x]
set parts [llength $top_chains]
set report {}
# A spare flop joins the part of the design's flop nearest to it.
set part_of {}
for {set part 0} {$part < $parts} {incr part} {
    foreach entry [lrange $by_x [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]] {
        dict set part_of [lindex $entry 0] $part
    }
}
set part_spares [lrepeat $parts {}]
foreach entry $spare_entries {
    lassign $entry spare x y
    set nearest ""
    set nearest_distance -1
    foreach other $by_x {
        set distance [expr {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest [lindex $other 0]
            set nearest_distance $distance
        }
    }
    set part [dict get $part_of $nearest]
    lset part_spares $part [concat [lindex $part_spares $part] [list $spare]]
}

for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last  [expr {($part + 1) * $count / $parts - 1}]
    set order [branch_order [lrange $by_x $first $last]]

    # The last flop that may end the chain moves to its end, and the spare
    # flops join after that, none at the end.
    for {set at [expr {[llength $order] - 1}]} {$at >= 0} {incr at -1} {
        if {[may_end_chain [lindex $order $at]]} break
    }
    set chain [lindex $top_chains $part]
    if {$at < 0} { error "chain $chain has no flop that may end it" }
    set order [concat [lreplace $order $at $at] [list [lindex $order $at]]]
    set spare_join_keeps_end 1
    set order [spare_join $order [lindex $part_spares $part]]

    stitch $chain $order
    lappend report [format "chain %d  core_clk  %5d flops  first %s  last %s" \
        $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
foreach line $report { puts $line }
