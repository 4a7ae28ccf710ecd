# ============================================================================
# stage.tcl   Top settings and steps shared after the clock tree
# ============================================================================

# ---------------------------------------------------------------------------
# Settings (ps)
# ---------------------------------------------------------------------------
# The global router follows slack, so a new route of the same placement
# read 30 to 100 ps apart from the incremental routes that the repair saw,
# and setup is repaired with a margin. Sign-off's extraction reads hold
# about 1.5 ps worse than the flow's, so hold keeps the partition's margin.
# The routing stage gives up before its own round of repair only where
# setup misses by more than one round mended in the repair stage (-147 ps
# to +6.3 ps on the stitched netlist). On global routes the strip's long
# column data nets read about twice the capacitance that extraction gives
# (lane 6's col_data[39] from the field: 140 fF, against 80 fF extracted
# on a neighbour of the same length in the previous routed layout), so
# detailed routing starts from -100 ps and the extracted layout decides.
set top_setup_margin       30
set top_hold_margin        8
set top_route_setup_min    -100
set top_route_hold_min     -2
set top_route_setup_reach  -160
set top_route_overflow_max 100
set top_route_iterations   150
set top_repair_rounds      2
set top_lane_clock_step    0.5

# Every cell stays within this reach of a complete spare group
# (specification, section 17.4).
set top_spare_reach        25.0

set top_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ---------------------------------------------------------------------------
# Partition models
# ---------------------------------------------------------------------------
# A clock tree path of a partition's model at one of its clock pins: min or
# max, rise, at the given slew (ps).
proc model_tree_path {lib_file pin_name kind {slew 0.0}} {
    set in [open $lib_file]
    set text [read $in]
    close $in
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { set start [string first "pin($pin_name)" $text] }
    if {$start < 0} { error "$lib_file has no pin $pin_name" }
    set pin_text [string range $text $start end]
    if {![regexp "${kind}_clock_tree_path;\[^(\]*\\((\[^)\]*)\\)\[^(\]*values\\(\"(\[^\"\]*)\"" $pin_text -> template values]} {
        error "$lib_file gives no $kind clock tree path of $pin_name"
    }
    if {![regexp "lu_table_template\\($template\\) \{\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
        error "$lib_file has no template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    if {$slew <= [lindex $index 0]} { return [lindex $values 0] }
    for {set at 1} {$at < [llength $index]} {incr at} {
        set low [lindex $index $at-1]
        set high [lindex $index $at]
        if {$slew <= $high || $at == [llength $index] - 1} {
            set share [expr {($slew - $low) / ($high - $low)}]
            return [expr {[lindex $values $at-1] + $share * ([lindex $values $at] - [lindex $values $at-1])}]
        }
    }
}

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
# The rx clocks reach no register of the top, so the budget of rx_data_K
# counts here from the ideal edge, while sign-off, which reads the layout
# flat, counts it from the mean arrival at lane K's registers: the clock at
# the partition's rx_clk pin plus the partition's own tree. Without that
# reference, hold repair padded every rx_data input against a clock 50 to
# 90 ps later than the top sees.
proc rx_data_budgets {} {
    set rx_tree [tcl::mathfunc::min {*}[lmap corner $::flow_corners {
        model_tree_path $::lane_libs($corner) rx_clk min
    }]]
    foreach lane {0 1 2 3 4 5 6 7} {
        set_input_delay -clock rx_clk_$lane -reference_pin [get_pins u_lane$lane/rx_clk] -min $rx_tree \
            [get_ports rx_data_${lane}*]
    }
    puts [format "rx_data budgets from each partition's rx_clk pin, with %.1f ps of its tree" $rx_tree]
}

# The constraints are read once in a session: an input delay with a
# reference pin can be neither replaced nor unset.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    rx_data_budgets
}

# ---------------------------------------------------------------------------
# Global routing capacity and parasitics
# ---------------------------------------------------------------------------
# Every routing layer keeps 30% of its tracks back, as at the first global
# route, so the guides stay at or under 70% use. Routed stages are
# extracted with the kit's rules.
proc top_routing_capacity {} {
    set_global_routing_layer_adjustment M2-M7 0.30
}

# Tracks over the 70% line, summed over the congestion report's gcells. Up
# to 100 of them, one track each at gcells that still have free tracks, in
# the strip just above the partitions' pins, are taken as none: more rounds
# of the router only move them about.
proc route_overflow {report_file} {
    set overflow 0
    if {![file exists $report_file]} { return 0 }
    set in [open $report_file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} { incr overflow $tracks }
    }
    close $in
    return $overflow
}

