# ============================================================================
# floorplan.tcl   Top scan flops, outline, macros, pins, taps and grid
# ============================================================================

source flow/sre_top/setup.tcl

read_verilog $::env(TOP_NETLIST)
link_design sre_top

# Scan flops replace the plain ones before the constraints are read, so that
# every name that they give binds to the cell that stays.
source flow/sre_lane/scan_swap.tcl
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

# ---------------------------------------------------------------------------
# Memory field
# ---------------------------------------------------------------------------
# Each lane's force SRAM faces its dictionary across a channel that holds
# the lane's staging, merge and column registers, so no read or write word
# crosses another SRAM, and only the payload, the merged column and the
# signature words travel between the channel and the strip. Channels of
# 9 um, with 1,750 cells and 400 SRAM inputs each, overflowed, so every
# channel takes channel_max and the field's spare width stays at its east
# end.
#
# Columns of the field from the bend eastward. A column lists its SRAMs
# from the bottom up, each by kind, lane and orientation. MY puts the pins
# on the east edge, R0 on the west, and an SRAM narrower than its column
# keeps its pins on the column's pin side. Lane 1's single force SRAM comes
# first, with the map below it and an open band below both in line with
# the strip. Lanes 2 to 7 come in pairs around two force SRAMs that stand
# back to back in one column. Every column hangs from the field's top edge,
# so a corridor free of SRAMs runs the length of the field along the notch,
# at the height of the partitions' pins. The read ports of a lane's two
# SRAMs then lie at different heights, and a channel's cells spread between
# them; with both SRAMs on the notch, the read ports and the merge crowded
# the channel's foot and overflowed it. Two SRAMs stacked in a column stand
# stack_gap apart: an SRAM's lowest pin lies 0.048 um above its bottom
# edge, and with the two abutting, the router left that pin's wire too
# close to the lower SRAM's M4 obstruction (five spacing markers).
set memory_columns {
    {column  {map - MY} {force 1 MY}}
    {channel auto}
    {column  {dict 1 R0}}
    {column  {dict 2 MY}}
    {channel auto}
    {column  {force 2 R0} {force 3 MY}}
    {channel auto}
    {column  {dict 3 R0}}
    {column  {dict 4 MY}}
    {channel auto}
    {column  {force 4 R0} {force 5 MY}}
    {channel auto}
    {column  {dict 5 R0}}
    {column  {dict 6 MY}}
    {channel auto}
    {column  {force 6 R0} {force 7 MY}}
    {channel auto}
    {column  {dict 7 R0}}
}
set sram_size [dict create force [list $force_width $force_height] dict [list $dict_width $dict_height] \
    map [list $map_width $map_height]]
proc column_width {srams} {
    tcl::mathfunc::max {*}[lmap sram $srams { lindex [dict get $::sram_size [lindex $sram 0]] 0 }]
}
set channel_min 12.0
set channel_max 12.0
set stack_gap   0.192

# Lane 0, whose partition is the farthest from the bend, has its dictionary
# and force SRAM stacked in the west column next to the notch, both facing
# lane 7 across lane 0's channel.
set west_channel 12.0

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# An L of W by H, W = 3H, around a notch of W/2 by H/2 at the south-east
# corner. The utilization sets its area, and the outline grows further only
# where the lane row and the west column, or the memory field with two force
# SRAMs stacked below its band, need more.
set lane_pitch [snap_up [expr {$lane_width + $lane_gap_min}] $x_grid]
set lane_gap   [expr {$lane_pitch - $lane_width}]
if {$lane_gap > $lane_gap_max} { error "lane gap $lane_gap um is over $lane_gap_max" }
set lane_x0    [snap_up [expr {$core_margin + 0.5}] $x_grid]
set lane_y0    $edge_rows
set lane_row_end [expr {$lane_x0 + 7 * $lane_pitch + $lane_width}]

set field_fixed 0.0
set auto_channels 0
foreach column $memory_columns {
    lassign $column kind value
    if {$kind eq "column"} {
        set field_fixed [expr {$field_fixed + [column_width [lrange $column 1 end]]}]
    } elseif {$value eq "auto"} {
        incr auto_channels
    } else {
        set field_fixed [expr {$field_fixed + $value}]
    }
}
set field_width [expr {2 * $core_margin + $field_fixed + $auto_channels * $channel_min}]
set west_width [expr {$lane_row_end + $west_channel + $force_width + $core_margin}]
set field_height [expr {2 * $core_margin + 2 * $force_height + $stack_gap + $band_min + 0.048}]

set half_width [expr {max($west_width, $field_width)}]

# The L's core holds every placed instance at 52% utilization. The top's own
# cells grew 1.63 times from the scan netlist to the routed layout of
# release 1.0, taps included. With W = 3H and the core 1.08 um inside the
# die, the core is 2.25 H^2 - 8 m H + 4 m^2.
set top_utilization 0.52
set own_growth      1.63
set macro_area 0.0
set own_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set own_area [expr {$own_area + $area}]
    }
}
set needed_core [expr {($macro_area + $own_growth * $own_area) / $top_utilization}]
set core_height [expr {(8 * $core_margin + sqrt(64 * $core_margin ** 2 - 9 * (4 * $core_margin ** 2 - $needed_core))) / 4.5}]
puts [format "instances: macros %.0f um2, own cells %.0f um2 grown to %.0f, core for %.0f%% %.0f um2" \
    $macro_area $own_area [expr {$own_growth * $own_area}] [expr {100 * $top_utilization}] $needed_core]

set height [expr {max($lane_y0 + $lane_height + $strip_min + $edge_rows,
                      2 * $field_height, 2.0 * $half_width / 3, $core_height)}]
set height [snap_up $height 4.32]
set width  [expr {3 * $height}]
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]
set channel_auto [expr {floor(min($channel_max, ($half_x - 2 * $core_margin - $field_fixed) / max(1, $auto_channels)) / 0.054) * 0.054}]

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
