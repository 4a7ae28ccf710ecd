# ============================================================================
# clock_tree_report.tcl   Clock trees and SRAM clocks, flat
# ============================================================================

source flow/common/kit.tcl
set_thread_count 4

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner         [env_or REPORT_CORNER ""]
set mode           [env_or REPORT_MODE ""]
set top_cell       [env_or REPORT_TOP sre_top]
set partition_cell [env_or REPORT_PARTITION sre_lane]
set results_file   [env_or REPORT_RESULTS ""]

# ---------------------------------------------------------------------------
# Limits (ps)
# ---------------------------------------------------------------------------
set core_skew_limit      [env_or CORE_SKEW_LIMIT_PS 100]
set core_insertion_limit [env_or CORE_INSERTION_LIMIT_PS 595]
set rx_skew_limit        [env_or RX_SKEW_LIMIT_PS 80]
set rx_insertion_limit   [env_or RX_INSERTION_LIMIT_PS 350]

# Sign-off holds register clock pins to 60 ps on ASAP7. It reads them at the
# typical corner, so at SS this limit is stricter than sign-off's.
set clock_pin_slew_limit [env_or CLOCK_PIN_SLEW_LIMIT_PS 60]

set srams {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
set results {}
set passed  0
set failed  0

# kind max: value at most limit; kind min: value at least limit. scale is
# what the margin is counted against when lines are ranked.
proc result {scope item figure kind value limit scale note} {
    global results passed failed corner mode
    set limit [format %g $limit]
    if {![string is double -strict $value]} {
        set verdict FAIL
        set shown "not measured"
        set value ""
    } else {
        set ok [expr {$kind eq "max" ? $value <= $limit : $value >= $limit}]
        set verdict [expr {$ok ? "PASS" : "FAIL"}]
        if {![string is integer -strict $value]} { set value [format %.1f $value] }
        set shown $value
    }
    if {$verdict eq "PASS"} { incr passed } else { incr failed }
    puts [format "%-4s  %-30s %-17s %-14s %12s  %s %6s  %s" $verdict $scope $item $figure $shown \
        $kind $limit $note]
    lappend results [join [list $scope $item $corner $mode $figure $kind $value $limit $scale $verdict $note] "\t"]
}

proc finish {} {
    global results passed failed results_file
    puts "$passed passed, $failed failed"
    if {$results_file ne ""} {
        set out [open $results_file w]
        puts $out [join {scope item corner mode figure kind value limit scale verdict note} "\t"]
        foreach line $results { puts $out $line }
        puts $out "# end $passed passed, $failed failed"
        close $out
    }
    if {$failed || !$passed} { exit 1 }
    exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set sdc_files         [env_or REPORT_SDC ""]
set top_netlist       [env_or REPORT_TOP_NETLIST ""]
set top_spef          [env_or REPORT_TOP_SPEF ""]
set partition_netlist [env_or REPORT_PARTITION_NETLIST ""]
set partition_spef    [env_or REPORT_PARTITION_SPEF ""]

if {$corner ni $kit_corners} { result input REPORT_CORNER given min "" 0 1 "'$corner' is none of $kit_corners" }
if {$mode eq ""} { result input REPORT_MODE given min "" 0 1 "not given" }
foreach limit {core_skew_limit core_insertion_limit rx_skew_limit rx_insertion_limit clock_pin_slew_limit} {
    if {![string is double -strict [set $limit]]} { result input $limit number min "" 0 1 "'[set $limit]' is no number" }
}
foreach {name files} [list REPORT_SDC $sdc_files REPORT_TOP_NETLIST $top_netlist REPORT_TOP_SPEF $top_spef \
                          REPORT_PARTITION_NETLIST $partition_netlist REPORT_PARTITION_SPEF $partition_spef] {
    if {![llength $files]} { result input $name given min "" 0 1 "not given" }
    foreach file $files {
        if {![file readable $file]} { result input $name readable min "" 0 1 "missing: $file" }
    }
}
if {$failed} { finish }

puts "clock tree report: $top_cell with every $partition_cell linked flat, $mode mode at $corner, times in ps"

# ---------------------------------------------------------------------------
# Views, netlists and parasitics
# ---------------------------------------------------------------------------
define_corners $corner
foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
foreach sram $srams { read_liberty -corner $corner $kit_lib_dir/$sram.lib }

read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier $top_cell

set partitions [lsort -dictionary [lmap instance [get_cells -quiet -filter "ref_name == $partition_cell" *] { get_full_name $instance }]]
if {![llength $partitions]} {
    result input $partition_cell instances min "" 0 1 "the top holds no instance of it"
    finish
}
puts "partitions: [join $partitions { }]"

read_spef $top_spef
foreach partition $partitions { read_spef -path $partition $partition_spef }

set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]
set unused [find_timing_paths -path_delay max -group_path_count 1]

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------
# The walk goes forward from a net through buffers and inverters to clock
# pins. A net's pins leave out those inside a partition, so a partition pin
# is followed to the net of the same name inside it.
proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_hierarchical]} {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {$inner ne ""} { lappend loads {*}[net_loads $inner] }
        } else {
            lappend loads $pin
        }
    }
    return $loads
}

