# ============================================================================
# regions.tcl   Placement regions for each lane's column logic
# ============================================================================

# ---------------------------------------------------------------------------
# Registers by lane
# ---------------------------------------------------------------------------
# Register arrays of the column pipeline, with their bits per lane. Those of
# the field take a lane's configuration words and merged column, so they go
# to the channel that its force SRAM faces. Left free, the placer spreads
# them between the strip and the SRAM pins, and then the staging words
# (224 bits), both payload stages and the force read data cross the memory
# columns in place of the 64-bit payload and the 128-bit column. The
# expected signature words go to the partitions and stay in the strip.
set field_registers {
    u_config.staging_q    224
    u_decode.s2_payload_q 64
    u_merge.literal_q     128
    u_merge.col_data_q    128
}

# Register instances of each lane: dict lane -> instance list
proc registers_by_lane {arrays} {
    set found {}
    set widths [dict create {*}$arrays]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^(u_\w+\.\w+)\[(\d+)\]} $name -> array bit]} continue
        if {![dict exists $widths $array]} continue
        dict lappend found [expr {$bit / [dict get $widths $array]}] $inst
    }
    set expected 0
    dict for {array width} $widths { incr expected $width }
    foreach lane {0 1 2 3 4 5 6 7} {
        if {![dict exists $found $lane] || [llength [dict get $found $lane]] != $expected} {
            error "lane $lane has not the $expected registers of [dict keys $widths]"
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Logic by lane
# ---------------------------------------------------------------------------
# A region keeps other cells out, so the gates between a lane's registers
# and its SRAMs (merge, staging enables, address select) must join its
# group. A gate joins lane K when all that it drives, through other gates,
# ends at lane K's field registers or at the inputs of lane K's SRAMs.
proc is_register {inst} {
    regexp {^(DFF|SDF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

proc mark_fanin {nets mark marks_name} {
    upvar $marks_name marks
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
            if {[info exists marks($inst)] && $mark in $marks($inst)} continue
            lappend marks($inst) $mark
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
}

proc input_nets {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found [$iterm getNet] }
    }
    return $found
}

# members: dict lane -> field registers; srams: dict lane -> SRAM instances
proc lane_logic {members srams} {
    array set owner {}
    dict for {lane insts} $members {
        foreach inst $insts { set owner($inst) $lane }
    }
    dict for {lane insts} $srams {
        foreach inst $insts { set owner($inst) $lane }
    }
    array set marks {}
    set other {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists owner($inst)]} {
            mark_fanin [input_nets $inst] $owner($inst) marks
        } elseif {[[$inst getMaster] isBlock] || [is_register $inst]} {
            lappend other {*}[input_nets $inst]
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend other [$bterm getNet] }
    }
    mark_fanin $other other marks
    set logic {}
    foreach inst [array names marks] {
        if {[llength $marks($inst)] == 1 && $marks($inst) ne "other"} { dict lappend logic $marks($inst) $inst }
    }
    return $logic
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# The channel that a lane's force SRAM faces: from its pin edge to the next
# macro that it faces, or to the bend, and over the height of the columns
# beside it. Cells stay out of the corridor along the columns, which the
# strip's wires share, and a channel in the west half stays below the strip.
proc column_span {x_low x_high} {
    set low {}
    set high 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
        lappend low [$box yMin]
        set high [expr {max($high, [$box yMax])}]
    }
    list [tcl::mathfunc::min {*}$low] $high
}

proc facing_channel {inst lane_top} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set halo  [expr {round(1.08 * $dbu)}]
    set box [$inst getBBox]
    set bend [expr {[[$block getDieArea] xMax] / 2}]
    set in_field [expr {[$box xMin] >= $bend}]
    set facing_east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$facing_east ? [$box xMax] : [$box xMin]}]
    if {$facing_east} {
        set limit [[$block getCoreArea] xMax]
    } else {
        set limit [expr {$in_field ? $bend + $halo : [[$block getCoreArea] xMin]}]
    }
    set facing ""
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$facing_east && [$other_box xMin] >= $edge && [$other_box xMin] < $limit} {
            set limit [$other_box xMin]
            set facing $other
        }
        if {!$facing_east && [$other_box xMax] <= $edge && [$other_box xMax] > $limit} {
            set limit [$other_box xMax]
            set facing $other
        }
    }
    set x_low  [expr {min($edge, $limit)}]
    set x_high [expr {max($edge, $limit)}]
    lassign [column_span [$box xMin] [$box xMax]] bottom top
    if {$facing ne ""} {
        lassign [column_span [[$facing getBBox] xMin] [[$facing getBBox] xMax]] facing_bottom facing_top
        set bottom [expr {min($bottom, $facing_bottom)}]
        set top [expr {max($top, $facing_top)}]
    }
    if {!$in_field} { set top [expr {min($top, $lane_top)}] }
    list [list $x_low $bottom $x_high $top]
}

proc region_with {name boxes insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    return $region
}

# ---------------------------------------------------------------------------
# Field regions
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set bend  [expr {[[$block getDieArea] xMax] / 2}]
set lane_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sre_lane"} { set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}] }
}
set force_of {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram7_64x256 fakeram_256x128}} continue
    regexp {(\d+)} [$inst getName] -> lane
    dict lappend srams $lane $inst
    if {$master eq "fakeram7_64x256"} { dict set force_of $lane $inst }
}

# Lanes whose force SRAMs face one channel share one region.
set field_members [registers_by_lane $field_registers]
set field_logic   [lane_logic $field_members $srams]

set channels {}
foreach lane [lsort -integer [dict keys $force_of]] {
    dict lappend channels [facing_channel [dict get $force_of $lane] $lane_top] $lane
}
set index 0
dict for {channel lanes} $channels {
    set insts {}
    set gates 0
    foreach lane $lanes {
        lappend insts {*}[dict get $field_members $lane]
        if {[dict exists $field_logic $lane]} {
            lappend insts {*}[dict get $field_logic $lane]
            incr gates [llength [dict get $field_logic $lane]]
        }
    }
    region_with field_[incr index] $channel $insts
    set text [format "region field_%d: lanes %s, %d registers, %d gates, boxes" $index [join $lanes ,] \
        [expr {[llength $insts] - $gates}] $gates]
    foreach box $channel {
        lassign $box x_low y_low x_high y_high
        append text [format " x %.2f-%.2f y %.2f-%.2f" [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] \
            [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
    }
    puts $text
}

# ---------------------------------------------------------------------------
# Strip region
# ---------------------------------------------------------------------------
# Every other cell stays in the strip, above the lane row and west of the
# bend. Drawn by their loads, the stage 1 registers would follow their lanes
# into the field, and the slot decode that joins all lanes would then turn
# back west within the same cycle.
set strip_boxes [list [list [$core xMin] $lane_top $bend [$core yMax]]]
set strip_insts {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lappend strip_insts $inst
}
region_with strip $strip_boxes $strip_insts
puts [format "region strip: %d cells" [llength $strip_insts]]

# ---------------------------------------------------------------------------
# Release
# ---------------------------------------------------------------------------
# The regions steer global placement alone. Repair, hold and tree buffers
# join no group, and a region would push them off the paths they serve.
proc release_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}