proc top_parasitics {stage} {
    if {$stage in {7_route final}} {
        extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules -for_timing
    } else {
        top_routing_capacity
        global_route -allow_congestion -congestion_iterations $::top_route_iterations
        estimate_parasitics -global_routing
    }
}

# ---------------------------------------------------------------------------
# Partition clock arrival
# ---------------------------------------------------------------------------
# The tree builder clocked the partitions' registers up to 100 ps ahead of
# the top's on earlier netlists. Delay buffers in front of each partition's
# core_clk pin bring the late arrival at its registers (pin arrival plus
# the model's longest tree path) up to the mean late arrival at the top's
# registers, at the slow corner, so that skew across the levels stays
# within the tree's own. A buffer is added while the gap is more than
# top_lane_clock_step of a buffer's delay, so each partition ends within
# half a buffer's delay of the mean. A partition that is already late
# stays as it is.
proc top_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$sum / $count}
}

proc lane_register_arrival {lane} {
    set pin [get_pins u_lane$lane/core_clk]
    set slew [get_property $pin slew_max_rise]
    expr {[get_property $pin arrival_max_rise] +
          [model_tree_path $::lane_libs($::flow_slow_corner) core_clk max $slew]}
}

proc align_lane_clocks {} {
    set target [top_register_arrival]
    puts [format "lane clocks: top registers' mean late arrival %.1f ps" $target]
    foreach lane {0 1 2 3 4 5 6 7} {
        set before [lane_register_arrival $lane]
        set arrival $before
        set added 0
        set step 40.0
        while {$target - $arrival > $::top_lane_clock_step * $step && $added < 6} {
            set pin [get_pins u_lane$lane/core_clk]
            set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pin \
                -buffer_name lane${lane}_clock_delay -net_name lane${lane}_clock_delay]
            set_dont_touch $buffer
            incr added
            estimate_parasitics -global_routing
            set now [lane_register_arrival $lane]
            set step [expr {$now - $arrival}]
            set arrival $now
        }
        puts [format "  u_lane%d: registers at %.1f ps, %d delay buffers, now %.1f ps (%+.1f)" \
            $lane $before $added $arrival [expr {$arrival - $target}]]
    }
}

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------
# The kit's list of cells kept out bars the HB delay cells. Hold repair alone
# may use them, since they give more delay for their area than buffers. It
# pads only the ends that miss the margin: padding every end that meets it
# narrowly took 500 buffers in a shift mode session, which cannot see the
# functional setup paths that they slowed by 200 ps.
proc top_repair_hold {margin} {
    if {[sta::worst_slack_cmd min] * 1e12 >= $margin} {
        puts [format "hold repair: every end meets the %.0f ps margin" $margin]
        return
    }
    # Hold repair keeps the setup margin of the stage. Without it, hold
    # buffers on the shared stem of status_ready and chain_in took 35 ps of
    # setup from every path behind them.
    unset_dont_use $::top_hold_cells
    repair_timing -hold -hold_margin $margin -hold_missed_only -setup_margin $::top_setup_margin
    set_dont_use $::top_hold_cells
}

# ---------------------------------------------------------------------------
# Slack by corner
# ---------------------------------------------------------------------------
# Worst setup and hold slack of each corner, and TNS over all, in ps.
proc corner_slack {} {
    set figures {}
    foreach corner $::flow_corners {
        foreach {label side} {setup max hold min} {
            with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only }
            set worst ""
            foreach line [split $text "\n"] {
                set value [lindex $line end]
                if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} { set worst $value }
            }
            dict set figures ${label}_wns_${corner}_ps $worst
        }
    }
    foreach {label side} {setup_tns_ps max hold_tns_ps min} {
        with_output_to_variable text { report_tns -$side -digits 1 }
        dict set figures $label [lindex [string trim $text] end]
    }
    return $figures
}

proc write_slack {file} {
    set out [open $file w]
    dict for {label value} [corner_slack] { puts $out [format "%-22s %10s" $label $value] }
    close $out
    puts [exec cat $file]
}
