# ============================================================================
# gray_report.tcl   Gray pointer buses and bounded crossings, flat
# ============================================================================

source flow/common/kit.tcl
set_thread_count 4

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner         [env_or REPORT_CORNER ""]
set mode           [env_or REPORT_MODE func]
set top_cell       [env_or REPORT_TOP sre_top]
set partition_cell [env_or REPORT_PARTITION sre_lane]
set results_file   [env_or REPORT_RESULTS ""]

# ---------------------------------------------------------------------------
# Limits (ps)
# ---------------------------------------------------------------------------
set gray_skew_limit [env_or GRAY_SKEW_LIMIT_PS 100]
set gray_bit_limit  [env_or GRAY_BIT_LIMIT_PS 470]

# A path whose required time lies further than this from its bound is not
# under the bound's exception.
set exception_window 100

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# Gray buses: pointer register and first synchronizer flop, named as in the
# elastic buffer, with the clock that launches and the clock that captures.
set gray_buses {
    write_pointer rx core u_elastic.wr_gray_q* u_elastic.g_sync_wr_gray*.u_sync.first_q*
    read_pointer  core rx u_elastic.rd_gray_q* u_elastic.g_sync_rd_gray*.u_sync.first_q*
}

# Other bounded crossings of a partition: sources, ends and the text that
# finds their set_max_delay in the partition's constraints.
set lane_crossings {
    reset_request_write {cells u_elastic.wr_request_q*}      {pins u_elastic.u_sync_wr_request.first_q*/D} u_elastic.wr_request_q*
    reset_acknowledge   {cells u_elastic.wr_ack_q*}          {pins u_elastic.u_sync_wr_ack.first_q*/D}     u_elastic.wr_ack_q*
    reset_request_read  {cells u_elastic.rd_request_q*}      {pins u_elastic.u_sync_rd_request.first_q*/D} u_elastic.rd_request_q*
    dropping_state      {cells u_deskew.dropping_q*}         {pins u_elastic.u_sync_dropping.first_q*/D}   u_deskew.dropping_q*
    block_lock          {cells u_rx_align.locked_q*}         {pins u_elastic.u_sync_locked.first_q*/D}     u_rx_align.locked_q*
    idle_delete_toggle  {cells u_elastic.delete_toggle_q*}   {pins u_elastic.u_sync_delete.first_q*/D}     u_elastic.delete_toggle_q*
    overflow_toggle     {cells u_elastic.overflow_toggle_q*} {pins u_elastic.u_sync_overflow.first_q*/D}   u_elastic.overflow_toggle_q*
    fifo_words          {cells u_elastic.memory*}
                        {cells {u_elastic.rd_payload* u_elastic.rd_is_data* u_elastic.rd_is_marker* u_elastic.rd_valid*}}
                        u_elastic.memory*
    lane_reset          {port rx_rst_n}                      {all}                                         {get_ports rx_rst_n}
}

# Partition ports fed from a top port named after the lane
set lane_ports {rx_rst_n rx_rst_n_%s}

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
    puts [format "%-4s  %-8s %-20s %-10s %12s  %s %6s  %s" $verdict $scope $item $figure $shown \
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
set sdc_files           [env_or REPORT_SDC ""]
set top_netlist         [env_or REPORT_TOP_NETLIST ""]
set top_spef            [env_or REPORT_TOP_SPEF ""]
set partition_netlist   [env_or REPORT_PARTITION_NETLIST ""]
set partition_spef      [env_or REPORT_PARTITION_SPEF ""]
set partition_sdc_files [env_or REPORT_PARTITION_SDC ""]

if {$corner ni $kit_corners} { result input REPORT_CORNER given min "" 0 1 "'$corner' is none of $kit_corners" }
foreach limit {gray_skew_limit gray_bit_limit} {
    if {![string is double -strict [set $limit]]} { result input $limit number min "" 0 1 "'[set $limit]' is no number" }
}
foreach {name files} [list REPORT_SDC $sdc_files REPORT_TOP_NETLIST $top_netlist REPORT_TOP_SPEF $top_spef \
                          REPORT_PARTITION_NETLIST $partition_netlist REPORT_PARTITION_SPEF $partition_spef \
                          REPORT_PARTITION_SDC $partition_sdc_files] {
    if {![llength $files]} { result input $name given min "" 0 1 "not given" }
    foreach file $files {
        if {![file readable $file]} { result input $name readable min "" 0 1 "missing: $file" }
    }
}
if {$failed} { finish }

puts "gray report: $top_cell with every $partition_cell linked flat, $mode mode at $corner, times in ps"

# ---------------------------------------------------------------------------
# Views, netlists and parasitics
# ---------------------------------------------------------------------------
define_corners $corner
foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_liberty -corner $corner $kit_lib_dir/$sram.lib
}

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

