# ============================================================================
# reports.tcl   Top stage figures: area, cells and timing
# ============================================================================

proc report_stage {prefix} {
    check_spares
    set block [ord::get_db_block]
    set counts [dict create logic 0 flops 0 buffers 0 taps 0 macros 0]
    set logic_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        set name [$master getName]
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            continue
        }
        set logic_area [expr {$logic_area + $area}]
        if {[string match DFF* $name] || [string match SDF* $name]} {
            dict incr counts flops
        } elseif {[string match BUF* $name] || [string match HB* $name]} {
            dict incr counts buffers
        }
        dict incr counts logic
    }

    # Free area: rows that tapcell left, which avoid macros and their halos
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    }

    set out [open $prefix.figures.txt w]
    puts $out [format "%-22s %10d" cells [dict get $counts logic]]
    puts $out [format "%-22s %10d" flops [dict get $counts flops]]
    puts $out [format "%-22s %10d" buffers [dict get $counts buffers]]
    puts $out [format "%-22s %10d" taps [dict get $counts taps]]
    puts $out [format "%-22s %10d" macros [dict get $counts macros]]
    puts $out [format "%-22s %10.1f" cell_area_um2 $logic_area]
    puts $out [format "%-22s %10.1f" row_area_um2 $row_area]
    puts $out [format "%-22s %10.1f" utilization_pct [expr {100 * $logic_area / $row_area}]]
    # Slack over all corners of the session, in ps
    foreach {figure command} {setup_wns_ps {report_worst_slack -max} hold_wns_ps {report_worst_slack -min}
                              setup_tns_ps {report_tns -max}} {
        with_output_to_variable text { {*}$command -digits 1 }
        puts $out [format "%-22s %10s" $figure [lindex [string trim $text] end]]
    }
    # Channels of the memory field: row pieces narrower than 20 um east of the
    # lane row, with the cells that stand in them, against room for five hold
    # buffers on every input of the SRAMs that face them.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lane_east 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sre_lane"} { set lane_east [expr {max($lane_east, [[$inst getBBox] xMax])}] }
    }
    set channels {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $lane_east || [$box dx] > 20 * $dbu} continue
        dict lappend channels [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
    set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set hold_area [expr {[um [$hold_buffer getWidth]] * [um [$hold_buffer getHeight]]}]
    puts $out [format "%-22s %8s %8s %8s %8s %8s" channel_x_um rows_um2 cells_um2 use_pct inputs hold5_pct]
    dict for {span pieces} $channels {
        lassign $span x_low x_high
        set y_low  [tcl::mathfunc::min {*}[lmap piece $pieces { lindex $piece 0 }]]
        set y_high [tcl::mathfunc::max {*}[lmap piece $pieces { lindex $piece 1 }]]
        set rows_area [expr {[llength $pieces] * [um [expr {$x_high - $x_low}]] * 0.27}]
        set cells_area 0.0
        set inputs 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set box [$inst getBBox]
            if {[$master isBlock]} {
                # SRAMs whose pin edge lies within 2 um of the channel
                if {![string match fakeram* [$master getName]] || [$box yMax] < $y_low || [$box yMin] > $y_high} continue
                set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
                if {$edge < $x_low - 2 * $dbu || $edge > $x_high + 2 * $dbu} continue
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
                }
                continue
            }
            lassign [$inst getLocation] x y
            if {$x < $x_low || $x >= $x_high || $y < $y_low || $y >= $y_high} continue
            set cells_area [expr {$cells_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        puts $out [format "%-22s %8.1f %8.1f %8.1f %8d %8.1f" \
            [format "%.2f-%.2f" [um $x_low] [um $x_high]] $rows_area $cells_area \
            [expr {100 * $cells_area / $rows_area}] $inputs [expr {100 * 5 * $inputs * $hold_area / $rows_area}]]
    }
    close $out
    puts [exec cat $prefix.figures.txt]

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $prefix.setup.txt
    report_checks -path_delay min -group_path_count 5 > $prefix.hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
}
