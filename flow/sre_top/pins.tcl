# ============================================================================
# pins.tcl   Top pins by interface and edge
# ============================================================================

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

proc edge_span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}

set constrained {}
proc pin_region {names region} {
    set_io_pin_constraint -pin_names $names -region $region
    lappend ::constrained {*}$names
}

# ---------------------------------------------------------------------------
# Lane ports, south edge under each partition
# ---------------------------------------------------------------------------
dict for {lane name} $lane_insts {
    set box [[$block findInst $name] getBBox]
    set names [port_names [list rx_clk_$lane rx_rst_n_$lane rx_data_${lane}*]]
    pin_region $names [edge_span bottom [um [$box xMin]] [um [$box xMax]]]
}

# ---------------------------------------------------------------------------
# Chain ports, north edge above each partition
# ---------------------------------------------------------------------------
dict for {lane name} $lane_insts {
    set box [[$block findInst $name] getBBox]
    set names {}
    for {set bit [expr {128 * $lane}]} {$bit < 128 * ($lane + 1)} {incr bit} {
        lappend names "chain_out\[$bit\]" "chain_in\[$bit\]"
    }
    lappend names "chain_shift\[$lane\]"
    pin_region $names [edge_span top [um [$box xMin]] [um [$box xMax]]]
}

# ---------------------------------------------------------------------------
# Status and test ports, west edge beside the strip
# ---------------------------------------------------------------------------
set strip_bottom [expr {$lane_y0 + $lane_height}]
set strip_top    [expr {$height - $edge_rows}]
pin_region [port_names {status_data* status_valid status_ready}] \
    [edge_span left [expr {($strip_bottom + $strip_top) / 2}] $strip_top]
pin_region [port_names {scan_en test_mode scan_in* scan_out*}] \
    [edge_span left $strip_bottom [expr {($strip_bottom + $strip_top) / 2}]]

# ---------------------------------------------------------------------------
# Core clock and reset, north edge of the notch at the bend
# ---------------------------------------------------------------------------
# Both enter under the first force channel, where the first top cells stand.
# The notch edge faces south, so each pin's shape lies just above it.
lassign [lindex $field_channels 0] channel_west channel_east
# Each pin stands on an M5 track: off the track grid, the router marked
# both pins' shapes.
proc m5_track {x} {
    set layer [[ord::get_db_tech] findLayer M5]
    set tracks [[ord::get_db_block] findTrackGrid $layer]
    set target [expr {round($x * $::dbu)}]
    set best ""
    foreach track [$tracks getGridX] {
        if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track }
    }
    um $best
}
set clock_x [m5_track [expr {($channel_west + $channel_east) / 2}]]
set reset_x [m5_track [expr {$clock_x + 1.008}]]
set notch_pin_y [expr {$half_y + 0.042}]
place_pin -pin_name core_clk   -layer M5 -pin_size {0.024 0.084} -location [list $clock_x $notch_pin_y]
place_pin -pin_name core_rst_n -layer M5 -pin_size {0.024 0.084} -location [list $reset_x $notch_pin_y]
lappend constrained core_clk core_rst_n

# The notch's obstruction abuts both pins, and the router found their shapes
# and wires too close to it (shorts and spacing). A window of 3 by 0.3 um is
# cut into it under the pins on M5 and above. Below M5 the obstruction stays
# whole and a strip of 0.192 um is added above the edge, so that the pins
# are reached from M5: an M4 wire that the router ran along the edge from
# core_clk's pin failed sign-off's spacing check to the notch.
set window [list [expr {round(($clock_x - 1.0) * $dbu)}] [expr {round(($half_y - 0.3) * $dbu)}] \
    [expr {round(($clock_x + 2.0) * $dbu)}] [lindex $notch 3]]
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
lassign $window window_x0 window_y0 window_x1 window_y1
set strip_top [expr {$notch_y1 + round(0.192 * $dbu)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $notch} continue
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] < 5} {
        odb::dbObstruction_create $block $layer $window_x0 $notch_y1 $window_x1 $strip_top
        continue
    }
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $notch_x0 $notch_y0 $window_x0 $notch_y1
    odb::dbObstruction_create $block $layer $window_x1 $notch_y0 $notch_x1 $notch_y1
    odb::dbObstruction_create $block $layer $window_x0 $notch_y0 $window_x1 $window_y0
}

foreach port [port_names *] {
    if {$port ni $constrained} { error "port $port has no edge" }
}

place_pins -hor_layers M4 -ver_layers M5

# ---------------------------------------------------------------------------
# Pins of release 1.2
# ---------------------------------------------------------------------------
# From release 1.3 the chip's floorplan holds the top's pins, so each signal
# pin is set where release 1.2's abstract has it. The constrained placement
# above only reaches the same places while the netlist stays as it was: the
# netlist of release 1.2's RTL moved 32 pins on the west edge by up to 4.4
# um.
set reference [open views/release_1.2/sre_top.lef]
set pin ""
set placed 0
while {[gets $reference line] >= 0} {
    set words [string map {";" ""} $line]
    switch -- [lindex $words 0] {
        PIN   { set pin [lindex $words 1]; set layer ""; set shapes 0 }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin eq "" || $pin in {VDD VSS} || [incr shapes] > 1} continue
            lassign [lrange $words 1 4] x0 y0 x1 y1
            place_pin -pin_name $pin -layer $layer -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] \
                -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
            incr placed
        }
    }
}
close $reference
puts "pins: $placed placed as release 1.2 has them"

