# ============================================================================
# flat_timing.tcl   Setup and hold flat across the partitions
# ============================================================================

source flow/common/kit.tcl
set_thread_count 4

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner         [env_or FLAT_CORNER ""]
set mode           [env_or FLAT_MODE ""]
set top_cell       [env_or FLAT_TOP sre_top]
set partition_cell [env_or FLAT_PARTITION sre_lane]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
set results {}
set passed  0
set failed  0

proc record {verdict kind value name note} {
    global results passed failed corner mode
    lappend results [string trimright [format "%-4s  %-5s %-2s %-5s  %12s  %-22s %s" $verdict $kind $corner $mode $value $name $note]]
    if {$verdict eq "PASS"} { incr passed } else { incr failed }
}

proc slack_result {kind name slack {note ""}} {
    if {$slack eq ""} {
        record FAIL $kind "not measured" $name $note
        return
    }
    record [expr {$slack >= 0 ? "PASS" : "FAIL"}] $kind [format "%+.1f ps" $slack] $name $note
}

proc count_result {kind name count {note ""}} {
    record [expr {$count == 0 ? "PASS" : "FAIL"}] $kind $count $name $note
}

proc finish {} {
    global results passed failed
    puts ""
    puts [join $results "\n"]
    puts "$passed passed, $failed failed"
    if {$failed || !$passed} { exit 1 }
    exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set sdc_files           [env_or FLAT_SDC ""]
set top_netlist         [env_or FLAT_TOP_NETLIST ""]
set top_spef            [env_or FLAT_TOP_SPEF ""]
set partition_netlist   [env_or FLAT_PARTITION_NETLIST ""]
set partition_spef      [env_or FLAT_PARTITION_SPEF ""]
set partition_sdc_files [env_or FLAT_PARTITION_SDC ""]

if {$corner ni $kit_corners} { record FAIL input "no corner" FLAT_CORNER "'$corner' is none of $kit_corners" }
if {$mode eq ""} { record FAIL input "no mode" FLAT_MODE "" }
foreach {name files} [list FLAT_SDC $sdc_files FLAT_TOP_NETLIST $top_netlist FLAT_TOP_SPEF $top_spef \
                          FLAT_PARTITION_NETLIST $partition_netlist FLAT_PARTITION_SPEF $partition_spef \
                          FLAT_PARTITION_SDC $partition_sdc_files] {
    if {![llength $files] && $name ne "FLAT_PARTITION_SDC"} { record FAIL input "not given" $name "" }
    foreach file $files {
        if {![file readable $file]} { record FAIL input "missing" $name $file }
    }
}
if {$failed} { finish }

puts "flat timing: $top_cell with every $partition_cell linked flat, $mode mode at $corner, times in ps"

# ---------------------------------------------------------------------------
# Views and netlists
# ---------------------------------------------------------------------------
# One corner a session. The SRAMs have one typical view, which the
# constraints derate at every corner.
define_corners $corner
foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_liberty -corner $corner $kit_lib_dir/$sram.lib
}

read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier $top_cell

set partitions [get_cells -quiet -filter "ref_name == $partition_cell" *]
if {![llength $partitions]} {
    record FAIL input "no instance" $partition_cell "the top holds no instance of it"
    finish
}
set prefixes [lmap instance $partitions { string cat [get_full_name $instance] / }]
puts "partitions: [join [lmap instance $partitions { get_full_name $instance }] { }]"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
read_spef $top_spef
foreach instance $partitions { read_spef -path [get_full_name $instance] $partition_spef }

# A driver without parasitics counts only where its net has a load. The
# extraction leaves out nets that the driver alone is on (unused full adder
# carries, SRAM outputs that nothing reads), so those are listed apart.
proc net_loads {driver_name} {
    set object [get_pins -quiet $driver_name]
    if {$object eq ""} { set object [get_ports -quiet $driver_name] }
    if {$object eq ""} { return -1 }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} { return 0 }
    with_output_to_variable text { report_net [get_full_name $net] }
    if {![regexp {Number of loads:\s*(\d+)} $text -> loads]} { return -1 }
    return $loads
}

# Drivers without parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section ""
set loaded {}
set dangling 0
foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial ne "" ? "partial" : "none"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    if {$section eq "none" && [net_loads $name] == 0} {
        incr dangling
        continue
    }
    lappend loaded "$name ($section)"
}
if {[llength $loaded]} { puts "drivers of loaded nets without parasitics:\n  [join [lrange $loaded 0 49] "\n  "]" }
count_result nets "unannotated" [llength $loaded] "drivers of loaded nets without full parasitics; $dangling more drive no load"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers. In
# this tool the helper that the constraints source measures it only once
# the tree is marked as built, and gives a bare clock edge otherwise, so the
# mark is set first and the parasitics are read before it measures.
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]

# Reference register of each clock
set unreferenced {}
foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        lappend unreferenced [get_name $clock]
        continue
    }
    puts [format "port budgets of %-10s from %s" [get_name $clock] [get_full_name [lindex $words $at+1]]]
}
count_result ports "budgets_from_edge" [llength $unreferenced] \
    "of [llength [all_clocks]] clocks [join $unreferenced { }]"

