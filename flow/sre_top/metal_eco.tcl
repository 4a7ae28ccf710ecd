# ============================================================================
# metal_eco.tcl   Metal-only ECO on the spare cells of the routed top
# ============================================================================

source flow/sre_top/setup.tcl
source flow/sre_top/stage.tcl
set_thread_count 4

read_db $::env(ECO_START)
read_tree_constraints
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set eco_name metal_eco
if {[info exists ::env(ECO_NAME)]} { set eco_name $::env(ECO_NAME) }

# ---------------------------------------------------------------------------
# Layout before the change
# ---------------------------------------------------------------------------
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# Length and size of the wire's encoding: a net whose wire the router moved
# or rebuilt almost always differs in one of them.
proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return none }
    list [$wire getLength] [$wire length]
}

set before_cells {}
foreach inst [$block getInsts] { dict set before_cells [$inst getName] [cell_state $inst] }
set before_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set before_wires [$net getName] [wire_state $net] }
}
puts "start: [dict size $before_cells] cells, [dict size $before_wires] signal nets"

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# One edit a line, applied in order:
#   net NAME                  a new net
#   disconnect INST PIN       takes the pin off its net
#   connect INST PIN NET      puts a free pin on a net
# Names are as the database holds them, brackets escaped.
proc spare_name {name} { regexp {^spare_g[0-9]+_} $name }

# The database refuses to rewire a dont_touch cell (ODB-0370). dont_touch is
# cleared only on the spare cells and tie nets of the edits, and set again
# after routing, so that check_spares passes and no later repair resizes
# the spares in use. Any other dont_touch object in an edit stops the run.
set cleared {}
proc release {object kind name} {
    if {![$object isDoNotTouch]} return
    if {($kind eq "cell" && [spare_name $name]) || ($kind eq "net" && [regexp {^spare_g[0-9]+_tie_lo$} $name])} {
        $object setDoNotTouch 0
        lappend ::cleared $object
        return
    }
    error "$name is dont_touch and is not a spare $kind"
}

proc edit_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "no cell $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name" }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { error "$inst_name/$pin_name is a supply pin" }
    release $inst cell $inst_name
    return $iterm
}

set changed_nets {}
set edited_cells {}
set in [open $::env(ECO_EDITS)]
set line_number 0
foreach line [split [read $in] "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    set where "$::env(ECO_EDITS):$line_number"
    switch -- [lindex $words 0]:[llength $words] {
        net:2 {
            set name [lindex $words 1]
            if {[$block findNet $name] ne "NULL"} { error "$where: net $name already exists" }
            odb::dbNet_create $block $name
            dict set changed_nets $name 1
        }
        disconnect:3 {
            lassign $words - inst_name pin_name
            set iterm [edit_pin $inst_name $pin_name]
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "$where: $inst_name/$pin_name is on no net" }
            release $net net [$net getName]
            $iterm disconnect
            dict set changed_nets [$net getName] 1
            dict set edited_cells $inst_name 1
        }
        connect:4 {
            lassign $words - inst_name pin_name net_name
            set iterm [edit_pin $inst_name $pin_name]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { error "$where: no net $net_name" }
            if {[$iterm getNet] ne "NULL"} { error "$where: $inst_name/$pin_name is on [[$iterm getNet] getName]; disconnect it first" }
            release $net net $net_name
            $iterm connect $net
            dict set changed_nets $net_name 1
            dict set edited_cells $inst_name 1
        }
        default { error "$where: cannot read '$line'" }
    }
}
close $in
puts "edits: [dict size $edited_cells] cells rewired ([join [dict keys $edited_cells] {, }]),\
    [dict size $changed_nets] nets changed"

# Every changed net must have one driver and a load; a tie net may have lost
# all its loads.
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    set drivers 0
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || ($loads == 0 && ![regexp {_tie_lo$} $name])} {
        error "net $name has $drivers drivers and $loads loads after the edits"
    }
}

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
# The wires of every changed net go, so that no stub stays on a pin that
# moved to another net. Cells, fill and the wires of other nets stay; the
# router may still push a neighbour aside, which the wire comparison below
# counts.
top_routing_capacity
global_route -start_incremental -allow_congestion
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion

set drc_report $top_build/${eco_name}_drc.rpt
detailed_route -output_drc $drc_report -top_routing_layer M7 -verbose 1
set in [open $drc_report]
set text [read $in]
close $in
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "$drc_report holds no violation that can be read" }
puts "routing violations: $violations"
set antennas [check_antennas -report_file $top_build/${eco_name}_antenna.rpt]
puts "antenna violations: $antennas"

foreach object $cleared { $object setDoNotTouch 1 }

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# A metal-only change adds, removes and moves no cell.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        lappend moved "$name added"
    } elseif {[dict get $before_cells $name] ne [cell_state $inst]} {
        lappend moved "$name now [cell_state $inst], was [dict get $before_cells $name]"
    }
}
if {[llength [$block getInsts]] != [dict size $before_cells]} {
    lappend moved "[expr {[dict size $before_cells] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $moved]} {
    puts [join $moved "\n"]
    error "[llength $moved] cells added, removed or changed"
}
puts "cells: all [dict size $before_cells] in place and unchanged"

# Changed nets, and nets whose wire the router changed beside them
set out [open $top_build/${eco_name}_nets.txt w]
set unrouted 0
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} { incr unrouted }
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    set text [format "changed  %-28s %7.2f um  %s" $name $length [join [lmap pin [net_pins $net] { join $pin / }] " "]]
    puts $out $text
    puts $text
}
set neighbours 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $changed_nets $name] || ![dict exists $before_wires $name]} continue
    if {[dict get $before_wires $name] eq [wire_state $net]} continue
    puts $out "moved    $name"
    incr neighbours
}
close $out
puts "routing: [dict size $changed_nets] changed nets routed again, $unrouted without a wire,\
    $neighbours other nets with a changed wire"
if {$unrouted} { error "$unrouted changed nets are not routed" }

set opens [check_wiring]
puts "wiring faults: $opens"

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
save_stage $eco_name
write_verilog $top_build/$eco_name.v
