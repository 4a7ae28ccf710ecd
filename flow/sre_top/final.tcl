# ============================================================================
# final.tcl   Top fill, final database and parasitics
# ============================================================================

source flow/sre_top/setup.tcl

read_db $top_build/7_eco.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fillers of both flavours close every gap in the rows. Decap cells
# would carry metal next to the routed wires, so none is placed after
# routing.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies
check_macros $macro_masters

# ---------------------------------------------------------------------------
# Database, netlist and parasitics
# ---------------------------------------------------------------------------
# The database and DEF are written before extraction, because extraction
# drops the router's patches from the database.
save_stage final
write_verilog $top_build/final.v
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_build/final.spef
