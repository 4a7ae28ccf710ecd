# ============================================================================
# netlist.tcl   Routed netlist of a level with its supply connections
# ============================================================================

set_thread_count 4
read_db $::env(NETLIST_LAYOUT)/final.odb
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
