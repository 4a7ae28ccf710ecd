# ============================================================================
# sre_lane_shift.sdc   Lane partition clocks in scan shift mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk   -period 10000 [get_ports rx_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
# The partition holds no macro, so no view is typical-only and every
# instance takes the same 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift is on, so every scan flop captures its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on, so the reset synchronizer passes rx_rst_n straight through.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Test reset
# ---------------------------------------------------------------------------
# With the synchronizer bypassed, the tester drives rx_rst_n in step with
# rx_clk, so it is timed as an rx_clk input with the scan ports' budget.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival rx_clk] -max 520 [get_ports rx_rst_n]
set_input_delay {*}[at_mean_arrival rx_clk] -min 0   [get_ports rx_rst_n]
