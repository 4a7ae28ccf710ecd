# ============================================================================
# sre_lane_func.sdc   Lane partition clocks in functional mode
# ============================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk   -period 941 [get_ports rx_clk]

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
# Scan shift is off, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizer drives the rx_clk reset.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Asynchronous reset
# ---------------------------------------------------------------------------
# rx_rst_n comes from the PHY with no clock. Its path into the reset
# synchronizer is held to the crossing bound instead of a port budget, and
# has no hold check, since the synchronizer takes up any phase.
set_max_delay 470 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
