# ============================================================================
# setup.tcl   Session views, corners, wire values and constraints
# ============================================================================

source flow/common/kit.tcl
set_thread_count 6

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# A session times the corners that FLOW_CORNERS names, the slow one first.
set flow_corners {SS FF}
if {[info exists ::env(FLOW_CORNERS)]} { set flow_corners $::env(FLOW_CORNERS) }
define_corners {*}$flow_corners
foreach corner $flow_corners {
    foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
}
set flow_slow_corner [lindex $flow_corners 0]
set flow_fast_corner [lindex $flow_corners end]

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
read_lef $kit_tech_lef
foreach file $kit_cell_lefs { read_lef $file }
set_dont_use $kit_dont_use

# ---------------------------------------------------------------------------
# Wire values
# ---------------------------------------------------------------------------
source $kit_dir/setRC.tcl
# The kit's clock estimate is for thin layers. The tree is routed on M5 and
# above, so clock wires take M5's values.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
source flow/common/checks.tcl
source flow/common/spares.tcl

proc read_constraints {} {
    strict_constraints 1
    set failed [catch {
        foreach file $::env(FLOW_SDC) { read_sdc $file }
    } message]
    strict_constraints 0
    if {$failed} { error $message }
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# The placer's wire model leaves a gate anywhere inside the box of its flops,
# and it settles beside its enable decode, up to 30 um from them. Each gate
# is moved to the mean of the clock pins that it drives, so that the tree
# below it stays short and the gated branches need little balancing.
proc place_clock_gates {} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set moves {}
    foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
        set inst [$block findInst [get_full_name $cell]]
        set sum_x 0
        set sum_y 0
        set loads 0
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr sum_x $pin_x
            incr sum_y $pin_y
            incr loads
        }
        if {!$loads} continue
        set box [$inst getBBox]
        set x [expr {$sum_x / $loads - [$box dx] / 2}]
        set y [expr {$sum_y / $loads - [$box dy] / 2}]
        lappend moves [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
        $inst setLocation $x $y
    }
    puts [format "clock gates: %d moved to their flops, by %.1f um at most" \
        [llength $moves] [tcl::mathfunc::max 0 {*}$moves]]
}

# The clock gates' test enable, scan_en or test_mode, is constant in both
# modes, so repair passes over its net from one OR gate to every gate. Sign-off
# still holds that net to the gates' slew limit, so it is repaired once more
# with both controls free.
proc repair_test_enable {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    estimate_parasitics -placement
    repair_design
    read_constraints
}
