# ============================================================================
# spares.tcl   Spare cell groups for metal-only changes
# ============================================================================

# One group of each level holds the cells below, all RVT, at drive
# strengths that serve a short net. The flops are scan flops, clocked and
# stitched like the design's own, so that a change which takes one needs
# only its D and QN wired. Every other input of the group is tied low by the
# group's own tie cell, and every other output is left open.
set spare_mix {
    flop   SDFHx1_ASAP7_75t_R   2
    ao21   AO21x1_ASAP7_75t_R   1
    ao22   AO22x1_ASAP7_75t_R   2
    oa21   OA21x2_ASAP7_75t_R   2
    nand2  NAND2x1_ASAP7_75t_R  1
    nor2   NOR2x1_ASAP7_75t_R   1
    nand3  NAND3x1_ASAP7_75t_R  1
    nor3   NOR3x1_ASAP7_75t_R   1
    and2   AND2x2_ASAP7_75t_R   2
    or2    OR2x2_ASAP7_75t_R    1
    xor2   XOR2x2_ASAP7_75t_R   1
    inv    INVx2_ASAP7_75t_R    2
    buf    BUFx2_ASAP7_75t_R    2
    bufx4  BUFx4_ASAP7_75t_R    1
    hold   HB2xp67_ASAP7_75t_R  2
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Cell area by bin
# ---------------------------------------------------------------------------
# Each bin holds its area and the area-weighted sums of x and y.
proc spare_bin_add {bins_name bin x y area} {
    upvar $bins_name bins
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    set sum 0.0
    set sum_x 0.0
    set sum_y 0.0
    if {[dict exists $bins $key]} { lassign [dict get $bins $key] sum sum_x sum_y }
    dict set bins $key [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
}

# Standard cells only: taps, fill and macros neither need spares nor count.
# Port buffers come later, next to their pins, so each signal pin must be
# reached too. A pin weighs next to nothing, so it adds no area to a share.
proc spare_cell_bins {bin} {
    set block [ord::get_db_block]
    set bins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        if {[string match TAPCELL* [$master getName]]} continue
        set box [$inst getBBox]
        spare_bin_add bins $bin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [expr {[$box dx] * double([$box dy])}]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { spare_bin_add bins $bin $x $y 1.0 }
    }

    set result {}
    dict for {key value} $bins {
        lassign $value sum sum_x sum_y
        lappend result [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}] $sum]
    }
    return $result
}

# ---------------------------------------------------------------------------
# Candidate places
# ---------------------------------------------------------------------------
# Points in the rows, midway between two M5 straps, and clear of every macro
# by the margin.
proc spare_candidates {pitch_x pitch_y strap_offset margin} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    # Rows by their lower edge. A group takes the row of its place and the
    # rows above and below it.
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set points {}
    for {set x [expr {[$core xMin] + $strap_offset}]} {$x < [$core xMax]} {set x [expr {$x + $pitch_x}]} {
        for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch_y}]} {
            set base_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            set in_rows 0
            foreach row_y [list $base_y [expr {$base_y - $row_height}] [expr {$base_y + $row_height}]] {
                if {![dict exists $rows $row_y]} break
                foreach span [dict get $rows $row_y] {
                    lassign $span x0 x1
                    if {$x >= $x0 + $margin && $x <= $x1 - $margin} { incr in_rows; break }
                }
            }
            if {$in_rows < 3} continue
            set free 1
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set free 0; break }
            }
            if {$free} { lappend points [list $x $y] }
        }
    }
    return $points
}

