# ============================================================================
# sre_top_func.sdc   Top constraints, functional mode
# ============================================================================

set sre_period 941

# The tester reads the chains only while they shift, so in functional
# operation a scan port keeps only 10% of the period outside. The last flop
# of a partition's chain lies up to 300 um from the west edge.
set sre_scan_share 0.1

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift is off in functional operation, so every scan mux passes its
# functional data and scan_en carries no transition to time.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use (not bypassed) in functional operation.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] sre_top_common.sdc]