# The constraints' helper measures port budgets from the built tree only
# once this mark is set, so it is set before they are read.
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Partition exceptions
# ---------------------------------------------------------------------------
# The crossings are bounded by the partition's own constraints, which the
# top's do not repeat, so each exception is applied in every instance with
# its object names taken below the instance. A partition port that comes
# straight from a lane's top port is replaced by that port, so the lane
# reset is bounded from the top's pin, which is stricter than from the
# partition's.
namespace eval partition_scope {
    variable prefix ""
    variable lane ""
    proc scoped {command patterns} {
        variable prefix
        $command [lmap pattern $patterns { string cat $prefix $pattern }]
    }
    proc get_cells {patterns} { scoped ::get_cells $patterns }
    proc get_pins  {patterns} { scoped ::get_pins  $patterns }
    proc get_nets  {patterns} { scoped ::get_nets  $patterns }
    proc get_ports {patterns} {
        variable lane
        set ports {}
        foreach pattern $patterns {
            if {![dict exists $::lane_ports $pattern]} { error "names the partition's port $pattern" }
            lappend ports [::get_ports [format [dict get $::lane_ports $pattern] $lane]]
        }
        return $ports
    }
}

proc path_exceptions {file} {
    set in [open $file]
    set text [string map {"\\\n" " "} [read $in]]
    close $in
    set commands {}
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        set command [string trim $command]
        if {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $command]} {
            lappend commands $command
        }
        set command ""
    }
    return $commands
}

proc lane_number {partition} {
    if {![regexp {(\d+)$} $partition -> number]} { return "" }
    return $number
}

set exceptions {}
foreach file $partition_sdc_files { lappend exceptions {*}[path_exceptions $file] }
set left_out {}
foreach partition $partitions {
    set partition_scope::prefix $partition/
    set partition_scope::lane [lane_number $partition]
    foreach command $exceptions {
        if {[catch { namespace eval partition_scope $command } message]} {
            dict set left_out $command $message
        }
    }
}
puts "partition exceptions: [llength $exceptions] from [join $partition_sdc_files { }] in each of [llength $partitions] instances"
dict for {command message} $left_out { puts "  left out, as it $message: $command" }

set unused [find_timing_paths -path_delay max -group_path_count 1]

# ---------------------------------------------------------------------------
# Measures
# ---------------------------------------------------------------------------
proc late_arrival {pin edges} {
    set worst ""
    foreach edge $edges {
        set value [get_property $pin arrival_max_$edge]
        if {![string is double -strict $value] || abs($value) > 1e9} continue
        if {$worst eq "" || $value > $worst} { set worst $value }
    }
    return $worst
}

proc pin_of {cell pin_name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_name $pin] eq $pin_name} { return $pin }
    }
    return ""
}

proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

proc has_prefix {name prefix} {
    string equal -length [string length $prefix] $name $prefix
}

# Bound of the set_max_delay whose text holds the key, or "" if none does
proc exception_bound {commands key} {
    set bound ""
    foreach command $commands {
        if {[string first $key $command] < 0} continue
        if {![regexp {^set_max_delay\s+(\S+)} $command -> value]} continue
        set value [namespace eval :: [list subst $value]]
        if {$bound eq "" || $value < $bound} { set bound $value }
    }
    return $bound
}

# Delay of a path end from the launching clock pin, or from time zero at a
# port, so clock latency counts on neither side.
proc path_delay {end} {
    set points [get_property $end points]
    set first [get_property [lindex $points 0] pin]
    set arrival [get_property [lindex $points end] arrival]
    if {[get_property $first is_register_clock]} {
        set arrival [expr {$arrival - [get_property [lindex $points 0] arrival]}]
    }
    return $arrival
}

proc worst_ends {from to count} {
    set options [list -path_delay max -group_path_count $count -endpoint_path_count 1]
    if {$from ne ""} { lappend options -from $from }
    if {$to ne ""} { lappend options -to $to }
    find_timing_paths {*}$options
}

proc end_names {end} {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    return "$start -> $finish"
}

