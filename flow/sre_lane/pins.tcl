# ============================================================================
# pins.tcl   Lane pins: rx ports south, all others north
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_right  [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]

# Pins keep this far from the corners, where the neighbours' pins start.
# Each pin is as wide as its layer's wires and reaches 0.192 um into the die,
# which stays clear of the rows.
set pin_corner_space 0.864
set pin_length       0.192

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
proc bus_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

proc nearest_track {layer_name x} {
    global block dbu
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $x * $dbu) < abs($best - $x * $dbu)} { set best $track }
    }
    return [expr {$best / double($dbu)}]
}

# Ports are spread evenly over the edge, in the order given, taking the
# layers in turn. The north and south edges take vertical layers.
proc spread_pins {names layers edge} {
    global die_left die_right die_bottom die_top pin_corner_space pin_length dbu
    if {$edge eq "north"} {
        set y [expr {$die_top - $pin_length / 2}]
    } else {
        set y [expr {$die_bottom + $pin_length / 2}]
    }
    set count [llength $names]
    set first [expr {$die_left + $pin_corner_space}]
    set step  [expr {($die_right - $die_left - 2 * $pin_corner_space) / max($count - 1, 1)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set x [nearest_track $layer [expr {$first + $index * $step}]]
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $width $pin_length]
        incr index
    }
}

# ---------------------------------------------------------------------------
# South edge: lane input from the PHY
# ---------------------------------------------------------------------------
# rx_data is spread over the whole edge in bit order, with the clock and the
# reset in the middle.
set rx_bits  [bus_ports rx_data*]
set rx_half  [expr {[llength $rx_bits] / 2}]
set south_pins [concat [lrange $rx_bits 0 $rx_half-1] [bus_ports {rx_clk rx_rst_n}] [lrange $rx_bits $rx_half end]]
spread_pins $south_pins {M5} south

# ---------------------------------------------------------------------------
# North edge: top interfaces, grouped by bus
# ---------------------------------------------------------------------------
# From the west: lane registers and test, deskew, returned column, the clock
# near the middle, then the chains. The 531 pins do not fit on M5 alone at
# two tracks apart, so every other pin goes on M3, the next vertical layer.
set north_buses {
    lane_count_clear lane_sig_we* lane_sig_data* lane_sig_done lane_sig_match
    lane_status* lane_idle_del* lane_idle_ins*
    scan_en test_mode scan_in* scan_out*
    dsk_pop dsk_align dsk_valid dsk_marker dsk_count* dsk_data*
    col_valid col_readback col_data*
    core_clk core_rst_n
    chain_in* chain_out* chain_shift
}
set north_pins [bus_ports $north_buses]
spread_pins $north_pins {M5 M3} north

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------
set placed [concat $south_pins $north_pins]
foreach port [lmap port [get_ports *] { get_full_name $port }] {
    if {$port ni $placed} { error "port $port has no place on the lane's edges" }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} { error "a lane port is placed twice" }