# Gives a dict: sinks (pin, level, is SRAM), cells, nets, gates (clock pin,
# level, register sinks below it), and other loads that are none of these.
# A level counts the buffers and inverters above a pin. The walk passes
# through clock gates, which count as no level.
proc tree_walk {root_net} {
    set sinks {}
    set cells {}
    set nets [list $root_net]
    set others {}
    set gates {}
    set gate_sinks {}
    set queue [list [list $root_net 0 ""]]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        lassign [lindex $queue $next] net level gate
        foreach pin [net_loads $net] {
            set cell [get_cells -of_objects $pin]
            set step -1
            if {[get_property $pin is_register_clock]} {
                lappend sinks [list $pin $level [get_property $cell is_memory]]
                if {$gate ne ""} { dict incr gate_sinks $gate }
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend cells $cell
                set step 1
                set below $gate
            } elseif {[get_property $cell is_clock_gate]} {
                set below [get_full_name $pin]
                dict set gates $below [list $pin $level]
                dict set gate_sinks $below 0
                set step 0
            } else {
                lappend others $pin
            }
            if {$step < 0} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net eq ""} continue
                lappend nets $output_net
                lappend queue [list $output_net [expr {$level + $step}] $below]
            }
        }
    }
    set gate_list {}
    dict for {name gate} $gates {
        lappend gate_list [concat $gate [dict get $gate_sinks $name]]
    }
    dict create sinks $sinks cells $cells nets $nets others $others gates $gate_list
}

proc late_arrival {pin edges} {
    set worst ""
    foreach edge $edges {
        set value [get_property $pin arrival_max_$edge]
        if {![string is double -strict $value] || abs($value) > 1e9} continue
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return $worst
}

proc late_slew {pin} {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
    return $value
}

# Least margin to the Liberty transition limit over the tree's nets: pin,
# slew and limit, or "" where no pin has a limit.
proc tree_slew_limit {nets} {
    set worst ""
    foreach net $nets {
        with_output_to_variable text { report_check_types -max_slew -net $net -verbose -digits 1 }
        foreach {match pin limit slew} [regexp -all -inline {Pin (\S+) \S+\s*\nmax slew\s+([-\d.]+)\s*\nslew\s+([-\d.]+)} $text] {
            if {$worst eq "" || $limit - $slew < [lindex $worst 2] - [lindex $worst 1]} {
                set worst [list $pin $slew $limit]
            }
        }
    }
    return $worst
}

# ---------------------------------------------------------------------------
# Tree figures
# ---------------------------------------------------------------------------
# Least slack of the paths that the options select, or "" where none is timed
proc worst_slack {side options} {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options] 0]
    if {$end eq ""} { return "" }
    return [get_property $end slack]
}

