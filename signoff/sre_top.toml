# ============================================================================
# sre_top.toml   Sign-off configuration of the top level
# ============================================================================

include = "signoff/sre_top.limits.toml"
design  = "design.json"

# The partition's views; -D lane_views=FOLDER points at other ones.
[vars]
lane_views = "build/sre_lane"

[files]
synth = "build/sre_top/synth.v"
def   = "build/sre_top/final.def"
gds   = "build/sre_top/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# Each mode file sets its period and case analysis, then reads the common
# clocks, derates and port budgets.
[[mode]]
name = "func"
sdc  = ["constraints/sre_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# The shift mode keeps the functional budgets, which its 10 ns clocks meet
# with ease. Scan ports give the tester 40% of their chain's period in both
# modes.
[[timing.port]]
name     = "rx_data_*"
modes    = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name      = "chain_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "status_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit ships no model for two of the SRAMs and one with merged writes for
# the third, so all three use the project's own.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "sre_lane"
lef  = "$lane_views/sre_lane.lef"
gds  = "$lane_views/final.gds"
lib  = { slow = "$lane_views/sre_lane_SS.lib", typical = "$lane_views/sre_lane_TT.lib", fast = "$lane_views/sre_lane_FF.lib" }

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asynchronous chip reset, released through the top's core_clk reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizer, and the tester drives core_rst_n in step with core_clk"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n_*"]
reason = "each lane reset goes straight to its partition, which synchronizes it to rx_clk"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops and chains are added by the layout flow after placement; the RTL ties scan_out low"
