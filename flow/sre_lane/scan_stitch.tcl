# ============================================================================
# scan_stitch.tcl   Four scan chains stitched by location
# ============================================================================

# Chains 0 and 1 hold the core_clk flops and chains 2 and 3 the rx_clk flops,
# so no chain crosses a clock domain and no lockup latch is needed. A gated
# flop belongs to the root clock of its gate. Each domain is cut at its
# median x into a west and an east chain of equal length. A chain snakes
# through columns, south then north, so that it starts and ends near its
# scan ports on the north edge. The scan flops have QN only, so the data
# inverts at every flop of a chain.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Flops of each domain
# ---------------------------------------------------------------------------
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# A flop whose D input comes from the other domain is a synchronizer's first
# stage, or takes a FIFO word. No chain may end on one, so that its scan
# output never feeds anything but the next flop.
proc takes_other_domain {inst domain_cells} {
    set d_pin [get_pins "[get_full_name [get_cells [$inst getName]]]/D"]
    foreach start [get_fanin -to $d_pin -startpoints_only -only_cells] {
        set name [get_full_name $start]
        if {$name eq ""} continue
        if {![dict exists $domain_cells [[[ord::get_db_block] findInst $name] getName]]} { return 1 }
    }
    return 0
}

# A synchronizer's second stage follows its first stage in the chain, so
# that the first stage's output goes to that one flop alone. Inverters and
# buffers between the stages (the flops have QN only) are looked through.
proc single_input_cell {inst} {
    regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]
}

proc driver_flop {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] isSequential]} { return $driver }
        if {![single_input_cell $driver]} { return "" }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

proc load_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$load getMaster] isSequential]} {
            lappend flops $load
        } elseif {[single_input_cell $load]} {
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend flops {*}[load_flops [$output getNet]]
                }
            }
        }
    }
    return $flops
}

proc pair_synchronizers {order domain_cells} {
    set members {}
    foreach inst $order { dict set members $inst 1 }
    set paired $order
    foreach inst $order {
        set source [driver_flop [[$inst findITerm D] getNet]]
        if {$source eq "" || [dict exists $domain_cells [$source getName]]} continue
        set seconds [load_flops [[$inst findITerm QN] getNet]]
        if {[llength $seconds] != 1 || ![dict exists $members [lindex $seconds 0]]} continue
        set second [lindex $seconds 0]
        set paired [lsearch -all -inline -not -exact $paired $second]
        set at [lsearch -exact $paired $inst]
        set paired [linsert $paired [expr {$at + 1}] $second]
    }
    return $paired
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------
# Columns of about 6 um, an even number of them, so that the snake ends at
# the north edge where it started.
proc snake_order {insts} {
    set placed {}
    foreach inst $insts { lappend placed [list $inst {*}[location $inst]] }
    set xs [lsort -integer [lmap entry $placed { lindex $entry 1 }]]
    set x_low  [lindex $xs 0]
    set x_high [expr {[lindex $xs end] + 1}]
    set width_um [expr {($x_high - $x_low) / double($::dbu)}]
    set columns [expr {max(2, 2 * int(round($width_um / 12.0)))}]
    set column_width [expr {($x_high - $x_low) / double($columns)}]

    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach entry $placed {
            if {min($columns - 1, int(([lindex $entry 1] - $x_low) / $column_width)) == $column} {
                lappend members $entry
            }
        }
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $direction -index 2 $members] { lappend order [lindex $entry 0] }
    }
    return $order
}

# The flops of one clock gate are stitched in a run of their own, the
# ungated flops first. A hop inside a run shares the branch below its gate,
# whose delay the hold check then takes off as common path. Hops between
# branches lose that credit to the derates, and took about 80 more hold
# buffers when the chain followed location alone.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [get_cells [[$iterm getInst] getName]]
        if {[get_property $driver is_clock_gate]} { return [get_full_name $driver] }
    }
    return ""
}

proc branch_order {insts} {
    set branches {}
    foreach inst $insts { dict lappend branches [clock_branch $inst] $inst }
    set order {}
    foreach branch [lsort -dictionary [dict keys $branches]] {
        lappend order {*}[snake_order [dict get $branches $branch]]
    }
    return $order
}

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

# Logic that drove the old scan_out (a tie and its buffers) goes once
# nothing reads it.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_driver $input }
}

proc stitch_chain {index insts} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $insts {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
        $scan_input connect $previous
        set previous [output_net $inst QN]
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} { remove_dead_driver $old }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set chain_report {}
set chain 0
foreach clock {core_clk rx_clk} {
    set flops {}
    set spares {}
    foreach inst [scan_flops $clock] {
        if {[string match spare_g* [$inst getName]]} { lappend spares $inst } else { lappend flops $inst }
    }
    set domain_cells {}
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain_cells [[$block findInst [get_full_name $cell]] getName] 1
    }

    # The spare flops join the half that they stand in.
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [location $inst] 0] }]]
    set half [expr {([llength $by_x] + 1) / 2}]
    set split_x [lindex $by_x $half 1]
    set part_spares [list {} {}]
    foreach spare $spares {
        set side [expr {[lindex [location $spare] 0] >= $split_x}]
        lset part_spares $side [concat [lindex $part_spares $side] $spare]
    }
    foreach part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] spares_here $part_spares {
        set order [branch_order [lmap entry $part { lindex $entry 0 }]]
        set order [pair_synchronizers $order $domain_cells]
        set order [spare_join $order $spares_here]

        # Move the last flop that takes only its own domain, and is no second
        # stage behind its first, to the end.
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            set inst [lindex $order $last]
            if {[takes_other_domain $inst $domain_cells]} continue
            if {$last > 0 && [driver_flop [[$inst findITerm D] getNet]] eq [lindex $order $last-1]} continue
            break
        }
        if {$last < 0} { error "chain $chain has no flop that may end it" }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        stitch_chain $chain $order
        lappend chain_report [format "chain %d  %-8s  %5d flops  first %s  last %s" \
            $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr chain
    }
}
if {$chain != 4} { error "stitched $chain chains, not 4" }
foreach line $chain_report { puts $line }
