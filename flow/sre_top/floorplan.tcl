# ============================================================================
# floorplan.tcl   Top outline, macros, pins, taps and grid
# ============================================================================

source flow/sre_top/setup.tcl

read_verilog $::env(TOP_NETLIST)
link_design sre_top
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [um [$master getWidth]] [um [$master getHeight]]
}

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

lassign [master_size sre_lane]        lane_width  lane_height
lassign [master_size fakeram7_64x256] force_width force_height
lassign [master_size fakeram_256x128] dict_width  dict_height
lassign [master_size fakeram7_128x64] map_width   map_height

# ---------------------------------------------------------------------------
# Margins
# ---------------------------------------------------------------------------
# x_grid keeps the partitions' own tracks (M1 to M6) and sites in step with
# the top's. The strip holds the 1,600 transport wires on M2, M4 and M6 at
# 70% use.
set x_grid          0.432
set core_margin     1.08
set edge_rows       8.64
set lane_gap_min    1.5
set lane_gap_max    2.0
set strip_min       40.0
set band_min        16.0
set west_gap        4.32

# ---------------------------------------------------------------------------
# Memory field
# ---------------------------------------------------------------------------
# Columns from the bend eastward. An SRAM column lists its lanes from the
# bottom up; MY puts its pins on the east edge, R0 on the west, so columns
# face each other across a channel and stand back to back across a gap.
# The first two force columns hold one SRAM each, so the transport from the
# strip crosses them on every layer above the SRAM, where a stacked column
# leaves it only the band and M6. Force channels take the full 12 um, for
# the merge and the hold buffers of four SRAMs.
set memory_columns {
    {force   MY {0}}
    {channel 12.0}
    {force   R0 {1}}
    {gap     1.728}
    {force   MY {2 3}}
    {channel 12.0}
    {force   R0 {4 5}}
    {gap     1.728}
    {force   MY {6 7}}
    {channel 12.0}
    {dict    R0 {6}}
    {gap     1.728}
    {dict    MY {2}}
    {channel 8.64}
    {dict    R0 {3}}
    {gap     1.728}
    {dict    MY {4}}
    {channel 8.64}
    {dict    R0 {5}}
    {gap     1.728}
    {dict    MY {7}}
    {channel 8.64}
}
set column_width [dict create force $force_width dict $dict_width]

# Lanes 0 and 1 have their dictionaries in the west half, next to the notch,
# facing across a channel, with the map on lane 0's dictionary. Rows of top
# cells (west_gap) separate them from lane 7.
set west_channel 8.64

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# An L of W by H, W = 3H, around a notch of W/2 by H/2 at the south-east
# corner. The lane row and the west column set the west half. The memory
# field sets the north-east quadrant: its width, and its height through two
# force SRAMs stacked around the band.
set lane_pitch [snap_up [expr {$lane_width + $lane_gap_min}] $x_grid]
set lane_gap   [expr {$lane_pitch - $lane_width}]
if {$lane_gap > $lane_gap_max} { error "lane gap $lane_gap um is over $lane_gap_max" }
set lane_x0    [snap_up [expr {$core_margin + 0.5}] $x_grid]
set lane_y0    $edge_rows
set lane_row_end [expr {$lane_x0 + 7 * $lane_pitch + $lane_width}]

set field_width [expr {2 * $core_margin}]
foreach column $memory_columns {
    lassign $column kind value
    if {$kind in {channel gap}} {
        set field_width [expr {$field_width + $value}]
    } else {
        set field_width [expr {$field_width + [dict get $column_width $kind]}]
    }
}
set west_width [expr {$lane_row_end + $west_gap + 2 * $dict_width + $west_channel + $core_margin}]
set field_height [expr {2 * $core_margin + 2 * $force_height + $band_min}]

set half_width [expr {max($west_width, $field_width)}]
set height [expr {max($lane_y0 + $lane_height + $strip_min + $edge_rows,
                      2 * $field_height, 2.0 * $half_width / 3)}]
set height [snap_up $height 4.32]
set width  [expr {3 * $height}]
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]

set die_outline [list 0 0  $half_x 0  $half_x $half_y  $width $half_y  $width $height  0 $height]
set m $core_margin
set core_outline [list $m $m  [expr {$half_x - $m}] $m  [expr {$half_x - $m}] [expr {$half_y + $m}] \
    [expr {$width - $m}] [expr {$half_y + $m}]  [expr {$width - $m}] [expr {$height - $m}]  $m [expr {$height - $m}]]

initialize_floorplan -site $kit_site -die_area $die_outline -core_area $core_outline
source $kit_dir/openRoad/make_tracks.tcl

# The global router grids the die's bounding box and would run wires through
# the notch, so every metal layer is obstructed there, and a placement
# blockage states the keep-out for the placer and the floorplan checks.
set notch [list [expr {round($half_x * $dbu)}] 0 [expr {round($width * $dbu)}] [expr {round($half_y * $dbu)}]]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}$notch
}
odb::dbBlockage_create $block {*}$notch

puts [format "outline: W %.2f um, H %.2f um, notch %.2f x %.2f um, area %.0f um2" \
    $width $height $half_x $half_y [expr {0.75 * $width * $height}]]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# M1 stays inside the cells, M8 and M9 carry power.
set_routing_layers -signal M2-M7 -clock M4-M7

save_stage 1_1_outline

# ---------------------------------------------------------------------------
# Macros, pins, taps and grid
# ---------------------------------------------------------------------------
source flow/sre_top/macros.tcl
save_stage 1_2_macros

source flow/sre_top/pins.tcl
save_stage 1_3_pins

source flow/sre_top/grid.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
check_supplies floorplan
check_macros $macro_masters
report_design_area

save_stage 1_floorplan
