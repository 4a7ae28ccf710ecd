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
# OpenROAD's timer passes no clock edge through a clock gate while scan_en
# is held at 1, because of the condition on the gate's clock arc, so in the
# shift mode every register behind a gate would launch and capture nothing
# and its paths would be left out of the worst slack. The sequential
# libraries are read from copies without that condition, as sign-off and
# the view writer (view.tcl) read them.
set check_gate_arc {(timing_type : combinational_\w+;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
set check_gate_arcs 0
foreach kit_file [kit_liberty $check_corner] {
    if {![string match *_SEQ_* [file tail $kit_file]]} {
        read_liberty $kit_file
        continue
    }
    set check_source [open $kit_file]
    set check_count [regsub -all $check_gate_arc [read $check_source] {\1} check_text]
    close $check_source
    if {$check_count == 0} {
        puts "FAIL CHECK_LIBERTY $kit_file: no clock gate arc with the scan enable condition found"
        exit 1
    }
    incr check_gate_arcs $check_count
    set check_copy [file rootname $::env(CHECK_FIGURES)].[file tail $kit_file]
    set check_sink [open $check_copy w]
    puts -nonewline $check_sink $check_text
    close $check_sink
    read_liberty $check_copy
    file delete $check_copy
}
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
