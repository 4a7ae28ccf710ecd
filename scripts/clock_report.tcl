# ============================================================================
# clock_report.tcl   Clock tree and Gray pointer bus figures
# ============================================================================

source flow/common/kit.tcl

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set level  [env_or CLOCK_LEVEL lane]
set corner [env_or CLOCK_CORNER SS]

# ---------------------------------------------------------------------------
# Limits (ps)
# ---------------------------------------------------------------------------
set core_skew_limit       100
set core_insertion_limit  595
set rx_skew_limit         80
set rx_insertion_limit    350
set gray_skew_limit       100
set gray_bit_limit        470

# ---------------------------------------------------------------------------
# Gray pointer buses
# ---------------------------------------------------------------------------
# Each bus: the pointer register and the first flop of its synchronizer, as
# the elastic buffer names them (write pointer into core_clk, read pointer
# into rx_clk).
set gray_buses {
    write_pointer u_elastic.wr_gray_q* u_elastic.g_sync_wr_gray*.u_sync.first_q*
    read_pointer  u_elastic.rd_gray_q* u_elastic.g_sync_rd_gray*.u_sync.first_q*
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# CLOCK_DEF reads a layout, CLOCK_NETLISTS links netlists flat (the top's
# first) under CLOCK_TOP. Without either, the design already loaded in the
# session is reported. CLOCK_SDC lists the functional constraints and
# CLOCK_LEFS any further LEF.
set srams {fakeram_256x128 fakeram7_64x256 fakeram7_128x64}
set loading [expr {[env_or CLOCK_DEF ""] ne "" || [env_or CLOCK_NETLISTS ""] ne ""}]
if {$loading} {
    define_corners $corner
    foreach file [kit_liberty $corner] { read_liberty -corner $corner $file }
    read_lef $kit_tech_lef
    foreach file $kit_cell_lefs { read_lef $file }
    if {$level eq "top"} {
        foreach sram $srams {
            read_liberty -corner $corner $kit_lib_dir/$sram.lib
            read_lef $kit_lef_dir/$sram.lef
        }
    }
    foreach file [env_or CLOCK_LEFS ""] { read_lef $file }

    if {[env_or CLOCK_DEF ""] ne ""} {
        read_def $::env(CLOCK_DEF)
    } else {
        foreach file $::env(CLOCK_NETLISTS) { read_verilog $file }
        link_design -hier $::env(CLOCK_TOP)
    }
    foreach file $::env(CLOCK_SDC) { read_sdc $file }
}

# ---------------------------------------------------------------------------
# Partitions and parasitics
# ---------------------------------------------------------------------------
# Partition instances are named by the path in front of their pointer
# registers. A lane on its own has the empty path.
set write_pattern [lindex $gray_buses 1]
set partitions {}
foreach cell [get_cells -quiet -hierarchical *$write_pattern] {
    set name [get_full_name $cell]
    lappend partitions [string range $name 0 [expr {[string first u_elastic. $name] - 1}]]
}
set partitions [lsort -unique $partitions]

# CLOCK_SPEF holds the level's parasitics, CLOCK_PARTITION_SPEF the
# partition's, read into every partition instance.
if {[env_or CLOCK_SPEF ""] ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ($::env(CLOCK_SPEF))"
    if {[env_or CLOCK_PARTITION_SPEF ""] ne ""} {
        foreach partition $partitions {
            read_spef -path [string trimright $partition /] $::env(CLOCK_PARTITION_SPEF)
        }
        append parasitics " and $::env(CLOCK_PARTITION_SPEF) in [llength $partitions] partitions"
    }
} elseif {[env_or CLOCK_DEF ""] ne ""} {
    source $kit_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} elseif {$loading} {
    set parasitics "none, so wires have no delay"
} else {
    set parasitics "as loaded"
}

set_propagated_clock [all_clocks]
set unused [find_timing_paths -path_delay max -group_path_count 1]

puts "clock report: $level at $corner, late arrivals in ps, parasitics $parasitics"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
set passed 0
set failed 0
proc result {name value limit {note ""}} {
    global passed failed
    if {$value eq ""} {
        puts [format "FAIL  %-38s not measured %s" $name $note]
        incr failed
        return
    }
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts [format "%-5s %-38s %8.1f ps  limit %4d ps  %s" $verdict $name $value $limit $note]
    if {$verdict eq "PASS"} { incr passed } else { incr failed }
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

proc has_prefix {name prefix} {
    string equal -length [string length $prefix] $name $prefix
}

proc pin_of {cell pin_name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_name $pin] eq $pin_name} { return $pin }
    }
    return ""
}