# Insertion is the late rising arrival at a register clock pin less the
# arrival at the origin, skew the spread of insertion over the registers.
# SRAM clock pins hang on their own early branch and are reported apart.
proc tree_report {clock root_net origin origin_name skew_limit insertion_limit} {
    global clock_pin_slew_limit
    set walk [tree_walk $root_net]
    set expected {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] { dict set expected [get_full_name $pin] 1 }

    set registers {}
    set levels {}
    set reached {}
    set clock_pin_slew {0 ""}
    set faults {}
    foreach sink [dict get $walk sinks] {
        lassign $sink pin level is_sram
        set name [get_full_name $pin]
        dict set reached $name 1
        if {![dict exists $expected $name]} { lappend faults "$name is on the tree but not clocked by $clock" }
        lappend levels $level
        set slew [late_slew $pin]
        if {$slew eq ""} { lappend faults "$name has no slew" } elseif {$slew > [lindex $clock_pin_slew 0]} {
            set clock_pin_slew [list $slew $name]
        }
        if {$is_sram} continue
        set arrival [late_arrival $pin {rise}]
        if {$arrival eq ""} {
            lappend faults "$name has no arrival"
            continue
        }
        lappend registers [list [expr {$arrival - $origin}] $name]
    }
    set missing [lmap name [dict keys $expected] { if {[dict exists $reached $name]} continue; set name }]
    if {[llength $missing]} { lappend faults "[llength $missing] of [dict size $expected] clock pins not reached from $origin_name, such as [lindex $missing 0]" }

    set sink_count [llength [dict get $walk sinks]]
    set cell_count [llength [lsort -unique [lmap cell [dict get $walk cells] { get_full_name $cell }]]]
    set gate_count [llength [dict get $walk gates]]
    set others [llength [dict get $walk others]]
    set fault [expr {[llength $faults] ? [lindex $faults 0] : ""}]

    # Each clock gate: its level, the registers below it, and the setup and
    # hold slack of its enable latch, judged by the lesser of the two
    set gates [lmap gate [dict get $walk gates] { list [get_full_name [lindex $gate 0]] {*}$gate }]
    foreach gate [lsort -dictionary -index 0 $gates] {
        lassign $gate pin_name pin level gated
        set cell [get_cells -of_objects $pin]
        set enables [get_pins -of_objects $cell -filter "direction == input"]
        set enables [lmap enable $enables { if {[get_full_name $enable] eq $pin_name} continue; set enable }]
        set setup [worst_slack max [list -to $enables]]
        set hold  [worst_slack min [list -to $enables]]
        set gate_name [get_full_name $cell]
        if {$setup eq "" || $hold eq ""} {
            result $clock tree gate_enable min "" 0 1 "$gate_name: level $level, $gated registers, no timed enable"
            continue
        }
        result $clock tree gate_enable min [expr {min($setup, $hold)}] 0 1 \
            [format "%s: level %d, %d registers, setup %+.1f, hold %+.1f" $gate_name $level $gated $setup $hold]
    }

    if {$fault ne "" || ![llength $registers]} {
        if {$fault eq ""} { set fault "no register sinks" }
        foreach {figure kind limit} [list skew max $skew_limit insertion max $insertion_limit \
                                         levels min 1 clock_pin_slew max $clock_pin_slew_limit tree_pin_slew max 0] {
            result $clock tree $figure $kind "" $limit $limit $fault
        }
        return
    }

    set registers [lsort -real -index 0 $registers]
    lassign [lindex $registers 0] least least_name
    lassign [lindex $registers end] most most_name
    result $clock tree skew max [expr {$most - $least}] $skew_limit $skew_limit \
        "[llength $registers] registers, $most_name latest"
    result $clock tree insertion max $most $insertion_limit $insertion_limit \
        [format "least %.1f at %s, from %s at %.1f" $least $least_name $origin_name $origin]
    set levels [lsort -integer $levels]
    result $clock tree levels min [lindex $levels 0] 1 1 \
        "least [lindex $levels 0], most [lindex $levels end], $cell_count buffers and inverters, $gate_count clock gates, $sink_count sinks, $others other loads"
    lassign $clock_pin_slew slew name
    result $clock tree clock_pin_slew max $slew $clock_pin_slew_limit $clock_pin_slew_limit "at $name"
    set worst [tree_slew_limit [dict get $walk nets]]
    if {$worst eq ""} {
        result $clock tree tree_pin_slew max "" 0 1 "no pin of the tree has a transition limit"
    } else {
        lassign $worst pin slew limit
        result $clock tree tree_pin_slew max $slew $limit $limit "at $pin, Liberty limit"
    }
}

# core_clk from the block pin, through the top's trunk into every partition
set core_port [get_ports -quiet core_clk]
if {![llength [get_clocks -quiet core_clk]] || ![llength $core_port]} {
    result core_clk tree skew max "" $core_skew_limit $core_skew_limit "no core_clk clock or port"
} else {
    tree_report core_clk [get_nets -of_objects $core_port] [late_arrival $core_port {rise}] "block pin" \
        $core_skew_limit $core_insertion_limit
}

