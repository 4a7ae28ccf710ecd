# ============================================================================
# sdc_check.tcl   Worst slack of a level from its hand-off views alone
# ============================================================================

source flow/common/kit.tcl
set_thread_count 4

set check_corner $::env(CHECK_CORNER)
set check_inputs [list CHECK_NETLIST $::env(CHECK_NETLIST) CHECK_SPEF $::env(CHECK_SPEF) \
    CHECK_SDC $::env(CHECK_SDC)]
foreach macro_view $::env(CHECK_MACRO_LIBS) { lappend check_inputs CHECK_MACRO_LIBS $macro_view }
foreach macro_view $::env(CHECK_MACRO_LEFS) { lappend check_inputs CHECK_MACRO_LEFS $macro_view }

# A missing input ends the session with a FAIL line, before any tool
# message could be taken for a result.
set check_missing 0
foreach {check_name check_path} $check_inputs {
    if {![file readable $check_path]} {
        puts "FAIL $check_name missing: $check_path"
        incr check_missing
    }
}
if {$check_corner ni $kit_corners} {
    puts "FAIL CHECK_CORNER '$check_corner' is none of $kit_corners"
    incr check_missing
}
if {$check_missing} { exit 1 }

# ---------------------------------------------------------------------------
# Views, netlist and parasitics
# ---------------------------------------------------------------------------
# One corner a session. The SRAMs have one typical view, which the SDC view
# derates at every corner.
foreach kit_file [kit_liberty $check_corner] { read_liberty $kit_file }
foreach macro_view $::env(CHECK_MACRO_LIBS) { read_liberty $macro_view }
read_lef $kit_tech_lef
foreach kit_file $kit_cell_lefs { read_lef $kit_file }
foreach macro_view $::env(CHECK_MACRO_LEFS) { read_lef $macro_view }
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The view must stand alone, so nothing may be sourced while it is read.
rename ::source ::kept_source
proc ::source {args} { error "the SDC view sources $args" }
set check_failed [catch { read_sdc $::env(CHECK_SDC) } check_message]
rename ::source {}
rename ::kept_source ::source
if {$check_failed} {
    puts "FAIL CHECK_SDC not read: $check_message"
    exit 1
}

# The parasitics are read after the constraints, so that the port loads
# reach every net's reduced model.
read_spef $::env(CHECK_SPEF)

# ---------------------------------------------------------------------------
# Worst slack (ns)
# ---------------------------------------------------------------------------
set setup_ns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_ns  [expr {[sta::worst_slack_cmd min] * 1e9}]
set figures [open $::env(CHECK_FIGURES) w]
puts $figures [format "setup_ns %.6f" $setup_ns]
puts $figures [format "hold_ns  %.6f" $hold_ns]
close $figures
puts [format "%s %s at %s: setup %.4f ns, hold %.4f ns" $::env(CHECK_TOP) [file tail $::env(CHECK_SDC)] \
    $check_corner $setup_ns $hold_ns]