proc is_sram_pin {pin} {
    set cells [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    expr {[llength $cells] && [get_property [lindex $cells 0] is_memory]}
}

# Arrival where the clock enters a partition: at the last driver outside it
# on the way back from a sink, or at the port of a lane on its own. The way
# back leaves a partition through the module port that carries the net's own
# name, into the parent's net. It is found by that name because the pins of
# a net inside a module leave out the module's own ports, and the parent's
# net lists the ports of every module on it, so a port taken from there
# could lead into a sibling.
proc module_port {net} {
    foreach pin [get_pins -quiet [get_full_name $net]] {
        if {[get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} { return $pin }
    }
    return ""
}

proc entry_arrival {sink partition} {
    set pin $sink
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { return "" }
        set driver ""
        foreach other [get_pins -quiet -of_objects $net] {
            if {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"} { set driver $other }
        }
        set upper [module_port $net]
        if {$driver ne ""} {
            set cell [get_cells -of_objects $driver]
            if {![has_prefix [get_full_name $cell] $partition]} { return [late_arrival $driver {rise}] }
            set clock_input [pin_of $cell CLK]
            if {$clock_input eq ""} { set clock_input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0] }
            set pin $clock_input
        } elseif {$upper ne "" && [get_full_name $upper] ne [get_full_name $pin]} {
            set pin $upper
        } elseif {[llength [get_ports -quiet -of_objects $net]]} {
            return 0.0
        } else {
            return ""
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Skew is the spread of late arrivals over register clock pins. SRAM clock
# pins hang on an early branch for hold, so they count for insertion only.
# A sink that the clock does not reach, or that hangs on a port's or a
# partition pin's net with no tree cell driving it, leaves the figures
# unmeasured, because an unbuffered net shows no skew.
proc tree_figures {sinks origin} {
    set registers {}
    set all {}
    set driven {}
    foreach pin $sinks {
        set net [get_nets -quiet -of_objects $pin]
        set net_name [get_full_name $net]
        if {![dict exists $driven $net_name]} {
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            dict set driven $net_name [llength [lsearch -all -inline -not \
                [lmap driver $drivers { get_property $driver is_hierarchical }] 1]]
        }
        if {![dict get $driven $net_name]} { return [list "a sink on $net_name, which no tree cell drives"] }
        set arrival [late_arrival $pin {rise}]
        if {$arrival eq ""} { return [list "[get_full_name $pin] has no arrival"] }
        set latency [expr {$arrival - $origin}]
        lappend all $latency
        if {![is_sram_pin $pin]} { lappend registers $latency }
    }
    if {![llength $registers]} { return [list "no register sinks"] }
    set registers [lsort -real $registers]
    list "" [expr {[lindex $registers end] - [lindex $registers 0]}] [tcl::mathfunc::max {*}$all] [llength $all]
}

set figures [list "no core_clk clock"]
if {[llength [get_clocks -quiet core_clk]]} {
    set figures [tree_figures [all_registers -clock [get_clocks core_clk] -clock_pins] 0.0]
}
set scope [expr {$level eq "top" ? "flat" : "partition only"}]
set origin_name [expr {$level eq "top" ? "block pin" : "partition pin"}]
lassign $figures problem skew insertion count
if {$problem eq ""} {
    result "core_clk skew" $skew $core_skew_limit "$count sinks, $scope"
    result "core_clk insertion from $origin_name" $insertion $core_insertion_limit $scope
} else {
    result "core_clk skew" "" $core_skew_limit "($problem)"
    result "core_clk insertion from $origin_name" "" $core_insertion_limit "($problem)"
}

if {$level eq "top"} {
    set rx_clocks {}
    foreach clock [get_clocks -quiet rx_clk_*] { lappend rx_clocks [get_name $clock] }
} else {
    set rx_clocks [get_name [get_clocks -quiet rx_clk]]
}
if {![llength $rx_clocks]} { result "rx_clk" "" $rx_skew_limit "(no rx clock defined)" }
foreach clock [lsort -dictionary $rx_clocks] {
    set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
    set partition ""
    if {$level eq "top"} {
        regexp {(\d+)$} $clock -> lane
        set partition [lsearch -inline -regexp $partitions "(^|\[^0-9\])${lane}/\$"]
        if {$partition eq ""} {
            result "$clock skew" "" $rx_skew_limit "(no partition for this lane)"
            result "$clock insertion from partition pin" "" $rx_insertion_limit "(no partition for this lane)"
            continue
        }
    }
    set origin [expr {[llength $sinks] ? [entry_arrival [lindex $sinks 0] $partition] : ""}]
    set figures [list "no sinks, or no way back to the partition pin"]
    if {$origin ne ""} { set figures [tree_figures $sinks $origin] }
    lassign $figures problem skew insertion count
    if {$problem eq ""} {
        result "$clock skew" $skew $rx_skew_limit "$count sinks"
        result "$clock insertion from partition pin" $insertion $rx_insertion_limit [format "entry at %.1f ps" $origin]
    } else {
        result "$clock skew" "" $rx_skew_limit "($problem)"
        result "$clock insertion from partition pin" "" $rx_insertion_limit "($problem)"
    }
}

# ---------------------------------------------------------------------------
# Gray pointer buses
# ---------------------------------------------------------------------------
# For each bit: delay from the pointer register's clock pin to the first
# synchronizer flop's D, and that arrival less the capture clock's arrival.
# The bus skew is the spread of the latter over the bits.
proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

if {![llength $partitions]} { result "gray buses" "" $gray_skew_limit "(no pointer registers match $write_pattern)" }
foreach partition $partitions {
    foreach {bus source_pattern target_pattern} $gray_buses {
        set name "[string trimright $partition /] $bus"
        set name [string trim $name]
        set relative {}
        set delays {}
        set faults {}
        set width [llength [get_cells -quiet $partition$source_pattern]]
        foreach target [get_cells -quiet $partition$target_pattern] {
            set data_pin [pin_of $target D]
            set sources [expr {$data_pin eq "" ? {} : [get_fanin -to $data_pin -startpoints_only -only_cells]}]
            set source [lindex $sources 0]
            set source_name [get_full_name $source]
            if {[llength $sources] != 1 || ![has_prefix $source_name $partition] ||
                ![string match $source_pattern [string range $source_name [string length $partition] end]]} {
                lappend faults "[get_full_name $target] is not fed by one pointer register alone"
                continue
            }
            set arrival [late_arrival $data_pin {rise fall}]
            set launch  [late_arrival [clock_pin_of $source] {rise}]
            set capture [late_arrival [clock_pin_of $target] {rise}]
            if {$arrival eq "" || $launch eq "" || $capture eq ""} {
                lappend faults "[get_full_name $target] has no arrival"
                continue
            }
            lappend delays [expr {$arrival - $launch}]
            lappend relative [expr {$arrival - $capture}]
        }
        if {[llength $faults] || $width < 2 || [llength $delays] != $width} {
            result "$name skew" "" $gray_skew_limit "([llength $delays] of $width bits) [lindex $faults 0]"
            result "$name worst bit" "" $gray_bit_limit ""
            continue
        }
        set relative [lsort -real $relative]
        result "$name skew" [expr {[lindex $relative end] - [lindex $relative 0]}] $gray_skew_limit
        result "$name worst bit" [tcl::mathfunc::max {*}$delays] $gray_bit_limit \
            "bits [join [lmap delay $delays { format %.0f $delay }] { }]"
    }
}

puts "$passed passed, $failed failed"
if {$failed || !$passed} { exit 1 }
