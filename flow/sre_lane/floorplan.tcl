# ============================================================================
# floorplan.tcl   Lane outline, pins, grid and scan flops
# ============================================================================

source flow/common/setup.tcl

read_verilog $::env(LANE_NETLIST)
link_design sre_lane

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The die is LANE_WIDTH by LANE_HEIGHT um. Rows keep two row heights from
# the north and south edges for the pins and eight sites from the sides.
set lane_width  $::env(LANE_WIDTH)
set lane_height $::env(LANE_HEIGHT)
set core_side   0.432
set core_end    0.54
initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $lane_width $lane_height] \
    -core_area [list $core_side $core_end [expr {$lane_width - $core_side}] [expr {$lane_height - $core_end}]]
source $kit_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# M1 stays inside the cells. The clock keeps to M4 and above.
set_routing_layers -signal M2-M6 -clock M4-M6

# ---------------------------------------------------------------------------
# Pins, scan flops and grid
# ---------------------------------------------------------------------------
source flow/sre_lane/pins.tcl
source flow/sre_lane/scan_swap.tcl
source flow/sre_lane/grid.tcl

# The constraints are read once the scan flops stand, so that every name
# they give is checked against the netlist that is placed.
read_constraints

# ---------------------------------------------------------------------------
# Checks and views
# ---------------------------------------------------------------------------
check_supplies floorplan
check_macros
report_design_area

# The outline is sized for 58%. Above 60% the RTL has outgrown it, and
# make lane-outline gives the outline that the new cell area needs.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [$box dx] * [$box dy]}]
}
set core [[ord::get_db_block] getCoreArea]
set utilization [expr {100.0 * $cell_area / ([$core dx] * [$core dy])}]
if {$utilization > 60} {
    puts [format "warning: %.1f%% of the core is taken, over the 58%% that the outline is sized for" $utilization]
}

write_db  $::env(LANE_BUILD)/floorplan.odb
write_def $::env(LANE_BUILD)/floorplan.def
