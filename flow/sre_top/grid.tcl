# ============================================================================
# grid.tcl   Top taps and power grid
# ============================================================================

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# Rows keep 1.08 um from every macro.
tapcell -distance 20 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x 1.08 -halo_width_y 1.08
save_stage 1_4_taps

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6 between the macros, and M7, M8 and
# M9 over everything. The top is fed at its M9 pins.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12  -spacing 0.12  -pitch 4.32  -offset 1.056
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.128 -pitch 5.76  -offset 1.44
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8  -offset 2.0
add_pdn_stripe -grid top_grid -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6  -offset 4.0
add_pdn_stripe -grid top_grid -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6  -offset 4.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
# The kit's cut spacing above M6 is wider than pdngen's default via arrays.
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# SRAM supply pins run east to west on M4: M5 straps over each SRAM join
# them up to the M6 and M7 straps. M6 is the only layer that runs east and
# west over an SRAM, and the strip's wires cross the field on it, so its
# straps there stand at twice the core pitch.
define_pdn_grid -name sram_grid -macro -cells {fakeram_256x128 fakeram7_64x256} -halo 1.08 -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.12 -pitch 4.32 -offset 1.056
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.128 -pitch 11.52 -offset 1.44
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch 0.078

# The map SRAM draws 3.8 mW on 16.7 by 21.6 um, four times the current
# density of a dictionary SRAM. On the grid above, its supply dropped 2.4%
# (VDD) and 2.8% (VSS) against the top's 1.5%, through the few crossings of
# two M6 straps with the M7 straps. Its grid is therefore four times as
# dense on M6 and twice on M5, and has M7 straps of its own. Over its height
# the M6 straps take about a quarter of the tracks.
define_pdn_grid -name map_grid -macro -cells {fakeram7_128x64} -halo 1.08 -voltage_domains CORE
add_pdn_stripe -grid map_grid -layer M5 -width 0.12  -spacing 0.12  -pitch 2.16 -offset 0.528
add_pdn_stripe -grid map_grid -layer M6 -width 0.288 -spacing 0.128 -pitch 2.88 -offset 0.72
add_pdn_stripe -grid map_grid -layer M7 -width 0.544 -spacing 0.32  -pitch 5.4  -offset 1.0
add_pdn_connect -grid map_grid -layers {M4 M5}
add_pdn_connect -grid map_grid -layers {M5 M6}
add_pdn_connect -grid map_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid map_grid -layers {M7 M8} -cut_pitch 0.078

# A partition's supply pins are its M6 straps, joined from the M7 straps.
define_pdn_grid -name lane_grid -macro -cells {sre_lane} -halo 1.08 -voltage_domains CORE
add_pdn_connect -grid lane_grid -layers {M6 M7} -cut_pitch 0.078

pdngen
save_stage 1_5_grid
