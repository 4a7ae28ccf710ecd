# ============================================================================
# sre_lane_budgets.sdc   Lane partition port budgets and crossings
# ============================================================================

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside   [at_mean_arrival rx_clk]

# rx_clk inputs: the top's 380 ps, its port buffer and a short wire
set_input_delay {*}$rx_outside -max 400 [get_ports rx_data*]
set_input_delay {*}$rx_outside -min 0   [get_ports rx_data*]

# deskew handshake: dsk_pop leaves the top's registers through an AND of
# the eight lanes' counts and a wire to every lane
set_input_delay {*}$core_outside -max 520 [get_ports {dsk_pop dsk_align}]
set_input_delay {*}$core_outside -min 0   [get_ports {dsk_pop dsk_align}]
set_output_delay {*}$core_outside -max 520 [get_ports {dsk_data* dsk_valid dsk_count* dsk_marker}]
set_output_delay {*}$core_outside -min 0   [get_ports {dsk_data* dsk_valid dsk_count* dsk_marker}]

# column from the top's merged register at the bend, and chains: the top's
# 470 ps plus about 70 ps across the column strip
set_input_delay {*}$core_outside -max 480 [get_ports {col_data* col_valid col_readback}]
set_input_delay {*}$core_outside -min 0   [get_ports {col_data* col_valid col_readback}]
set_input_delay {*}$core_outside -max 540 [get_ports chain_in*]
set_input_delay {*}$core_outside -min 0   [get_ports chain_in*]
set_output_delay {*}$core_outside -max 540 [get_ports {chain_out* chain_shift}]
set_output_delay {*}$core_outside -min 0   [get_ports {chain_out* chain_shift}]

# lane registers and status
set_input_delay {*}$core_outside -max 480 [get_ports {lane_sig_data* lane_sig_we* lane_count_clear core_rst_n}]
set_input_delay {*}$core_outside -min 0   [get_ports {lane_sig_data* lane_sig_we* lane_count_clear core_rst_n}]
set_output_delay {*}$core_outside -max 520 [get_ports {lane_status* lane_sig_done lane_sig_match lane_idle_del* lane_idle_ins*}]
set_output_delay {*}$core_outside -min 0   [get_ports {lane_status* lane_sig_done lane_sig_match lane_idle_del* lane_idle_ins*}]

# scan, chains 0 and 1 on core_clk and 2 and 3 on rx_clk
set_input_delay {*}$core_outside -max 520 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core_outside -min 0   [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$rx_outside   -max 520 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$rx_outside   -min 0   [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 520 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$rx_outside   -max 520 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$rx_outside   -min 0   [get_ports {scan_out[2] scan_out[3]}]

# ---------------------------------------------------------------------------
# Elastic buffer crossings
# ---------------------------------------------------------------------------
# Each crossing below goes from a register of one clock into a register of
# the other clock. rx_clk and core_clk are asynchronous, so no phase of one
# is known to the other. The setup check is therefore replaced by a bound of
# 470 ps, half a period, which keeps the bits of a Gray pointer within one
# period of each other at the synchronizers, and the hold check is dropped.

# Write pointer, Gray coded, into the core_clk synchronizers
set_max_delay 470 -ignore_clock_latency -from [get_cells u_elastic.wr_gray_q*] -to [get_pins u_elastic.g_sync_wr_gray*.u_sync.first_q*/D]
set_false_path -hold -from [get_cells u_elastic.wr_gray_q*] -to [get_pins u_elastic.g_sync_wr_gray*.u_sync.first_q*/D]

# Read pointer, Gray coded, into the rx_clk synchronizers
set_max_delay 470 -ignore_clock_latency -from [get_cells u_elastic.rd_gray_q*] -to [get_pins u_elastic.g_sync_rd_gray*.u_sync.first_q*/D]
set_false_path -hold -from [get_cells u_elastic.rd_gray_q*] -to [get_pins u_elastic.g_sync_rd_gray*.u_sync.first_q*/D]

# Reset handshake, request and acknowledge of the write side into core_clk
set_max_delay 470 -ignore_clock_latency -from [get_cells {u_elastic.wr_request_q* u_elastic.wr_ack_q*}] -to [get_pins {u_elastic.u_sync_wr_request.first_q*/D u_elastic.u_sync_wr_ack.first_q*/D}]
set_false_path -hold -from [get_cells {u_elastic.wr_request_q* u_elastic.wr_ack_q*}] -to [get_pins {u_elastic.u_sync_wr_request.first_q*/D u_elastic.u_sync_wr_ack.first_q*/D}]

# Reset handshake, request of the read side into rx_clk
set_max_delay 470 -ignore_clock_latency -from [get_cells u_elastic.rd_request_q*] -to [get_pins u_elastic.u_sync_rd_request.first_q*/D]
set_false_path -hold -from [get_cells u_elastic.rd_request_q*] -to [get_pins u_elastic.u_sync_rd_request.first_q*/D]

# Dropping state of the deskew buffer into rx_clk. The write side compares it
# with a read pointer view three rx_clk cycles older, which holds only while
# this path and the read pointer's stay within the same bound.
set_max_delay 470 -ignore_clock_latency -from [get_cells u_deskew.dropping_q*] -to [get_pins u_elastic.u_sync_dropping.first_q*/D]
set_false_path -hold -from [get_cells u_deskew.dropping_q*] -to [get_pins u_elastic.u_sync_dropping.first_q*/D]

# Block lock, and the toggles of idle deletion and overflow, into core_clk
set_max_delay 470 -ignore_clock_latency -from [get_cells {u_rx_align.locked_q* u_elastic.delete_toggle_q* u_elastic.overflow_toggle_q*}] -to [get_pins {u_elastic.u_sync_locked.first_q*/D u_elastic.u_sync_delete.first_q*/D u_elastic.u_sync_overflow.first_q*/D}]
set_false_path -hold -from [get_cells {u_rx_align.locked_q* u_elastic.delete_toggle_q* u_elastic.overflow_toggle_q*}] -to [get_pins {u_elastic.u_sync_locked.first_q*/D u_elastic.u_sync_delete.first_q*/D u_elastic.u_sync_overflow.first_q*/D}]

# FIFO words, written in rx_clk and read in core_clk. A word is read only
# after its Gray write pointer has passed the synchronizers, two or more
# core_clk cycles after the write, so the bound leaves that margin whole.
set_max_delay 470 -ignore_clock_latency -from [get_cells u_elastic.memory*] -to [get_cells {u_elastic.rd_payload* u_elastic.rd_is_data* u_elastic.rd_is_marker* u_elastic.rd_valid*}]
set_false_path -hold -from [get_cells u_elastic.memory*] -to [get_cells {u_elastic.rd_payload* u_elastic.rd_is_data* u_elastic.rd_is_marker* u_elastic.rd_valid*}]
