# ============================================================================
# place.tcl   Lane placement, scan stitching and repair
# ============================================================================

source flow/common/setup.tcl

read_db $::env(LANE_BUILD)/floorplan.odb
read_constraints

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The density leaves the cells some room over the 58% that the outline is
# sized for. The seed is pinned so that runs repeat.
global_placement -timing_driven -density 0.68 -random_seed 1

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------
# Within 12 um of every cell, 3 um short of the reach that the floorplan
# gives, for the cells that legalization and repair move. A group whose
# share of the cell area exceeds 140 um2 gets a second one. Each group has
# one spare flop on each clock.
insert_spares 12.0 140 4.32 2.16 1.0 {core_clk rx_clk} scan_en

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
source flow/sre_lane/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
place_clock_gates

# ---------------------------------------------------------------------------
# Port buffers and electrical repair
# ---------------------------------------------------------------------------
# scan_en and test_mode stand under case analysis, which port buffering
# passes over. repair_design -case_ports gives them their trees.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -case_ports
repair_test_enable

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks, reports and views
# ---------------------------------------------------------------------------
estimate_parasitics -placement
check_supplies
check_macros
check_constrained
check_exceptions
source flow/sre_lane/reports.tcl

write_db      $::env(LANE_BUILD)/placed.odb
write_def     $::env(LANE_BUILD)/placed.def
write_verilog $::env(LANE_BUILD)/placed.v

# ---------------------------------------------------------------------------
# Netlist for the equivalence check
# ---------------------------------------------------------------------------
# The chains rewire the scan outputs, which the RTL ties low, so this copy
# leaves them out. It is written last, after the database.
foreach port [get_ports scan_out*] {
    odb::dbBTerm_destroy [[ord::get_db_block] findBTerm [get_full_name $port]]
}
write_verilog $::env(LANE_BUILD)/placed_noscan.v
