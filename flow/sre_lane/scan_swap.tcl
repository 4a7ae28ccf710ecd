# ============================================================================
# scan_swap.tcl   Plain flops replaced by their scan twins
# ============================================================================

# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour, under the same name
# and with the same D, CLK and QN nets. SE joins scan_en here. SI stays open
# until the chains are stitched by location after global placement. The
# reset synchronizers (DFFASRHQNx1) have no scan twin and stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([RLS]+)$} $master_name -> drive flavour]} continue

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { error "$plain plain flops are left after the scan swap" }
puts "scan swap: $swapped flops replaced by scan flops"