# ---------------------------------------------------------------------------
# Group places
# ---------------------------------------------------------------------------
# Greedy cover: the candidate that reaches the most cell area not yet within
# the radius of a group takes the next group, until all is reached. A group
# whose share of the cell area (bins go to the nearest group) exceeds the
# dense figure gets a second group at the centre of that share, so dense
# logic has more spares than sparse logic.
proc spare_places {bins candidates radius dense_area} {
    set radius_2 [expr {double($radius) * $radius}]
    set tile [expr {max(1, int($radius))}]
    set tiles {}
    set bin_index 0
    foreach entry $bins {
        dict lappend tiles [list [expr {int([lindex $entry 0] / $tile)}] [expr {int([lindex $entry 1] / $tile)}]] $bin_index
        incr bin_index
    }

    set reach {}
    set gain {}
    set index 0
    foreach point $candidates {
        lassign $point x y
        set members {}
        set sum 0.0
        set tile_x [expr {int($x / $tile)}]
        set tile_y [expr {int($y / $tile)}]
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$tile_x + $dx}] [expr {$tile_y + $dy}]]
                if {![dict exists $tiles $key]} continue
                foreach bin_index [dict get $tiles $key] {
                    lassign [lindex $bins $bin_index] bin_x bin_y area
                    if {($bin_x - $x) * double($bin_x - $x) + ($bin_y - $y) * double($bin_y - $y) <= $radius_2} {
                        lappend members $bin_index
                        set sum [expr {$sum + $area}]
                    }
                }
            }
        }
        if {$sum > 0} {
            dict set reach $index $members
            dict set gain $index $sum
        }
        incr index
    }

    # A bin that no candidate reaches lies over a macro, where global
    # placement left a cell that legalization will move. It is left out,
    # and the final layout's reach check judges the cell where it lands.
    set covered [lrepeat [llength $bins] 1]
    dict for {index members} $reach {
        foreach member $members { lset covered $member 0 }
    }
    set um [[ord::get_db_tech] getDbUnitsPerMicron]
    set far {}
    foreach entry $bins done $covered {
        if {$done} { lappend far [format "(%.1f, %.1f)" [expr {[lindex $entry 0] / $um}] [expr {[lindex $entry 1] / $um}]] }
    }
    if {[llength $far]} { puts "spares: [llength $far] bins out of reach of every candidate place, at [join [lrange $far 0 9] {, }]" }
    set left [expr {[llength $bins] - [llength $far]}]

    set chosen {}
    while {$left > 0 && [dict size $gain] > 0} {
        # Lazy evaluation: a stored gain only falls as bins are covered
        set best -1
        while 1 {
            set order [lsort -real -decreasing -stride 2 -index 1 $gain]
            lassign $order top top_gain
            set fresh 0.0
            foreach member [dict get $reach $top] {
                if {![lindex $covered $member]} { set fresh [expr {$fresh + [lindex $bins $member 2]}] }
            }
            if {$fresh <= 0} { dict unset gain $top; if {![dict size $gain]} break; continue }
            dict set gain $top $fresh
            set next_gain [expr {[llength $order] > 2 ? [lindex $order 3] : 0.0}]
            if {$fresh >= $next_gain} { set best $top; break }
        }
        if {$best < 0} break
        lappend chosen [lindex $candidates $best]
        foreach member [dict get $reach $best] {
            if {![lindex $covered $member]} {
                lset covered $member 1
                incr left -1
            }
        }
        dict unset gain $best
    }
    if {$left > 0} { error "spares: $left bins of cells left without a group" }

    # Shares by nearest group, and a second group where a share is dense
    set shares [lrepeat [llength $chosen] {0.0 0.0 0.0}]
    foreach entry $bins {
        lassign $entry bin_x bin_y area
        set nearest 0
        set nearest_2 -1
        set group 0
        foreach point $chosen {
            lassign $point x y
            set distance_2 [expr {($bin_x - $x) * double($bin_x - $x) + ($bin_y - $y) * double($bin_y - $y)}]
            if {$nearest_2 < 0 || $distance_2 < $nearest_2} { set nearest $group; set nearest_2 $distance_2 }
            incr group
        }
        lassign [lindex $shares $nearest] sum sum_x sum_y
        lset shares $nearest [list [expr {$sum + $area}] [expr {$sum_x + $area * $bin_x}] [expr {$sum_y + $area * $bin_y}]]
    }
    set um2 [expr {[[ord::get_db_tech] getDbUnitsPerMicron] ** 2}]
    set largest [lsort -real -decreasing [lmap share $shares { lindex $share 0 }]]
    puts [format "spares: largest shares of cell area %s um2" \
        [join [lmap sum [lrange $largest 0 5] { format %.0f [expr {$sum / $um2}] }] ", "]]
    set extra {}
    foreach point $chosen share $shares {
        lassign $share sum sum_x sum_y
        if {$sum <= $dense_area} continue
        set centre_x [expr {$sum_x / $sum}]
        set centre_y [expr {$sum_y / $sum}]
        # The candidate nearest the share's centre, other than the group's own
        set best ""
        set best_2 -1
        foreach candidate $candidates {
            if {$candidate eq $point} continue
            lassign $candidate x y
            set distance_2 [expr {($centre_x - $x) * double($centre_x - $x) + ($centre_y - $y) * double($centre_y - $y)}]
            if {$best_2 < 0 || $distance_2 < $best_2} { set best $candidate; set best_2 $distance_2 }
        }
        if {$best ne "" && [lsearch -exact $chosen $best] < 0 && [lsearch -exact $extra $best] < 0} { lappend extra $best }
    }
    return [list $chosen $extra]
}

