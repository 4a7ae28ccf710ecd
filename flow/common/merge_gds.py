# ============================================================================
# merge_gds.py   Routed DEF and cell layouts merged into one GDS
# ============================================================================

import re
import sys

import pya

# ---------------------------------------------------------------------------
# Reader settings
# ---------------------------------------------------------------------------
# The kit's technology file gives the layer map. Its LEF paths are relative
# to the DEF's folder, so every LEF is named here by its full path instead,
# and the cell layouts are read in place of the LEF macros.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Every cell below the top must have a layout, unless its name is allowed to
# stand empty.
top = layout.top_cell()
allowed = re.compile(globals().get("allow_empty", "^$"))
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.match(cell.name):
        empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

layout.write(gds)
print(f"merged {top.name}: {len(top.called_cells())} cells into {gds}")
