# ============================================================================
# final.tcl   Lane fill, final database and parasitics
# ============================================================================

source flow/common/setup.tcl
source flow/sre_lane/stage.tcl

read_db $::env(LANE_BUILD)/route.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fillers of both flavours close every gap in the rows, each next to
# cells of its own threshold implant. Decap cells would carry metal next to
# the routed wires, so none is placed after routing.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supplies

# ---------------------------------------------------------------------------
# Database, netlist and parasitics
# ---------------------------------------------------------------------------
# The database and DEF are written before extraction, because extraction
# drops the router's patches from the database.
save_lane_stage final
write_verilog $::env(LANE_BUILD)/final.v
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(LANE_BUILD)/final.spef
