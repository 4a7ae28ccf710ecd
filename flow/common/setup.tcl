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

proc read_constraints {} {
    strict_constraints 1
    set failed [catch {
        foreach file $::env(FLOW_SDC) { read_sdc $file }
    } message]
    strict_constraints 0
    if {$failed} { error $message }
}