# ---------------------------------------------------------------------------
# Insertion
# ---------------------------------------------------------------------------
proc spare_row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
    }
    error "spares: no row at ($x, $y) for a group"
}

proc spare_wider {first second} {
    expr {[[$second getMaster] getWidth] - [[$first getMaster] getWidth]}
}

# Root clock net of each flop: its clock pin's net, or that of the clock
# gate that drives it. Flops with their places, by root.
proc spare_flops_by_clock {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set net [$clock getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate_clock [[$iterm getInst] findITerm CLK]
                if {$gate_clock ne "NULL" && [$gate_clock getNet] ne "NULL"} { set net [$gate_clock getNet] }
            }
        }
        set box [$inst getBBox]
        dict lappend flops [$net getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# Clocks of FLOP_CLOCKS by their flops within RADIUS of a place, most first
proc spare_local_clocks {flops clocks x y radius} {
    set counts {}
    foreach clock $clocks {
        set count 0
        foreach point [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}] {
            lassign $point flop_x flop_y
            if {hypot($flop_x - $x, $flop_y - $y) <= $radius} { incr count }
        }
        lappend counts [list $clock $count]
    }
    return [lsort -integer -decreasing -index 1 $counts]
}

#   insert_spares RADIUS_UM DENSE_UM2 PITCH_X_UM PITCH_Y_UM BIN_UM FLOP_CLOCKS SCAN_ENABLE
# The first spare flop of a group is on the clock of FLOP_CLOCKS with the
# most flops within the radius, and the second on the next one where that
# has 8 flops or more within half the radius, else on the first, so that
# each spare flop has flops of its own clock nearby to hop to in its chain.
# Groups are numbered from west to east, then south to north.
proc insert_spares {radius_um dense_um2 pitch_x_um pitch_y_um bin_um flop_clocks scan_enable} {
    global spare_mix spare_tie_master
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    set bins [spare_cell_bins [expr {int($dbu * $bin_um)}]]
    set candidates [spare_candidates [expr {int($pitch_x_um * $dbu)}] [expr {int($pitch_y_um * $dbu)}] \
        [expr {int(3.336 * $dbu)}] [expr {int(2.0 * $dbu)}]]
    lassign [spare_places $bins $candidates [expr {$radius_um * $dbu}] [expr {$dense_um2 * $dbu * $dbu}]] chosen extra
    set places [lsort -integer -index 0 [lsort -integer -index 1 [concat $chosen $extra]]]

    # Fixed cells (taps and the groups placed so far) by row, which a
    # group's rows step over
    set fixed {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }

    set flops [spare_flops_by_clock]
    set tie_master [$db findMaster $spare_tie_master]
    set group 0
    set area 0
    set count 0
    foreach place $places {
        lassign $place x y
        set tag [format "spare_g%02d" $group]

        set tie [odb::dbInst_create $block $tie_master ${tag}_tie]
        set tie_net [odb::dbNet_create $block ${tag}_tie_lo]
        [$tie findITerm L] connect $tie_net
        set cells [list $tie]

        set local [spare_local_clocks $flops $flop_clocks $x $y [expr {$radius_um * $dbu}]]
        set others [lmap entry [lrange $local 1 end] { lindex $entry 0 }]
        set near [spare_local_clocks $flops $others $x $y [expr {$radius_um * $dbu / 2}]]
        set group_clocks [list [lindex $local 0 0] [lindex $local 0 0]]
        if {[llength $local] > 1 && [lindex $near 0 1] >= 8} { lset group_clocks 1 [lindex $near 0 0] }
        set flop_index 0
        foreach {kind master_name copies} $spare_mix {
            set master [$db findMaster $master_name]
            for {set copy 0} {$copy < $copies} {incr copy} {
                set inst [odb::dbInst_create $block $master ${tag}_${kind}_$copy]
                lappend cells $inst
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                    set iterm [$inst findITerm [$mterm getName]]
                    if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                        $iterm connect [$block findNet [lindex $group_clocks $flop_index]]
                    } elseif {$kind eq "flop" && [$mterm getName] eq "SE"} {
                        $iterm connect [$block findNet $scan_enable]
                    } elseif {$kind eq "flop" && [$mterm getName] eq "SI"} {
                        # Left for the scan stitch
                    } else {
                        $iterm connect $tie_net
                    }
                }
                if {$kind eq "flop"} {
                    incr flop_index
                } else {
                    $inst setDoNotTouch 1
                }
            }
        }
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1

        # Three rows of a 70-site window (3.78 um) on the site grid, which
        # fits between two M5 strap pairs and keeps the pins clear of the
        # straps' via stacks. The cells go, widest first, into the first free
        # stretch of the window that holds them, around any tap. The groups
        # are fixed there, so legalization moves the design's cells around
        # them.
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set core [$block getCoreArea]
        set base_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        set stretches {}
        foreach offset {0 1 -1} {
            set row_y [expr {$base_y + $offset * $row_height}]
            set row [spare_row_at $x $row_y]
            set origin [[$row getBBox] xMin]
            set left [expr {$origin + (($x - 35 * $site_width - $origin) / $site_width) * $site_width}]
            set right [expr {$left + 70 * $site_width}]
            set spans [lsort -integer -index 0 [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}]]
            set cursor $left
            foreach span $spans {
                lassign $span x0 x1
                if {$x1 <= $cursor || $x0 >= $right} continue
                if {$x0 > $cursor} { lappend stretches [list $row $row_y $cursor $x0] }
                set cursor [expr {max($cursor, $origin + (($x1 - $origin + $site_width - 1) / $site_width) * $site_width)}]
            }
            if {$cursor < $right} { lappend stretches [list $row $row_y $cursor $right] }
        }
        foreach inst [lsort -command spare_wider $cells] {
            set width [[$inst getMaster] getWidth]
            set placed 0
            for {set index 0} {$index < [llength $stretches]} {incr index} {
                lassign [lindex $stretches $index] row row_y start end
                if {$start + $width > $end} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $start $row_y
                $inst setPlacementStatus FIRM
                dict lappend fixed $row_y [list $start [expr {$start + $width}]]
                lset stretches $index 2 [expr {$start + $width}]
                incr area [expr {$width * [[$inst getMaster] getHeight]}]
                incr count
                set placed 1
                break
            }
            if {!$placed} { error "spares: group $tag does not fit in its window at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])" }
        }
        incr group
    }
    global_connect

    set cell_area 0.0
    foreach entry $bins { set cell_area [expr {$cell_area + [lindex $entry 2]}] }
    puts [format "spares: %d groups (%d dense), %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
        $group [llength $extra] $count [expr {$area / double($dbu * $dbu)}] \
        [expr {100.0 * $area / $cell_area}] [expr {$cell_area / ($dbu * $dbu)}]]
}

