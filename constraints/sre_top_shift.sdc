# ============================================================================
# sre_top_shift.sdc   Top constraints, scan shift mode
# ============================================================================

set sre_period 10000
set sre_scan_share 0.4

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Every scan mux selects its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the reset synchronizers, so the reset ports act directly.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] sre_top_common.sdc]
