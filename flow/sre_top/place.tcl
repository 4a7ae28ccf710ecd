# ============================================================================
# place.tcl   Top global placement, repair and detailed placement
# ============================================================================

source flow/sre_top/setup.tcl

read_db $top_build/1_floorplan.odb
read_constraints

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The top's cells fill a small share of the free area, so the target density
# holds them near their partitions' pins and SRAM edges.
global_placement -timing_driven -routability_driven -density 0.6
save_stage 2_1_global_place

# ---------------------------------------------------------------------------
# Port buffers and repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
save_stage 2_2_repair

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
check_placement -verbose
check_supplies
check_macros $macro_masters
check_top_constrained
check_exceptions
estimate_parasitics -placement

source flow/sre_top/reports.tcl
report_stage $top_build/2_place
save_stage 2_place