# ---------------------------------------------------------------------------
# Gray pointer buses
# ---------------------------------------------------------------------------
# Delay runs from the pointer register's clock pin to the first synchronizer
# flop's D, late. Skew is the spread over the bits of that arrival less the
# capturing flop's own clock arrival.
foreach partition $partitions {
    set prefix $partition/
    foreach {bus launch capture source_pattern target_pattern} $gray_buses {
        set bound [exception_bound $exceptions $source_pattern]
        if {$bound eq ""} {
            result $partition $bus skew max "" $gray_skew_limit $gray_skew_limit "no set_max_delay in the partition's constraints names $source_pattern"
            result $partition $bus worst_bit max "" $gray_bit_limit $gray_bit_limit "no set_max_delay in the partition's constraints names $source_pattern"
            continue
        }
        set delays {}
        set relative {}
        set slacks {}
        set faults {}
        set width [llength [get_cells -quiet $prefix$source_pattern]]
        foreach target [get_cells -quiet $prefix$target_pattern] {
            set data_pin [pin_of $target D]
            set sources [expr {$data_pin eq "" ? {} : [get_fanin -to $data_pin -startpoints_only -only_cells]}]
            set source [lindex $sources 0]
            set source_name [get_full_name $source]
            if {[llength $sources] != 1 || ![has_prefix $source_name $prefix] ||
                ![string match $source_pattern [string range $source_name [string length $prefix] end]]} {
                lappend faults "[get_full_name $target] is not fed by one pointer register alone"
                continue
            }
            set arrival       [late_arrival $data_pin {rise fall}]
            set launch_clock  [late_arrival [clock_pin_of $source] {rise}]
            set capture_clock [late_arrival [clock_pin_of $target] {rise}]
            set end [lindex [worst_ends $source $data_pin 1] 0]
            if {$arrival eq "" || $launch_clock eq "" || $capture_clock eq "" || $end eq ""} {
                lappend faults "[get_full_name $target] has no arrival or no timed path"
                continue
            }
            if {abs([get_property $end required] - $bound) > $exception_window} {
                lappend faults "[get_full_name $target] is not under the constraints' bound of $bound ps"
            }
            lappend delays [expr {$arrival - $launch_clock}]
            lappend relative [expr {$arrival - $capture_clock}]
            lappend slacks [get_property $end slack]
        }
        set note "[llength $delays] of $width bits"
        if {[llength $faults] || $width < 2 || [llength $delays] != $width} {
            set fault [expr {[llength $faults] ? [lindex $faults 0] : "bits missing"}]
            result $partition $bus skew max "" $gray_skew_limit $gray_skew_limit "$note, $fault"
            result $partition $bus worst_bit max "" $gray_bit_limit $gray_bit_limit "$note, $fault"
            continue
        }
        set sorted [lsort -real $relative]
        set bits [join [lmap delay $delays { format %.0f $delay }] " "]
        result $partition $bus skew max [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
            $gray_skew_limit $gray_skew_limit "$launch to $capture, at the synchronizer"
        result $partition $bus worst_bit max [tcl::mathfunc::max {*}$delays] $gray_bit_limit $gray_bit_limit \
            [format "bits 0 to %d: %s, least slack %.1f to the constraints' %g" [expr {$width - 1}] $bits \
                [tcl::mathfunc::min {*}$slacks] $bound]
    }
}

# ---------------------------------------------------------------------------
# Ungated pointer registers
# ---------------------------------------------------------------------------
# The pointer registers and the first synchronizer flops hang on the ungated
# clocks, so that no clock gate adds its delay to one bit of a bus. Each
# partition's clocks are walked from its pins through buffers, inverters and
# clock gates, and every register clock pin reached is marked 1 if a gate
# lies above it.
proc clock_pins_below {root_net} {
    set reached {}
    set queue [list [list $root_net 0]]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        lassign [lindex $queue $next] net gated
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin is_register_clock]} {
                dict set reached [get_full_name $pin] $gated
                continue
            }
            if {[get_property $cell is_clock_gate]} {
                set below 1
            } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set below $gated
            } else {
                continue
            }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net ne ""} { lappend queue [list $output_net $below] }
            }
        }
    }
    return $reached
}

