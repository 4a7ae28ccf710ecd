# ============================================================================
# sre_lane_shift_flow.sdc   Lane shift mode for the flow's own sessions
# ============================================================================

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
# Read after sre_lane_shift.sdc by the flow alone, never by sign-off. A clock
# gate whose test enable is held at 1 passes no edge in some timers, which
# would leave the gated flops out of the shift hold repair without a word.
# Both controls are therefore left free, so that every gate passes its clock
# and every shift path is timed, beside the functional paths that the
# functional repair has already closed.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both stay at 1 while the chains shift, so they take the scan ports' budget
# on either clock and have no hold check.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] 520 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival rx_clk] 520 -add_delay [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
