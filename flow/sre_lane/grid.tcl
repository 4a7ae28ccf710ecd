# ============================================================================
# grid.tcl   Lane taps and power grid
# ============================================================================

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
# Every row starts and ends with a tap, and taps stand 20 um apart inside,
# well within the kit's 30 um reach.
tapcell -distance 20 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Rails and straps
# ---------------------------------------------------------------------------
# M1 and M2 follow the rows, M5 straps run north to south and M6 straps east
# to west. The M6 straps are the partition's supply pins.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane_grid -layer M5 -width 0.12 -spacing 0.12 -pitch 4.32 -offset 1.056
add_pdn_stripe -grid lane_grid -layer M6 -width 0.288 -spacing 0.128 -pitch 5.76 -offset 1.44
add_pdn_connect -grid lane_grid -layers {M1 M2}
add_pdn_connect -grid lane_grid -layers {M2 M5}
add_pdn_connect -grid lane_grid -layers {M5 M6}
pdngen
