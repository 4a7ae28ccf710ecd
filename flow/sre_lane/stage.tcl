# ============================================================================
# stage.tcl   Lane settings and stage outputs after placement
# ============================================================================

# ---------------------------------------------------------------------------
# Settings (ps)
# ---------------------------------------------------------------------------
# The top's flat timing reads hold inside the partition 4 to 6 ps worse than
# the partition alone, and sign-off's extraction reads it about 1.5 ps worse
# than the flow's, so hold is repaired to 8 ps here.
set lane_tree_skew          30
set lane_tree_slew          45
set lane_setup_margin       10
set lane_hold_margin        8
set lane_test_reset_margin  15

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------
# The kit's list of cells kept out bars every *xp* cell, the HB delay cells
# among them. Hold repair alone may use these, since they give more delay
# for their area than buffers, and it pads only the ends that miss the
# margin, so that the partition keeps to its outline.
set lane_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc lane_repair_hold {margin} {
    unset_dont_use $::lane_hold_cells
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $::lane_hold_cells
}

# ---------------------------------------------------------------------------
# Test reset
# ---------------------------------------------------------------------------
# In shift mode rx_rst_n passes the bypassed reset synchronizer and is timed
# against rx_clk. Its long way from the pin to the synchronizer read 6 ps
# faster once extracted than on the global routes, so its removal checks
# get a wider margin, by delay cells right behind the pin.
proc lane_test_reset_margin {margin} {
    set port [get_ports rx_rst_n]
    for {set added 0} {$added < 4} {incr added} {
        set paths [find_timing_paths -from $port -path_delay min -group_path_count 10]
        set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        if {$slack >= $margin} break
        insert_buffer -net [get_full_name [get_nets -of_objects $port]] \
            -buffer_cell HB2xp67_ASAP7_75t_R -buffer_name test_reset_delay
    }
    puts [format "test reset: %d delay cells added, worst removal slack %.1f ps" $added $slack]
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Setup repair may take out the buffer behind an input port, and the port
# then meets logic directly, which sign-off does not allow. Such a port gets
# a buffer again, after every repair.
proc lane_port_buffers {} {
    set block [ord::get_db_block]
    set added 0
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] ne "input"} continue
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue
        puts "port buffer for [get_full_name $port]"
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer
        incr added
    }
    foreach port [get_ports -quiet *] {
        if {[get_property $port direction] ne "output"} continue
        set net [[$block findBTerm [get_full_name $port]] getNet]
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                error "output [get_full_name $port] is not driven by a buffer alone"
            }
        }
    }
    puts "port buffers: $added added"
}

# ---------------------------------------------------------------------------
# Global routing capacity
# ---------------------------------------------------------------------------
# A quarter of every layer is kept back for the detailed router, as the
# kit's own flow does.
proc lane_routing_capacity {} {
    set_global_routing_layer_adjustment M2-M6 0.25
}

# ---------------------------------------------------------------------------
# Parasitics of a stage
# ---------------------------------------------------------------------------
# Placed stages are estimated from the placement, global routes from their
# guides, and routed stages are extracted with the kit's rules.
proc lane_parasitics {stage} {
    switch -- $stage {
        cts {
            estimate_parasitics -placement
        }
        groute {
            lane_routing_capacity
            global_route
            estimate_parasitics -global_routing
        }
        default {
            extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules -for_timing
        }
    }
}

# ---------------------------------------------------------------------------
# Stage outputs
# ---------------------------------------------------------------------------
proc save_lane_stage {name} {
    write_db  $::env(LANE_BUILD)/$name.odb
    write_def $::env(LANE_BUILD)/$name.def
}
