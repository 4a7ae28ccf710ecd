# ============================================================================
# eco1_picture.py   ECO top pictures with the new cells marked
# ============================================================================

import re
import sys

import pya

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------
# Places from the routed DEF, sizes from the cell LEFs. The GDS keeps no
# instance names, so the marks are drawn from these.
with open(cells) as handle:
    names = set(name.replace("\\", "") for name in handle.read().split())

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

units = 1000.0
placed = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(design) as handle:
    inside = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match and match.group(1).replace("\\", "") in names:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                placed.append(pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))

missing = len(names) - len(placed)
if missing:
    print(f"picture: {missing} of {len(names)} new cells not found in {design}")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Layout and marks
# ---------------------------------------------------------------------------
# The marks go on a layer of their own: the cells' boxes filled, and a
# ring a few microns out so that single cells show on the whole top.
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
layout = view.cellview(0).layout()
top = layout.top_cell()

mark_layer = layout.layer(pya.LayerInfo(10000, 0, "eco1_cells"))
ring_layer = layout.layer(pya.LayerInfo(10001, 0, "eco1_rings"))
ring = 3.0
for box in placed:
    top.shapes(mark_layer).insert(box)
    outer = pya.DPolygon(box.enlarged(ring, ring))
    inner = box.enlarged(ring - 0.4, ring - 0.4)
    region = pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu))
    top.shapes(ring_layer).insert(region)

for layer, width in ((mark_layer, 2), (ring_layer, 1)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = 0xff1010
    properties.frame_color = 0xff1010
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# The filler cells draw every front-end layer over the whole core, so the
# pictures show drawn metal alone: the routing layers on the whole top, and
# M1 to M4 around the new cells, where the cells' own M1 shows their rows.
def show(numbers):
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        wanted = node.source_layer in numbers and node.source_datatype == 0
        node.visible = wanted or node.source_layer in (10000, 10001)
        layers.next()


show({20, 30, 40, 50, 60, 70, 80, 90, 235})
view.zoom_fit()
view.save_image(whole, 2400, 1000)

area = placed[0]
for box in placed[1:]:
    area = area + box
show({19, 20, 30, 40, 235})
view.zoom_box(area.enlarged(8.0, 8.0))
view.save_image(zoom, 2000, 1000)
print(f"picture: {len(placed)} new cells marked, zoom on {area.width():.1f} x {area.height():.1f} um at "
      f"({area.left:.1f}, {area.bottom:.1f}), {whole} and {zoom}")
