# ============================================================================
# reports.tcl   Lane timing, area and scan reports of a stage
# ============================================================================

set stage      $::env(LANE_STAGE)
set report_dir $::env(LANE_BUILD)/reports
file mkdir $report_dir
check_spares

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
report_checks -path_delay max -scenes $flow_slow_corner -group_path_count 20 -fields {slew capacitance fanout} \
    > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -scenes $flow_fast_corner -group_path_count 20 \
    > $report_dir/${stage}_hold.rpt
report_failing_paths -format tsv -scene $flow_slow_corner -max_count 200 -file $report_dir/${stage}_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set counts {}
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        dict incr counts filler
        continue
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        SDFH*        { set kind scan_flop }
        DFF*         { set kind plain_flop }
        TAPCELL*     { set kind tap }
        BUF* - HB*   { set kind buffer }
        INV*         { set kind inverter }
        TIE*         { set kind tie }
        default      { set kind logic }
    }
    dict incr counts $kind
    if {[string match *_ASAP7_75t_L $master]} { dict incr counts lvt }
    if {[string match *_ASAP7_75t_R $master]} { dict incr counts rvt }
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
}

set summary [open $report_dir/${stage}_summary.txt w]
puts $summary [format "%-22s %.3f x %.3f um" outline \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary [format "%-22s %.1f um2 of %.1f um2, %.1f%%" cell_area $cell_area $core_area [expr {100 * $cell_area / $core_area}]]
foreach {label command} {
    setup_worst_ps {report_worst_slack -max}
    hold_worst_ps  {report_worst_slack -min}
    setup_wns_ps  {report_wns -max}
    setup_tns_ps  {report_tns -max}
    hold_wns_ps   {report_wns -min}
    hold_tns_ps   {report_tns -min}
} {
    with_output_to_variable text { eval $command }
    puts $summary [format "%-22s %s" $label [lindex [string trim $text] end]]
}
foreach corner $flow_corners {
    foreach {label side} {setup max hold min} {
        with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only }
        set worst ""
        foreach line [split $text "\n"] {
            set value [lindex $line end]
            if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} { set worst $value }
        }
        puts $summary [format "%-22s %s" ${label}_worst_${corner}_ps $worst]
    }
}
foreach kind [lsort [dict keys $counts]] {
    puts $summary [format "%-22s %d" $kind [dict get $counts $kind]]
}
if {[info exists chain_report]} {
    foreach line $chain_report { puts $summary $line }
}
close $summary
set channel [open $report_dir/${stage}_summary.txt]
puts -nonewline [read $channel]
close $channel
