# ============================================================================
# outline.tcl   Lane cell counts and the outline they need
# ============================================================================

set ::env(FLOW_CORNERS) SS
source flow/common/setup.tcl

read_verilog $::env(LANE_NETLIST)
link_design sre_lane

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set db    [ord::get_db]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# ---------------------------------------------------------------------------
# Counts by kind and flavour
# ---------------------------------------------------------------------------
set counts {}
set cells_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    switch -glob -- $name {
        DFFASRHQN*   { set kind reset_synchronizer_flop }
        DFF*         { set kind flop }
        BUF* - HB*   { set kind buffer }
        INV*         { set kind inverter }
        TIE*         { set kind tie }
        FA* - HA*    { set kind adder }
        default      { set kind logic }
    }
    dict incr counts $kind
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
    dict incr counts flavour_$flavour
    set cells_area [expr {$cells_area + [master_area $master]}]

    # Scan flops are larger than the plain flops that they replace.
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}
set total [llength [$block getInsts]]

set report [open $::env(LANE_BUILD)/synth_counts.txt w]
puts $report [format "%-26s %8d" cells $total]
foreach kind {flop reset_synchronizer_flop logic adder inverter buffer tie} {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    puts $report [format "%-26s %8d  %5.1f%%" $kind $count [expr {100.0 * $count / $total}]]
}
foreach flavour {R L SL} {
    set count [expr {[dict exists $counts flavour_$flavour] ? [dict get $counts flavour_$flavour] : 0}]
    puts $report [format "%-26s %8d  %5.1f%%" [dict get {R rvt L lvt SL slvt} $flavour] $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-26s %10.1f um2" cell_area $cells_area]
puts $report [format "%-26s %10.1f um2" scan_growth $scan_growth]
close $report

# ---------------------------------------------------------------------------
# Outline at 58% utilization
# ---------------------------------------------------------------------------
# The plan's first estimate gave a lane 38 um wide and 134 um tall. The
# outline keeps that shape and grows or shrinks to the measured area. The
# width steps by 0.432 um (sites and M3 and M5 tracks), the height by two
# rows. Taps take a site pair at each row end and one every 20 um.
set utilization 0.58
set shape       [expr {38.0 / 134.0}]

# Port buffers, the clock trees and hold cells added 9% to the cell area
# between synthesis and the routed partition of the first run with clock
# gates, so the outline is sized for the routed area. The trees below the
# gates took three times the clock buffer area of the ungated partition.
set layout_growth 1.09
set core_side   0.432
set core_end    0.54
set tap_area    [master_area [$db findMaster $kit_tap_cell]]

set needed [expr {($cells_area + $scan_growth) * $layout_growth / $utilization}]
set width  [expr {0.432 * ceil(sqrt($needed * $shape) / 0.432)}]
set height [expr {0.54 * ceil($needed / $width / 0.54)}]

# Lane 0's dictionary and force SRAM stand stacked on the top's core floor
# beside the lane row, and must not rise above the partitions into the
# column strip. A partition is therefore at least as tall as that stack less
# the top's south rows, and narrower where the area allows no more.
set top_core_margin 1.08
set top_edge_rows   8.64
set top_stack_gap   0.192
read_lef $kit_dir/lef/fakeram_256x128.lef
read_lef $kit_dir/lef/fakeram7_64x256.lef
set stack_height [expr {$top_core_margin + $top_stack_gap
    + [[$db findMaster fakeram_256x128] getHeight] / double($dbu)
    + [[$db findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set min_height [expr {0.54 * ceil(($stack_height - $top_edge_rows) / 0.54 - 1e-9)}]
set grow_width 0
if {$height < $min_height} {
    set height $min_height
    set width  [expr {0.432 * ceil($needed / $height / 0.432)}]
    set grow_width 1
}
while 1 {
    set core_width  [expr {$width - 2 * $core_side}]
    set core_height [expr {$height - 2 * $core_end}]
    set rows [expr {int(round($core_height / 0.27))}]
    set taps [expr {$rows * (2 + int($core_width / 20.0))}]
    set used [expr {(($cells_area + $scan_growth) * $layout_growth + $taps * $tap_area) / ($core_width * $core_height)}]
    if {$used <= $utilization} break
    if {$grow_width} {
        set width [expr {$width + 0.432}]
    } else {
        set height [expr {$height + 0.54}]
    }
}

set outline [open $::env(LANE_BUILD)/outline.txt w]
puts $outline [format "%-26s %.3f um" width $width]
puts $outline [format "%-26s %.3f um" height $height]
puts $outline [format "%-26s %.1f um2" core_area [expr {$core_width * $core_height}]]
puts $outline [format "%-26s %.1f%%" utilization [expr {100 * $used}]]
close $outline
foreach file {synth_counts.txt outline.txt} {
    set channel [open $::env(LANE_BUILD)/$file]
    puts -nonewline [read $channel]
    close $channel
}
