# ============================================================================
# route_check.tcl   First global route and the strip's crossing
# ============================================================================

source flow/sre_top/setup.tcl

read_db $top_build/2_place.odb
read_constraints

set block [ord::get_db_block]
set die   [$block getDieArea]
set width  [um [$die xMax]]
set height [um [$die yMax]]
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]

# ---------------------------------------------------------------------------
# Global route at 70% of the tracks
# ---------------------------------------------------------------------------
# Every routing layer keeps 30% of its tracks back, so a route without
# overflow uses at most 70% anywhere, the crossing into the memory field
# included.
set_global_routing_layer_adjustment M2-M7 0.30
global_route -allow_congestion -verbose \
    -guide_file $top_build/3_groute.guide \
    -congestion_report_file $top_build/3_groute_congestion.rpt
save_stage 3_groute

# ---------------------------------------------------------------------------
# Crossing into the memory field
# ---------------------------------------------------------------------------
# Wires that cross a north-south line between the strip's floor (the lane
# row's top edge) and its roof (the north edge rows), counted by layer and
# set against that layer's tracks. The first line is the bend, the others run
# through each force column, where the SRAMs leave M6 and the band.
set lane_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sre_lane"} {
        set lane_top [expr {max($lane_top, [um [[$inst getBBox] yMax]])}]
    }
}
set force_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set box [$inst getBBox]
    lappend force_centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set crossing_lines [list bend [expr {$half_x - 0.5}]]
set column 0
foreach x [lsort -real -unique $force_centres] {
    lappend crossing_lines force_column_[incr column] $x
}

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

# Free tracks of a layer across a line: its tracks between y_low and y_high,
# less those under a macro whose obstruction covers the layer there.
proc free_tracks {layer_name x y_low y_high} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set free 0
    foreach y [$grid getGridY] {
        if {$y < $y_low * $dbu || $y > $y_high * $dbu} continue
        set blocked 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} continue
            set box [$inst getBBox]
            if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
            foreach obstruction [$master getObstructions] {
                if {[[$obstruction getTechLayer] getName] eq $layer_name} { set blocked 1 }
            }
        }
        if {!$blocked} { incr free }
    }
    return $free
}

set guides [read_guides $top_build/3_groute.guide]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $top_build/3_groute_crossing.txt w]
puts $report [format "strip from y %.2f to %.2f um" $lane_top $height]
puts $report [format "%-14s %-6s %8s %8s %8s" line layer wires tracks use_pct]
foreach {line x} $crossing_lines {
    set total_wires 0
    set total_tracks 0
    foreach layer_name {M2 M4 M6} {
        set nets {}
        foreach guide $guides {
            lassign $guide net x_low y_low x_high y_high guide_layer
            if {$guide_layer ne $layer_name} continue
            if {$x_low > $x * $dbu || $x_high < $x * $dbu} continue
            if {$y_high < $lane_top * $dbu || $y_low > $height * $dbu} continue
            dict set nets $net 1
        }
        set wires [dict size $nets]
        set tracks [free_tracks $layer_name $x $lane_top $height]
        incr total_wires $wires
        incr total_tracks $tracks
        puts $report [format "%-14s %-6s %8d %8d %8.1f" $line $layer_name $wires $tracks \
            [expr {$tracks ? 100.0 * $wires / $tracks : 0}]]
    }
    puts $report [format "%-14s %-6s %8d %8d %8.1f" $line all $total_wires $total_tracks \
        [expr {100.0 * $total_wires / $total_tracks}]]
}
close $report
puts [exec cat $top_build/3_groute_crossing.txt]
