# ============================================================================
# sre_lane.toml   Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/sre_lane.limits.toml"
design  = "designs/sre_lane.json"

[files]
synth = "build/sre_lane/synth.v"
def   = "build/sre_lane/final.def"
gds   = "build/sre_lane/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sre_lane_drive.sdc", "constraints/sre_lane_func.sdc", "constraints/sre_lane_budgets.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_lane_drive.sdc", "constraints/sre_lane_shift.sdc", "constraints/sre_lane_budgets.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The partition's share of the top's budgets, from the top's floorplan. The
# shift mode keeps the same delays, which its 10 ns clocks meet with ease.
[[timing.port]]
name     = "rx_data*"
input_ns = [0.0, 0.400]

[[timing.port]]
name     = "dsk_pop"
input_ns = [0.0, 0.520]

[[timing.port]]
name     = "dsk_align"
input_ns = [0.0, 0.520]

[[timing.port]]
name      = "dsk_*"
output_ns = [0.0, 0.520]

[[timing.port]]
name     = "col_*"
input_ns = [0.0, 0.480]

[[timing.port]]
name     = "chain_in*"
input_ns = [0.0, 0.540]

[[timing.port]]
name      = "chain_*"
output_ns = [0.0, 0.540]

[[timing.port]]
name     = "core_rst_n"
input_ns = [0.0, 0.480]

[[timing.port]]
name      = "lane_*"
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name     = "rx_rst_n"
modes    = ["shift"]
input_ns = [0.0, 0.520]

[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "asynchronous reset from the PHY, released through the rx_clk reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizer, and the tester drives rx_rst_n in step with rx_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic.wr_gray_q*", "u_elastic.rd_gray_q*"]
reason = "Gray coded write and read pointers of the elastic buffer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic.wr_request_q*", "u_elastic.wr_ack_q*", "u_elastic.rd_request_q*"]
reason = "four-phase request and acknowledge of the elastic buffer's reset handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_deskew.dropping_q*"]
reason = "dropping state of the deskew buffer (flushed, or hunting before its marker), which lets the elastic write side delete blocks that the deskew buffer drops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_align.locked_q*", "u_elastic.delete_toggle_q*", "u_elastic.overflow_toggle_q*"]
reason = "block lock level, and toggles that carry idle deletions and overflows"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic.memory*"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------
# The top never sends a column or a readback while a readback runs, so the
# readback's edges are driven at the partition's own ports.
[[extra_bench]]
top      = "sre_lane_port_tb"
files    = ["tb/models/DFFASRHQNx1_ASAP7_75t_R.v", "tb/models/ICGx1_ASAP7_75t_R.v", "tb/lane/sre_lane_port_tb.sv"]
plusargs = ["+seed=1"]

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "lane_elastic"
text   = ["wr_level_q <= 5'(DELETE_NEGATE)"]
reason = "the delete thresholds are adjacent (9 and 8), so every write level takes the assert or the negate arm and the hold arm is never reached"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The committed views equal those that make lane-view-files builds from
# the routed lane ahead of this run.
[[rebuilt]]
committed = "views/sre_lane/sre_lane.lef"
built     = "build/sre_lane/views/sre_lane.lef"

[[rebuilt]]
committed = "views/sre_lane/sre_lane_SS.lib"
built     = "build/sre_lane/views/sre_lane_SS.lib"

[[rebuilt]]
committed = "views/sre_lane/sre_lane_FF.lib"
built     = "build/sre_lane/views/sre_lane_FF.lib"

[[rebuilt]]
committed = "views/sre_lane/sre_lane_TT.lib"
built     = "build/sre_lane/views/sre_lane_TT.lib"

[[rebuilt]]
committed = "views/sre_lane/sre_lane_func_SS.sdc"
built     = "build/sre_lane/views/sre_lane_func_SS.sdc"

[[rebuilt]]
committed = "views/sre_lane/sre_lane_func_FF.sdc"
built     = "build/sre_lane/views/sre_lane_func_FF.sdc"

[[rebuilt]]
committed = "views/sre_lane/sre_lane_func_TT.sdc"
built     = "build/sre_lane/views/sre_lane_func_TT.sdc"

[[rebuilt]]
committed = "views/sre_lane/sre_lane_shift_SS.sdc"
built     = "build/sre_lane/views/sre_lane_shift_SS.sdc"

[[rebuilt]]
committed = "views/sre_lane/sre_lane_shift_FF.sdc"
built     = "build/sre_lane/views/sre_lane_shift_FF.sdc"

[[rebuilt]]
committed = "views/sre_lane/sre_lane_shift_TT.sdc"
built     = "build/sre_lane/views/sre_lane_shift_TT.sdc"
