# ============================================================================
# cts.tcl   Top clock tree, SRAM branch and hold repair
# ============================================================================

source flow/sre_top/setup.tcl

read_db $top_build/2_place.odb
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Insertion of a partition's own tree at one of its clock pins: the least
# that its model gives.
proc model_insertion {lib_file pin_name} {
    set in [open $lib_file]
    set text [read $in]
    close $in
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} { set start [string first "pin($pin_name)" $text] }
    if {$start < 0} { error "$lib_file has no pin $pin_name" }
    set text [string range $text $start end]
    if {![regexp {min_clock_tree_path;[^(]*\([^)]*\)[^(]*values\("([-0-9.]+),} $text -> value]} {
        error "$lib_file gives no clock tree of $pin_name"
    }
    return $value
}

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder puts SRAMs and partitions on one macro tree and clocks
# the SRAMs well before the registers, which costs hold buffers at every
# SRAM input. Their pins leave the clock net while the tree is built.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins { $iterm disconnect }
puts "sram clock pins taken off the tree: [llength $sram_clock_pins]"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------
# The builder counts each partition's own tree from its model, yet clocks the
# partitions' registers 50 to 100 ps ahead of the top's. A bound on skew
# keeps it from spending skew on data paths. The trees start at the clock
# sources, because a tree built on a named net leaves the nets behind the
# clock gates unbuffered and unbalanced.
set_cts_config -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -root_buf BUFx16f_ASAP7_75t_R -sink_clustering_size 24 -sink_clustering_max_diameter 40
clock_tree_synthesis -max_skew 60
save_stage 4_1_tree

# ---------------------------------------------------------------------------
# SRAM branch
# ---------------------------------------------------------------------------
# Each SRAM gets a buffer of its own, fed from the nearest tree net that
# arrives 100 ps ahead of the registers' mean, so the SRAM is clocked a
# little early and its 50 ps hold needs no chain of hold buffers. The tree
# then sees one small input in place of a 25 fF clock pin, which had slowed
# whole branches by up to 200 ps.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk $flow_slow_corner]
set branch_aim [expr {$register_mean - 100}]

set branch_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[[$output getNet] getSigType] ne "CLOCK"} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    if {abs($arrival - $branch_aim) > 35} continue
    lappend branch_nets [list [$output getNet] [$inst getLocation] $arrival]
}
if {![llength $branch_nets]} { error "no tree net arrives near $branch_aim ps for the SRAM branch" }
puts [format "sram branch: registers' mean arrival %.1f ps, %d tree nets near %.1f ps" \
    $register_mean [llength $branch_nets] $branch_aim]

set index 0
foreach iterm $sram_clock_pins {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + round(1.5 * $dbu) : [$box xMin] - round(1.5 * $dbu)}]
    set pin_y [expr {[$box yMax] - round(2.0 * $dbu)}]
    set best {}
    set best_distance 0
    foreach candidate $branch_nets {
        lassign [lindex $candidate 1] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $best] || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    lassign $best net location arrival
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] sram_clock_buffer_$index]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block sram_clock_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $iterm connect $branch
    incr index
    puts [format "  %-32s from %-28s at %6.1f ps, %6.1f um away" [$inst getName] [$net getName] $arrival \
        [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Port budgets from the built tree, repair and legal placement
# ---------------------------------------------------------------------------
# The constraints are read again so that the port budgets count from the
# tree's mean arrival.
read_constraints
set_propagated_clock [all_clocks]

# The rx clocks reach no register of the top, so the budget of rx_data_K
# counts here from the ideal edge, while sign-off, which reads the layout
# flat, counts it from the mean arrival at lane K's registers: the clock at
# the partition's rx_clk pin plus the partition's own tree. Without that
# reference, hold repair padded every rx_data input against a clock 50 to
# 90 ps later than the top sees.
set rx_tree [tcl::mathfunc::min {*}[lmap corner $flow_corners { model_insertion $lane_libs($corner) rx_clk }]]
foreach lane {0 1 2 3 4 5 6 7} {
    set_input_delay -clock rx_clk_$lane -reference_pin [get_pins u_lane$lane/rx_clk] -min $rx_tree \
        [get_ports rx_data_${lane}*]
}
puts [format "rx_data budgets from each partition's rx_clk pin, with %.1f ps of its tree" $rx_tree]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
save_stage 4_2_repair

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------
check_placement -verbose
check_supplies
check_macros $macro_masters
estimate_parasitics -placement

source flow/sre_top/reports.tcl
report_stage $top_build/4_cts
report_clock_latency -clock core_clk -include_internal_latency > $top_build/4_cts.clock.txt
report_clock_skew -clock core_clk -include_internal_latency >> $top_build/4_cts.clock.txt
report_clock_skew -hold -clock core_clk -include_internal_latency >> $top_build/4_cts.clock.txt
report_cts -out_file $top_build/4_cts.tree.txt
puts [exec cat $top_build/4_cts.clock.txt]
save_stage 4_cts
