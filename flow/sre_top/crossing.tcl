# ============================================================================
# crossing.tcl   Track use where the strip crosses the memory field
# ============================================================================

# Wires that cross a north-south line, counted by layer from the route
# guides and set against that layer's tracks there. The first line is the
# bend, between the strip's floor (the lane row's top edge) and the die's
# top. The others run through the middle of each SRAM column of the field,
# from the notch to the die's top, where an SRAM leaves only M6 and the
# band beside it.

proc read_guides {file} {
    set guides {}
    set in [open $file]
    set net ""
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {$line eq "(" || $line eq ""} continue
        if {$line eq ")"} { set net ""; continue }
        if {$net eq ""} { set net $line; continue }
        lappend guides [list $net {*}$line]
    }
    close $in
    return $guides
}

# Tracks of a layer across the line at x between y_low and y_high, less
# those under a macro that obstructs the layer there (dbu).
proc free_tracks {layer_name x y_low y_high} {
    set block [ord::get_db_block]
    set blocked_spans {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        foreach obstruction [$master getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq $layer_name} {
                lappend blocked_spans [list [$box yMin] [$box yMax]]
                break
            }
        }
    }
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set free 0
    foreach y [$grid getGridY] {
        if {$y < $y_low || $y > $y_high} continue
        set blocked 0
        foreach span $blocked_spans {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { set blocked 1; break }
        }
        if {!$blocked} { incr free }
    }
    return $free
}

# Lines: the bend, and the middle of each SRAM column east of it, named by
# its SRAMs (force_2_3 holds lanes 2 and 3).
proc crossing_lines {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set bend [expr {[[$block getDieArea] xMax] / 2}]
    set columns {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match fakeram* $master]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $bend} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set kind [expr {$master eq "fakeram7_64x256" ? "force" : ($master eq "fakeram_256x128" ? "dict" : "map")}]
        set lane ""
        if {$kind ne "map"} { regexp {(\d+)} [$inst getName] -> lane }
        dict lappend columns $centre $kind $lane
    }
    set lines [list bend [expr {$bend - round(0.5 * $dbu)}]]
    foreach centre [lsort -integer [dict keys $columns]] {
        set name [lindex [dict get $columns $centre] 0]
        foreach {kind lane} [dict get $columns $centre] {
            if {$lane ne ""} { append name _$lane }
        }
        lappend lines $name $centre
    }
    return $lines
}

proc report_crossing {guide_file report_file} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set y_high [[$block getDieArea] yMax]
    set strip_low 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sre_lane"} { set strip_low [expr {max($strip_low, [[$inst getBBox] yMax])}] }
    }
    set field_low [expr {$y_high / 2}]
    set guides [read_guides $guide_file]
    set report [open $report_file w]
    puts $report [format "strip from y %.2f um, field from y %.2f um, both to %.2f um" [expr {$strip_low / double($dbu)}] \
        [expr {$field_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
    puts $report [format "%-14s %8s %-6s %8s %8s %8s" line x_um layer wires tracks use_pct]
    set worst_use 0.0
    set worst_line ""
    foreach {line x} [crossing_lines] {
        set y_low [expr {$line eq "bend" ? $strip_low : $field_low}]
        set total_wires 0
        set total_tracks 0
        foreach layer_name {M2 M4 M6} {
            set nets {}
            foreach guide $guides {
                lassign $guide net x_low guide_y_low x_high guide_y_high guide_layer
                if {$guide_layer ne $layer_name || $x_low > $x || $x_high < $x} continue
                if {$guide_y_high < $y_low || $guide_y_low > $y_high} continue
                dict set nets $net 1
            }
            set wires [dict size $nets]
            set tracks [free_tracks $layer_name $x $y_low $y_high]
            incr total_wires $wires
            incr total_tracks $tracks
            puts $report [format "%-14s %8.2f %-6s %8d %8d %8.1f" $line [expr {$x / double($dbu)}] $layer_name \
                $wires $tracks [expr {$tracks ? 100.0 * $wires / $tracks : 0}]]
        }
        set use [expr {100.0 * $total_wires / $total_tracks}]
        puts $report [format "%-14s %8.2f %-6s %8d %8d %8.1f" $line [expr {$x / double($dbu)}] all \
            $total_wires $total_tracks $use]
        if {$line ne "bend" && $use > $worst_use} {
            set worst_use $use
            set worst_line $line
        }
    }
    puts $report [format "worst field column %s at %.1f%% of its tracks" $worst_line $worst_use]
    close $report
}