# rx_clk_K from the partition pin of lane K
foreach partition $partitions {
    regexp {(\d+)$} $partition -> lane
    set clock rx_clk_$lane
    set pin [get_pins -quiet $partition/rx_clk]
    set net [get_nets -quiet $partition/rx_clk]
    if {![llength [get_clocks -quiet $clock]] || $pin eq "" || $net eq ""} {
        result $clock tree skew max "" $rx_skew_limit $rx_skew_limit "no $clock clock or no partition pin $partition/rx_clk"
        continue
    }
    set entry [late_arrival $pin {rise}]
    if {$entry eq ""} {
        result $clock tree skew max "" $rx_skew_limit $rx_skew_limit "no arrival at $partition/rx_clk"
        continue
    }
    tree_report $clock $net $entry "partition pin" $rx_skew_limit $rx_insertion_limit
}

# ---------------------------------------------------------------------------
# SRAM clocks
# ---------------------------------------------------------------------------
# Each SRAM's clock arrival against the registers that launch into it and
# those that capture from it. The early SRAM branch is sound where every
# path between them meets setup and hold, so the least slack is judged.
proc with_srams {count srams} {
    if {!$srams} { return "($count)" }
    return [format "(%d) and %d SRAM%s" $count $srams [expr {$srams == 1 ? "" : "s"}]]
}

proc arrival_range {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [late_arrival $pin {rise}]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} { return "" }
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]
}

set memories [lsort -dictionary [lmap cell [get_cells -quiet -hierarchical -filter "is_memory == 1" *] { get_full_name $cell }]]
if {![llength $memories]} { result srams clock inputs min "" 0 1 "no SRAM instance found" }
foreach memory $memories {
    set cell [get_cells $memory]
    set scope "$memory ([get_property $cell ref_name])"
    set clock_pin ""
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set clock_arrival [expr {$clock_pin eq "" ? "" : [late_arrival $clock_pin {rise}]}]
    if {$clock_arrival eq ""} {
        result $scope clock inputs min "" 0 1 "no clock pin, or no arrival at it"
        result $scope clock outputs min "" 0 1 "no clock pin, or no arrival at it"
        continue
    }

    # Launching registers, and other SRAMs apart
    set launch {}
    set feeding 0
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $start is_register_clock]} continue
        set owner [get_cells -of_objects $start]
        if {[get_full_name $owner] eq $memory} continue
        if {[get_property $owner is_memory]} {
            incr feeding
        } else {
            lappend launch $start
        }
    }
    set range [arrival_range $launch]
    set setup [worst_slack max [list -to $inputs]]
    set hold  [worst_slack min [list -to $inputs]]
    if {$range eq "" || $setup eq "" || $hold eq ""} {
        result $scope clock inputs min "" 0 1 "no launching register, or no timed path into the SRAM"
    } else {
        lassign $range low high count
        result $scope clock inputs min [expr {min($setup, $hold)}] 0 1 \
            [format "clock %.1f, launching registers %.1f to %.1f %s, setup %+.1f, hold %+.1f" \
                $clock_arrival $low $high [with_srams $count $feeding] $setup $hold]
    }

    # Capturing registers
    set capture {}
    set fed {}
    foreach end [get_fanout -from $outputs -endpoints_only] {
        set owner [get_cells -of_objects $end]
        if {[get_full_name $owner] eq $memory} continue
        if {[get_property $owner is_memory]} {
            dict set fed [get_full_name $owner] 1
            continue
        }
        foreach pin [get_pins -of_objects $owner] {
            if {[get_property $pin is_register_clock]} { lappend capture $pin }
        }
    }
    set range [arrival_range [lsort -unique $capture]]
    set setup [worst_slack max [list -from $clock_pin]]
    set hold  [worst_slack min [list -from $clock_pin]]
    if {$range eq "" || $setup eq "" || $hold eq ""} {
        result $scope clock outputs min "" 0 1 "no capturing register, or no timed path out of the SRAM"
    } else {
        lassign $range low high count
        result $scope clock outputs min [expr {min($setup, $hold)}] 0 1 \
            [format "clock %.1f, capturing registers %.1f to %.1f %s, setup %+.1f, hold %+.1f" \
                $clock_arrival $low $high [with_srams $count [dict size $fed]] $setup $hold]
    }
}

finish