# The partition's crossings between its rx clock and core_clk sit inside
# the partition's view when the top is timed alone. Flat, the top's
# constraints would time them as synchronous paths, so the partition's own
# path exceptions are applied to every instance, with their object names
# taken below the instance. Port names of the partition are internal pins
# flat, so an exception that names one is left out and listed.
namespace eval partition_scope {
    variable prefix ""
    proc scoped {command patterns} {
        variable prefix
        $command [lmap pattern $patterns { string cat $prefix $pattern }]
    }
    proc get_cells {patterns} { scoped ::get_cells $patterns }
    proc get_pins  {patterns} { scoped ::get_pins  $patterns }
    proc get_nets  {patterns} { scoped ::get_nets  $patterns }
    proc get_ports {patterns} { error "names the partition's ports $patterns" }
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

set exceptions {}
foreach file $partition_sdc_files { lappend exceptions {*}[path_exceptions $file] }
set left_out {}
foreach prefix $prefixes {
    set partition_scope::prefix $prefix
    foreach command $exceptions {
        if {[catch { namespace eval partition_scope $command } message]} {
            dict set left_out $command $message
        }
    }
}
if {[llength $partition_sdc_files]} {
    puts "partition exceptions: [llength $exceptions] from [join $partition_sdc_files { }] in each of [llength $prefixes] instances"
} else {
    puts "partition exceptions: none given"
}
dict for {command message} $left_out { puts "  left out, as it $message: $command" }

# ---------------------------------------------------------------------------
# Path classes
# ---------------------------------------------------------------------------
# Partition paths start or end at a register inside a partition, and
# boundary paths are those of them that start or end in the top. Top paths
# run between the top's registers, SRAMs and ports.
proc inside_partition {name} {
    foreach prefix $::prefixes {
        if {[string equal -length [string length $prefix] $name $prefix]} { return 1 }
    }
    return 0
}

set lane_registers {}
set top_registers  {}
foreach cell [all_registers -cells] {
    if {[inside_partition [get_full_name $cell]]} { lappend lane_registers $cell } else { lappend top_registers $cell }
}
set srams [get_cells -quiet -filter "is_memory == 1" *]
set top_starts [concat $top_registers $srams [all_inputs]]
set top_ends   [concat $top_registers $srams [all_outputs]]
puts "registers: [llength $lane_registers] in partitions, [llength $top_registers] in the top, [llength $srams] SRAMs"

set path_classes [list \
    partition_paths [list [list -from $lane_registers] [list -to $lane_registers]] \
    boundary_paths  [list [list -from $lane_registers -to $top_ends] [list -from $top_starts -to $lane_registers]] \
    top_paths       [list [list -from $top_starts -to $top_ends]]]

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
set path_fields {slew capacitance fanout input_pins nets}

proc worst_end {side filters} {
    set worst ""
    foreach filter $filters {
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$filter] {
            if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
        }
    }
    return $worst
}

proc end_note {end} {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    return "$start -> $finish"
}

proc report_end {title side end} {
    puts "\n$title"
    report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -format full_clock_expanded -fields $::path_fields -digits 1
}

proc path_groups {side} {
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 1 -format end -digits 1 }
    puts $text
    set groups {}
    foreach line [split $text "\n"] {
        if {[regexp {^\S+ group (.+)$} $line -> group]} { lappend groups [string trim $group] }
    }
    return $groups
}

foreach {kind side} {setup max hold min} {
    # Worst path of each group
    puts "\n=== $kind, worst path of each group"
    set groups [path_groups $side]
    set worst ""
    set figures {}
    foreach group $groups {
        set end [lindex [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1] 0]
        dict set figures $group $end
        if {$end eq ""} continue
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }

    if {$worst eq ""} {
        slack_result $kind worst "" "(no timed path)"
    } else {
        slack_result $kind worst [get_property $worst slack] [end_note $worst]
        report_end "=== $kind, worst path" $side $worst
    }

    foreach clock [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] {
        if {![dict exists $figures $clock]} { slack_result $kind $clock "" "(no path in this group)" }
    }
    foreach group [lsort -dictionary [dict keys $figures]] {
        set end [dict get $figures $group]
        set name [string map {" " _} $group]
        if {$end eq ""} {
            slack_result $kind $name "" "(listed by the report, but no path found in it)"
            continue
        }
        slack_result $kind $name [get_property $end slack] [get_full_name [get_property $end endpoint]]
    }

    # Worst path of each class
    foreach {name filters} $path_classes {
        set end [worst_end $side $filters]
        if {$end eq ""} {
            slack_result $kind $name "" "(no timed path)"
            continue
        }
        slack_result $kind $name [get_property $end slack] [end_note $end]
        report_end "=== $kind, worst of the $name" $side $end
    }

    # Failing endpoints
    set failing {}
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] < 0} { dict set failing [get_full_name [get_property $end endpoint]] 1 }
    }
    if {[dict size $failing]} { puts "failing $kind endpoints:\n  [join [lrange [dict keys $failing] 0 49] "\n  "]" }
    count_result $kind "failing_endpoints" [dict size $failing]
}

finish
