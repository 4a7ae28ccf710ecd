# ============================================================================
# spare_picture.py   Placement picture with the spare groups marked
# ============================================================================

import re
import sys

import pya

# ---------------------------------------------------------------------------
# Cell sizes
# ---------------------------------------------------------------------------
sizes = {}
for path in lefs.split():
    master = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))

# ---------------------------------------------------------------------------
# Placed instances
# ---------------------------------------------------------------------------
# Fill and taps are left out, so that the rows show the logic's placement.
units = 1000.0
die = None
cells, macros, spares = [], [], []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(design) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if not match:
                continue
            name, master, x, y, orient = match.groups()
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            if master not in sizes:
                print(f"picture: no LEF size for {master}")
                sys.exit(1)
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
            if name.startswith("spare_g"):
                spares.append(box)
            elif master.startswith(("fakeram", "sre_lane")):
                macros.append(box)
            else:
                cells.append(box)

if die is None or not spares:
    print(f"picture: no die area or no spare cells in {design}")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# Cells in grey, macros as outlines, spares in red with a ring around each
# so that a group shows at the scale of the whole top.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for name, number in (("die", 1), ("macros", 2), ("cells", 3), ("spares", 4), ("rings", 5)):
    layers[name] = layout.layer(pya.LayerInfo(number, 0, name))

top.shapes(layers["die"]).insert(die)
for box in macros:
    top.shapes(layers["macros"]).insert(box)
for box in cells:
    top.shapes(layers["cells"]).insert(box)
ring = float(ring_um)
for box in spares:
    top.shapes(layers["spares"]).insert(box)
    outer = pya.Region(pya.DPolygon(box.enlarged(ring, ring)).to_itype(layout.dbu))
    inner = pya.Region(pya.DPolygon(box.enlarged(ring - 0.3, ring - 0.3)).to_itype(layout.dbu))
    top.shapes(layers["rings"]).insert(outer - inner)

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for name, color, fill in (("die", 0x909090, False), ("macros", 0x4080ff, False), ("cells", 0x808080, True),
                          ("spares", 0xff2020, True), ("rings", 0xff2020, True)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width_px), int(height_px))
print(f"picture: {len(cells)} cells, {len(macros)} macros, {len(spares)} spare cells marked, {picture}")
