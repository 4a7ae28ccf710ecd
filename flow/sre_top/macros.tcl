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
set sram_insts [dict create force $force_insts dict $dict_insts map [dict create - $map_name]]

# Each SRAM column hangs from the core's top edge, and a second force SRAM
# stands on the first. place_macro moves an SRAM up to 0.047 um onto its
# tracks, so the top keeps one M4 pitch below the core edge.
set field_bottom [expr {$half_y + $core_margin}]
set field_top    [expr {$height - $core_margin - 0.048}]
set band [expr {$field_top - ($field_bottom + 2 * $force_height + $stack_gap)}]
if {$band < $band_min} { error "band of $band um is under $band_min" }

set x [expr {$half_x + $core_margin}]
set field_channels {}
foreach column $memory_columns {
    lassign $column kind step
    if {$kind eq "channel"} {
        if {$step eq "auto"} { set step $channel_auto }
        lappend field_channels [list $x [expr {$x + $step}]]
        set x [expr {$x + $step}]
        continue
    }
    set srams [lrange $column 1 end]
    set width_here [column_width $srams]
    set y [expr {$field_top - ([llength $srams] - 1) * $stack_gap}]
    foreach sram $srams { set y [expr {$y - [lindex [dict get $sram_size [lindex $sram 0]] 1]}] }
    if {![info exists first_band]} { set first_band [expr {$y - $field_bottom}] }
    foreach sram $srams {
        lassign $sram sram_kind lane orient
        lassign [dict get $sram_size $sram_kind] sram_width sram_height
        set sram_x [expr {$orient eq "MY" ? $x + $width_here - $sram_width : $x}]
        place_at [dict get $sram_insts $sram_kind $lane] $sram_x $y $orient
        set y [expr {$y + $sram_height + $stack_gap}]
    }
    set x [expr {$x + $width_here}]
}
if {$x > $width - $core_margin + 1e-6} {
    error [format "memory field ends at %.2f um, beyond the core" $x]
}
puts [format "memory field: stacked band %.2f um, band of the first column %.2f um, auto channels %.3f um" \
    $band $first_band $channel_auto]

# ---------------------------------------------------------------------------
# West column
# ---------------------------------------------------------------------------
# Lane 0's dictionary stands on the core's floor and its force SRAM on the
# dictionary, both R0 with their pins facing lane 0's channel. The column
# starts below the lane row, where no port needs a buffer.
set west_x [expr {$lane_row_end + $west_channel}]
set west_y $core_margin
place_at [dict get $dict_insts 0] $west_x $west_y R0
set west_y [expr {$west_y + $dict_height + $stack_gap}]
place_at [dict get $force_insts 0] $west_x $west_y R0
set west_top [expr {$west_y + $force_height}]
if {$west_x + $force_width > $half_x - $core_margin + 1e-6} { error "the west column overlaps the notch" }
if {$west_top > $lane_y0 + $lane_height + 1e-6} { error "the west column rises into the strip" }
puts [format "west column: x %.2f um, channel %.2f um, top at %.2f um" $west_x $west_channel $west_top]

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
