# ============================================================================
# sre_top_common.sdc   Top clocks, derates and port budgets
# ============================================================================
# Units are ps and fF. The mode file sets sre_period and its case analysis
# before it reads this file.

set lanes {0 1 2 3 4 5 6 7}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period $sre_period [get_ports core_clk]
foreach lane $lanes {
    create_clock -name rx_clk_$lane -period $sre_period [get_ports rx_clk_$lane]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they take 10% at every corner.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Lane ports
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

foreach lane $lanes {
    set outside [at_mean_arrival rx_clk_$lane]
    set_input_delay {*}$outside -max 380 [get_ports rx_data_${lane}*]
    set_input_delay {*}$outside -min 0   [get_ports rx_data_${lane}*]
}

# ---------------------------------------------------------------------------
# Chain ports
# ---------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 470 [get_ports chain_in*]
set_input_delay  {*}$outside -min 0   [get_ports chain_in*]
set_output_delay {*}$outside -max 470 [get_ports {chain_out* chain_shift*}]
set_output_delay {*}$outside -min 0   [get_ports {chain_out* chain_shift*}]

# ---------------------------------------------------------------------------
# Status port
# ---------------------------------------------------------------------------
set_input_delay  {*}$outside -max 420 [get_ports status_ready]
set_input_delay  {*}$outside -min 0   [get_ports status_ready]
set_output_delay {*}$outside -max 420 [get_ports {status_data* status_valid}]
set_output_delay {*}$outside -min 0   [get_ports {status_data* status_valid}]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# Chains 0 and 1 of each lane and the four top chains shift on core_clk,
# chains 2 and 3 of lane K on rx_clk_K. The mode file gives the tester's
# share of the period in sre_scan_share.
set scan_budget [expr {$sre_scan_share * $sre_period}]
set core_chains {32 33 34 35}
foreach lane $lanes {
    lappend core_chains [expr {4 * $lane}] [expr {4 * $lane + 1}]
    set outside [at_mean_arrival rx_clk_$lane]
    foreach chain [list [expr {4 * $lane + 2}] [expr {4 * $lane + 3}]] {
        set_input_delay  {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
        set_input_delay  {*}$outside -min 0            [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0            [get_ports "scan_out\[$chain\]"]
    }
}
set outside [at_mean_arrival core_clk]
foreach chain $core_chains {
    set_input_delay  {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0            [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0            [get_ports "scan_out\[$chain\]"]
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# The reset ports are asynchronous to every clock. Each is bounded to one
# period from the pin, without clock latency, and has no hold check, because
# a synchronizer resolves its arrival: the top's for core_rst_n, the
# partition's for rx_rst_n_K. The partition's view has no check on its
# rx_rst_n pin, so that pin ends the bound.
set_max_delay $sre_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
foreach lane $lanes {
    set_max_delay $sre_period -ignore_clock_latency -from [get_ports rx_rst_n_$lane] -to [get_pins u_lane$lane/rx_rst_n]
}
set_false_path -hold -from [get_ports rx_rst_n_*]
