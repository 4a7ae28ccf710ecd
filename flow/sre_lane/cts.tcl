# ============================================================================
# cts.tcl   Lane clock trees, timing repair after the trees
# ============================================================================

source flow/common/setup.tcl
source flow/sre_lane/stage.tcl

read_db $::env(LANE_BUILD)/placed.odb
read_constraints
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# core_clk and rx_clk get a tree each, rooted in BUFx12f cells in LVT, with
# the wire values of M5 (setup.tcl). The skew bound keeps the registers on
# port paths well inside sign-off's window of 5% of the period around the
# mean arrival, and stops the builder from spending skew on timing.
# The builder counts each clock gate's own delay and the tree below it at
# the gate's clock pin, so the ungated flops are balanced to the gated ones.
# This adds about one gate delay to the insertion.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -max_skew $lane_tree_skew \
    -max_slew $lane_tree_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# ---------------------------------------------------------------------------
# Port budgets from the trees
# ---------------------------------------------------------------------------
# The budgets count from the mean arrival of each clock at its registers,
# which only the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair at both corners
# ---------------------------------------------------------------------------
repair_timing -setup -setup_margin $lane_setup_margin
lane_repair_hold $lane_hold_margin
lane_port_buffers
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks and database
# ---------------------------------------------------------------------------
estimate_parasitics -placement
check_supplies
check_constrained
save_lane_stage cts
