# ============================================================================
# place.tcl   Top global placement, scan chains, repair and detailed placement
# ============================================================================

source flow/sre_top/setup.tcl

read_db $top_build/1_floorplan.odb
read_constraints

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
source flow/sre_top/regions.tcl

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The top's cells fill a small share of the free area, so the target density
# holds them near their partitions' pins and SRAM edges. Above the narrower
# partitions of the clock-gated design a density of 0.6 packed the strip's
# logic into 28 um over the lane row, 1,800 cells in some 40 x 20 um bins,
# and global routing overflowed there. At 0.5 it spreads further up the
# strip. Buffers that the placer's own repair adds would join no region, so
# it leaves the netlist alone, and repair follows once the regions are
# released.
global_placement -timing_driven -routability_driven -density 0.5 -keep_resize_below_overflow 0
release_regions

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
place_clock_gates
save_stage 2_1_global_place

# ---------------------------------------------------------------------------
# Port buffers and repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------
# After repair, because most of its buffers go along the strip's and the
# corridor's long nets, where placement leaves few cells: placed before it,
# the groups left 474 such buffers beyond their reach. Within 23 um of every
# cell, 2 um short of the reach that the floorplan gives, for the cells that
# legalization moves: a radius of 21 um took 95 groups and 4.2% of the cell
# area. The few buffers that later repair puts beyond the reach are moved
# into it by the repair stages (pull_into_reach). A group whose share of the
# cell area exceeds 180 um2 gets a second one. Both spare flops of a group
# are on core_clk.
insert_spares 23.0 180 4.32 4.32 2.0 core_clk scan_en

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Stitched once the spare flops stand, then the new scan nets repaired, and
# the paths that the groups pushed aside
source flow/sre_top/scan_stitch.tcl
estimate_parasitics -placement
repair_design
repair_test_enable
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