foreach partition $partitions {
    set clock_pins {}
    foreach port {core_clk rx_clk} {
        set net [get_nets -quiet $partition/$port]
        if {$net ne ""} { set clock_pins [dict merge $clock_pins [clock_pins_below $net]] }
    }
    foreach {bus launch capture source_pattern target_pattern} $gray_buses {
        set registers [get_cells -quiet [list $partition/$source_pattern $partition/$target_pattern]]
        set gated {}
        set unreached {}
        foreach register $registers {
            set pin [clock_pin_of $register]
            set name [expr {$pin eq "" ? "" : [get_full_name $pin]}]
            if {$name eq "" || ![dict exists $clock_pins $name]} {
                lappend unreached [get_full_name $register]
            } elseif {[dict get $clock_pins $name]} {
                lappend gated [get_full_name $register]
            }
        }
        if {![llength $registers] || [llength $unreached]} {
            set fault [expr {[llength $unreached] ? "[lindex $unreached 0] is not reached from the partition's clock pins" : "no register matches"}]
            result $partition $bus gated_registers max "" 0 1 $fault
        } elseif {[llength $gated]} {
            result $partition $bus gated_registers max [llength $gated] 0 1 "such as [lindex $gated 0]"
        } else {
            result $partition $bus gated_registers max 0 0 1 \
                "[llength $registers] pointer and first synchronizer registers, all on the ungated clock"
        }
    }
}

# ---------------------------------------------------------------------------
# Other bounded crossings
# ---------------------------------------------------------------------------
# The worst path by slack under each crossing's bound, and the longest
# delay among the worst paths to its ends.
proc crossing_result {scope item from to bound} {
    set ends [worst_ends $from $to 200]
    if {![llength $ends]} {
        result $scope $item worst_path max "" $bound $bound "no timed path"
        return
    }
    set longest ""
    set least ""
    foreach end $ends {
        set delay [path_delay $end]
        if {$longest eq "" || $delay > [lindex $longest 0]} { set longest [list $delay $end] }
        if {$least eq "" || [get_property $end slack] < [get_property $least slack]} { set least $end }
    }
    lassign $longest delay end
    foreach bounded $ends {
        if {abs([get_property $bounded required] - $bound) > $::exception_window} {
            result $scope $item worst_path max "" $bound $bound "[end_names $bounded] is not under the bound"
            return
        }
    }
    set count [llength $ends]
    result $scope $item worst_path max $delay $bound $bound \
        [format "%s, %d end%s, least slack %.1f" [end_names $end] $count [expr {$count == 1 ? "" : "s"}] \
            [get_property $least slack]]
}

foreach partition $partitions {
    set prefix $partition/
    set lane [lane_number $partition]
    foreach {item source target key} $lane_crossings {
        set bound [exception_bound $exceptions $key]
        if {$bound eq ""} {
            result $partition $item worst_path max "" 0 1 "no set_max_delay in the partition's constraints names $key"
            continue
        }
        lassign $source kind pattern
        if {$kind eq "port"} {
            set from [get_ports -quiet [format [dict get $lane_ports $pattern] $lane]]
        } else {
            set from [get_cells -quiet [lmap name $pattern { string cat $prefix $name }]]
        }
        lassign $target kind pattern
        switch $kind {
            pins    { set to [get_pins -quiet [lmap name $pattern { string cat $prefix $name }]] }
            cells   { set to [get_cells -quiet [lmap name $pattern { string cat $prefix $name }]] }
            default { set to "" }
        }
        if {![llength $from] || ($kind ne "all" && ![llength $to])} {
            result $partition $item worst_path max "" $bound $bound "sources or ends match nothing"
            continue
        }
        crossing_result $partition $item $from $to $bound
    }
}

# Every bound in the partition's constraints must be reported above
set keys [concat [lmap {bus launch capture source target} $gray_buses { set source }] \
                 [lmap {item source target key} $lane_crossings { set key }]]
set unreported {}
foreach command $exceptions {
    if {![string match set_max_delay* $command]} continue
    set covered 0
    foreach key $keys {
        if {[string first $key $command] >= 0} { set covered 1 }
    }
    if {!$covered} { lappend unreported $command }
}
result $partition_cell constraints unreported max [llength $unreported] 0 1 \
    [expr {[llength $unreported] ? "such as: [lindex $unreported 0]" : "every set_max_delay of the partition is reported"}]

# Core reset into the top's synchronizer, bounded to one core_clk period
set core_reset [get_ports -quiet core_rst_n]
set core_clock [get_clocks -quiet core_clk]
if {![llength $core_reset] || ![llength $core_clock]} {
    result $top_cell core_reset worst_path max "" 0 1 "no core_rst_n port or no core_clk clock"
} else {
    crossing_result $top_cell core_reset $core_reset "" [get_property $core_clock period]
}

finish
