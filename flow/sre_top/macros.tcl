# ============================================================================
# macros.tcl   Partition row and memory field placement
# ============================================================================

# An instance belongs to the lane whose number comes first in its name
# (u_lane3, g_memory[3].u_dict.u_macro).
proc lane_of {inst} {
    if {![regexp {(\d+)} [$inst getName] -> lane]} { error "[$inst getName] names no lane" }
    return [scan $lane %d]
}

proc insts_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# One instance of the master for each lane, found by query.
proc by_lane {master_name} {
    set table {}
    foreach inst [insts_of $master_name] {
        set lane [lane_of $inst]
        if {[dict exists $table $lane]} { error "lane $lane has two $master_name" }
        dict set table $lane [$inst getName]
    }
    if {[lsort -integer [dict keys $table]] ne {0 1 2 3 4 5 6 7}} {
        error "$master_name is not placed once in every lane: [dict keys $table]"
    }
    return $table
}

proc place_at {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    puts [format "  %-30s %-3s at %8.3f %8.3f" $name $orient $x $y]
}

# ---------------------------------------------------------------------------
# Lane row
# ---------------------------------------------------------------------------
# Lane 0 at the west, every partition R0 and on the partitions' own grid.
set lane_insts [by_lane sre_lane]
dict for {lane name} $lane_insts {
    set x [expr {$lane_x0 + $lane * $lane_pitch}]
    place_macro -macro_name $name -location [list $x $lane_y0] -orientation R0 -exact
    puts [format "  %-30s R0  at %8.3f %8.3f" $name $x $lane_y0]
}
puts [format "lane row: pitch %.3f um, gap %.3f um, east end at %.3f um" $lane_pitch $lane_gap $lane_row_end]

# ---------------------------------------------------------------------------
# Memory field
# ---------------------------------------------------------------------------
set force_insts [by_lane fakeram7_64x256]
set dict_insts  [by_lane fakeram_256x128]
set map_insts   [insts_of fakeram7_128x64]
if {[llength $map_insts] != 1} { error "expected one map SRAM, found [llength $map_insts]" }
set map_name [[lindex $map_insts 0] getName]
set sram_insts [dict create force $force_insts dict $dict_insts]

# Each SRAM column stands on the notch's north edge. A second force SRAM
# takes the top of its column, leaving the band in line with the strip.
# place_macro moves an SRAM up to 0.047 um onto its tracks, so the top keeps
# one M4 pitch below the core edge.
set field_bottom [expr {$half_y + $core_margin}]
set field_top    [expr {$height - $core_margin - 0.048}]
set force_upper  [expr {$field_top - $force_height}]
set band [expr {$force_upper - ($field_bottom + $force_height)}]
if {$band < $band_min} { error "band of $band um is under $band_min" }
puts [format "memory field: stacked band %.2f um, open band %.2f um, from y %.2f" \
    $band [expr {$field_top - $field_bottom - $force_height}] [expr {$field_bottom + $force_height}]]

set x [expr {$half_x + $core_margin}]
set field_channels {}
foreach column $memory_columns {
    lassign $column kind orient lanes
    switch $kind {
        channel {
            lappend field_channels [list $x [expr {$x + $orient}]]
            set x [expr {$x + $orient}]
        }
        gap {
            set x [expr {$x + $orient}]
        }
        default {
            set y $field_bottom
            foreach lane $lanes {
                place_at [dict get $sram_insts $kind $lane] $x $y $orient
                set y $force_upper
            }
            set x [expr {$x + [dict get $column_width $kind]}]
        }
    }
}
if {$x > $width - $core_margin + 1e-6} {
    error [format "memory field ends at %.2f um, beyond the core" $x]
}

# ---------------------------------------------------------------------------
# West column
# ---------------------------------------------------------------------------
# Lane 1's dictionary (MY) and lane 0's (R0) face each other next to the
# notch, their tops level with the lane row's, and the map stands on lane 0's
# dictionary with its pins in the same channel.
set lane_top  [expr {$lane_y0 + $lane_height}]
set west_east [expr {$half_x - $core_margin}]
set lane0_x   [expr {$west_east - $dict_width}]
set lane1_x   [expr {$lane0_x - $west_channel - $dict_width}]
set dict_y    [expr {$lane_top - $map_height - 1.08 - $dict_height}]
place_at [dict get $dict_insts 1] $lane1_x $dict_y MY
place_at [dict get $dict_insts 0] $lane0_x $dict_y R0
place_at $map_name $lane0_x [expr {$lane_top - $map_height - 0.048}] R0
if {$lane1_x < $lane_row_end + $west_gap} { error "the west column overlaps the lane row" }

# ---------------------------------------------------------------------------
# Halos and status
# ---------------------------------------------------------------------------
# Every SRAM keeps 1.08 um free of cells, the rows' distance from it.
set sram_halo [expr {round(1.08 * $dbu)}]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        odb::dbBox_create $inst $sram_halo $sram_halo $sram_halo $sram_halo
    }
    $inst setPlacementStatus LOCKED
}
