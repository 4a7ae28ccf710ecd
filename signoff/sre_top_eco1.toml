# ============================================================================
# sre_top_eco1.toml   Sign-off of the top after functional ECO 1
# ============================================================================

include = "signoff/sre_top.limits.toml"
name    = "sre_top_eco1"

# The patched sources' description, written beside their copy by the ECO's
# source step, so that every check reads the changed RTL
design = "$eco_layout/design.json"

# The partition's views and whole sign-off run are the release's, the start
# layout is the routed release top, and the ECO's layout and netlist come
# from its own folder.
[vars]
lane_views   = "build/sre_lane"
lane_run     = "build/signoff_lane_full"
start_layout = "build/sre_top"
eco_layout   = "build/eco1"

[files]
synth = "$eco_layout/synth.v"
def   = "$eco_layout/final.def"
gds   = "$eco_layout/final.gds"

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
# with ease. Scan ports give the tester 40% of their chain's period while
# shifting. In functional operation nothing reads them, and they keep 10%.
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
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]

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
report = "$lane_run/report.json"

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

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "lane_elastic"
text   = ["wr_level_q <= 5'(DELETE_NEGATE)"]
reason = "the delete thresholds are adjacent (9 and 8), so every write level takes the assert or the negate arm and the hold arm is never reached"

[[coverage.exclude]]
module = "top_align"
text   = ["if (!all_up) begin"]
reason = "all_up falls only when a lane's up bit falls, which raises lane_down in the same cycle, and the restart it causes takes priority over the DRAIN state"

[[coverage.exclude]]
module = "top_sequencer"
text   = ["if (lit_pending_q) begin"]
reason = "a lane classifies a data block as a second half only behind a first half, so a second-half slot is the next slot after a first-half slot, which either stopped the engine or set lit_pending_q, after which a cycle without the second half stops it, and a stopped engine never reaches this test"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The committed views of the ECO top equal those that make eco1-view-files
# builds from the ECO's layout ahead of this run.
[[rebuilt]]
committed = "views/sre_top_eco1/sre_top.lef"
built     = "$eco_layout/views/sre_top.lef"

[[rebuilt]]
committed = "views/sre_top_eco1/sre_top_SS.lib"
built     = "$eco_layout/views/sre_top_SS.lib"

[[rebuilt]]
committed = "views/sre_top_eco1/sre_top_FF.lib"
built     = "$eco_layout/views/sre_top_FF.lib"

[[rebuilt]]
committed = "views/sre_top_eco1/sre_top_func_SS.sdc"
built     = "$eco_layout/views/sre_top_func_SS.sdc"

[[rebuilt]]
committed = "views/sre_top_eco1/sre_top_func_FF.sdc"
built     = "$eco_layout/views/sre_top_func_FF.sdc"

[[rebuilt]]
committed = "views/sre_top_eco1/sre_top_shift_SS.sdc"
built     = "$eco_layout/views/sre_top_shift_SS.sdc"

[[rebuilt]]
committed = "views/sre_top_eco1/sre_top_shift_FF.sdc"
built     = "$eco_layout/views/sre_top_shift_FF.sdc"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
# Every cell of the routed release top keeps its place, and the ports and
# outline stand. The new flops and the gates inserted behind the event
# register are placed in free rows, and the new flops hang on leaves of the
# ungated core_clk tree, which keep does not name.
[frozen]
start  = "$start_layout/final.def"
keep   = ["pins", "outline", "placement"]
# The cells that the patch removes, written from the "removed cell" lines
# of build/eco1/patch.txt. make eco1-except fails when the two differ. The
# insertion leaves every cell of the release with a load, so none go.
except = []
reason = "functional ECO 1: the ALIGNED event reports the lane skew that the hunt timer held at the aligning pop"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# The patch synthesizes 27 cells (6 flops, 13 gates of their load-enable
# cones and 8 gates inserted behind the event register), and repair of the
# change's nets added 10 buffers in its first round and none in its second,
# so at most 27 + 10 = 37 cells are added.
[[goal]]
figure = "cells_added"
max    = 37

[[goal]]
figure = "cells_moved"
max    = 0