# dont_touch, which the database keeps, is checked again at each stage
proc check_spares {} {
    set gates 0
    set free 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_g* [$inst getName]]} continue
        if {[string match *_flop_* [$inst getName]]} continue
        incr gates
        if {![$inst isDoNotTouch]} { incr free }
    }
    if {$free} { error "spares: $free of $gates spare gates lost dont_touch" }
    puts "spares: $gates gates and ties, all dont_touch"
}

# ---------------------------------------------------------------------------
# Reach after repair
# ---------------------------------------------------------------------------
# Repair after the groups stand adds buffers along long nets, and a few land
# just beyond the reach. Each cell whose centre lies farther than the reach
# from every group's centre is moved toward the nearest one, to 1.5 um inside
# the reach, ahead of the legalization that follows.
proc pull_into_reach {reach_um} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set sums {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        lassign [expr {[dict exists $sums $group] ? [dict get $sums $group] : {0 0 0}}] sum_x sum_y count
        dict set sums $group [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}] [expr {$count + 1}]]
    }
    set centres [lmap {group sum} $sums { lassign $sum sum_x sum_y count; list [expr {$sum_x / $count}] [expr {$sum_y / $count}] }]
    set reach  [expr {$reach_um * $dbu}]
    set target [expr {($reach_um - 1.5) * $dbu}]
    set moved 0
    set farthest 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        if {[string match spare_g* [$inst getName]] || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        set distance -1
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set here [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance < 0 || $here < $distance} { set distance $here; set nearest $centre }
        }
        if {$distance <= $reach} continue
        lassign $nearest centre_x centre_y
        set scale [expr {$target / $distance}]
        $inst setLocation [expr {int($centre_x + ($x - $centre_x) * $scale - [$box dx] / 2.0)}] \
            [expr {int($centre_y + ($y - $centre_y) * $scale - [$box dy] / 2.0)}]
        set farthest [expr {max($farthest, $distance / $dbu)}]
        incr moved
    }
    puts [format "spares: %d cells moved into reach, the farthest from %.1f um" $moved $farthest]
}

# ---------------------------------------------------------------------------
# Spare flops in the chains
# ---------------------------------------------------------------------------
# Each spare flop goes where it lengthens its chain least, between two of
# the design's flops that both lie within 10 um where there are such, else
# anywhere, and never between two stages of a synchronizer. A stitch may count each ungated neighbour some um in its
# favour (spare_ungated_bonus_um), since a spare flop sits on the ungated
# root and a hop between it and a gated flop sees the skew of the gate's
# branch. The stitch that calls this defines clock_branch, which gives ""
# for an ungated flop.
set spare_ungated_bonus_um 1.0

# A stitch that has chosen its chain's last flop sets this to 1, so that no
# spare flop goes after it.
set spare_join_keeps_end 0

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flop whose output reaches NET through inverters and buffers alone
proc spare_source_flop {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[[$driver getMaster] isSequential]} { return $driver }
        if {![regexp {^(INV|BUF|HB)} [[$driver getMaster] getName]]} { return "" }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

proc spare_join {order spares} {
    set limit [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set bonus [expr {$::spare_ungated_bonus_um * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach spare $spares {
        lassign [spare_centre $spare] x y
        set centres [lmap inst $order { spare_centre $inst }]
        set best {}
        set cheapest {}
        for {set index 0} {$index < [llength $order] - $::spare_join_keeps_end} {incr index} {
            lassign [lindex $centres $index] x0 y0
            set before [expr {abs($x0 - $x) + abs($y0 - $y)}]
            set after 0
            set gap 0
            if {$index + 1 < [llength $order]} {
                lassign [lindex $centres $index+1] x1 y1
                set after [expr {abs($x1 - $x) + abs($y1 - $y)}]
                set gap [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set cost [expr {$before + $after - $gap}]
            set inst [lindex $order $index]
            set beside_spare [string match spare_g* [$inst getName]]
            if {$index + 1 < [llength $order]} {
                set next [lindex $order $index+1]
                if {[string match spare_g* [$next getName]]} { set beside_spare 1 }
                set data [$next findITerm D]
                if {$data ne "NULL" && [$data getNet] ne "NULL" && [spare_source_flop [$data getNet]] eq $inst} continue
            }
            if {$cheapest eq "" || $cost < [lindex $cheapest 1]} { set cheapest [list $index $cost] }
            if {$beside_spare || max($before, $after) > $limit} continue
            set ungated [expr {[clock_branch $inst] eq ""}]
            if {$index + 1 < [llength $order] && [clock_branch [lindex $order $index+1]] eq ""} { incr ungated }
            set score [expr {$cost - $ungated * $bonus}]
            if {$best eq "" || $score < [lindex $best 1]} { set best [list $index $score] }
        }
        if {$best eq ""} { set best $cheapest }
        set order [linsert $order [expr {[lindex $best 0] + 1}] $spare]
    }
    return $order
}
