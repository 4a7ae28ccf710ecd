# ============================================================================
# layout_files.py   LEF and DEF readers for the layout checks
# ============================================================================

import fnmatch
import json
import os
import re



# DEF sections that no check reads
SKIPPED_SECTIONS = ("NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "STYLES")

class LayoutError(Exception):
    pass


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
def read_settings(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise LayoutError(f"settings {path}: {error}")


def expand_path(path):
    expanded = os.path.expandvars(path)
    if "$" in expanded:
        raise LayoutError(f"{path}: a variable in it is not set")
    return expanded


# Port patterns know only * and ?, so that bus brackets match themselves.
def name_matches(name, pattern):
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                    for char in pattern)
    return re.fullmatch(regex, name) is not None


def master_matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}
        self.routing_layers = []
        self.via_layers = {}

    def layer_rank(self, layer):
        return self.routing_layers.index(layer) if layer in self.routing_layers else None

    def read_lef(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LayoutError(f"LEF {path}: {error}")
        text = re.sub(r'"[^"]*"', '""', text)
        stack = []
        master = pin = via = layer = site = None
        for raw in text.splitlines():
            words = raw.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            context = stack[-1] if stack else None

            if keyword == "END":
                name = words[1] if len(words) > 1 and words[1] != ";" else None
                if context in ("port", "obs") and name is None:
                    stack.pop()
                elif context and name == context[1]:
                    stack.pop()
                continue

            if context is None:
                if keyword == "MACRO":
                    master = Master(words[1])
                    self.masters[master.name] = master
                    stack.append(("macro", words[1]))
                elif keyword == "LAYER":
                    layer = words[1]
                    stack.append(("layer", layer))
                elif keyword == "VIA":
                    via = words[1]
                    self.via_layers[via] = []
                    stack.append(("via", via))
                elif keyword == "SITE":
                    site = words[1]
                    stack.append(("site", site))
                elif keyword in ("VIARULE", "NONDEFAULTRULE"):
                    stack.append(("skip", words[1]))
                elif keyword in ("PROPERTYDEFINITIONS", "UNITS"):
                    stack.append(("skip", keyword))
                continue

            kind = context[0] if isinstance(context, tuple) else context
            if kind == "layer" and keyword == "TYPE":
                if words[1] == "ROUTING" and layer not in self.routing_layers:
                    self.routing_layers.append(layer)
            elif kind == "via" and keyword == "LAYER":
                self.via_layers[via].append(words[1])
            elif kind == "site" and keyword == "SIZE":
                self.sites[site] = (float(words[1]), float(words[3]))
            elif kind == "macro":
                if keyword == "CLASS":
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif keyword == "PIN":
                    pin = words[1]
                    master.pins[pin] = ["INPUT", "SIGNAL"]
                    stack.append(("pin", pin))
                elif keyword == "OBS":
                    stack.append("obs")
            elif kind == "pin":
                if keyword == "DIRECTION":
                    master.pins[pin][0] = words[1]
                elif keyword == "USE":
                    master.pins[pin][1] = words[1]
                elif keyword == "PORT":
                    stack.append("port")

    def read_kit(self, paths):
        for path in paths:
            self.read_lef(expand_path(path))


# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
def partition_masters(settings):
    return {name for name, rule in settings.get("macros", {}).items() if rule.get("partition")}


# Placed instances over the core: standard cells, taps and macros (SRAMs and
# partitions alike), with the core the row area of the outline, an L at the
# top. Spacers and fill do not count.
def utilization(design, library, settings):
    missing = design.missing_masters(library)
    if missing:
        raise LayoutError(f"masters without a LEF: {', '.join(missing[:5])}")
    core, _ = design.core_area(library)
    used = 0.0
    for component in design.components.values():
        master = library.masters[component.master]
        if "SPACER" not in master.kind:
            used += master.width * master.height
    return 100.0 * used / core, core


# The top's white space, for information beside its utilization: its own
# cells and SRAMs over the core less the partitions, and its standard cells
# over the core less SRAMs and partitions.
def free_area_figures(design, library, settings):
    core, _ = design.core_area(library)
    partitions = partition_masters(settings)
    partition_area = macro_area = cell_area = 0.0
    for component in design.components.values():
        master = library.masters[component.master]
        area = master.width * master.height
        if component.master in partitions:
            partition_area += area
        elif master.is_block():
            macro_area += area
        elif "SPACER" not in master.kind:
            cell_area += area
    own = core - partition_area
    free = own - macro_area
    return {"own_pct": 100.0 * (cell_area + macro_area) / own, "own_um2": own,
            "cell_density_pct": 100.0 * cell_area / free, "free_um2": free}


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
def polygon_area(points):
    total = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return total / 2


def rectilinear(points):
    kept = []
    count = len(points)
    for index in range(count):
        before, here, after = points[index - 1], points[index], points[(index + 1) % count]
        if (before[0] == here[0] == after[0]) or (before[1] == here[1] == after[1]):
            continue
        kept.append(here)
    return kept


def inside_polygon(points, x, y):
    inside = False
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def boxes_overlap(first, second):
    return (first[0] < second[2] and second[0] < first[2] and
            first[1] < second[3] and second[1] < first[3])


# Distance at which a halo around `box` would first touch `other`.
def separation(box, other):
    return max(other[0] - box[2], box[0] - other[2], other[1] - box[3], box[1] - other[3])


def segment_distance(box, segment):
    (x0, y0), (x1, y1) = segment
    dx = max(min(x0, x1) - box[2], box[0] - max(x0, x1), 0.0)
    dy = max(min(y0, y1) - box[3], box[1] - max(y0, y1), 0.0)
    return (dx * dx + dy * dy) ** 0.5


def covered_area(region, rects, inside, points=()):
    """Area of `region` (a box) where inside(x, y) holds and some rect covers.

    The grid is cut at every rect edge and at the given polygon points, so
    inside() is constant over each grid cell.
    """
    cuts_x = [value for rect in rects for value in (rect[0], rect[2])] + [x for x, _ in points]
    cuts_y = [value for rect in rects for value in (rect[1], rect[3])] + [y for _, y in points]
    xs = sorted({region[0], region[2], *[value for value in cuts_x if region[0] < value < region[2]]})
    ys = sorted({region[1], region[3], *[value for value in cuts_y if region[1] < value < region[3]]})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not inside(cx, cy):
                continue
            if any(rect[0] <= cx <= rect[2] and rect[1] <= cy <= rect[3] for rect in rects):
                total += (x1 - x0) * (y1 - y0)
    return total


# Words inside a net's wiring that name neither a layer nor a via
WIRING_WORDS = {"TAPER", "RECT", "VIRTUAL", "DO", "BY", "STEP",
                "N", "S", "E", "W", "FN", "FS", "FE", "FW"}

ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def orient_point(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.location = None
        self.orient = "N"
        self.halo = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.ports = []

    def shapes(self):
        """Absolute boxes (dbu) and layers of every placed port shape."""
        placed = []
        for port in self.ports:
            if port["location"] is None:
                continue
            x, y = port["location"]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                corners = [orient_point(port["orient"], px, py) for px, py in ((x0, y0), (x1, y1))]
                placed.append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                       x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
        return placed


class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.dbu = 1000
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_wiring = {}
        self.placement_blockages = []
        self.via_layers = {}
        self.sections = set()
        self.read()

    # -----------------------------------------------------------------------
    # Reading
    # -----------------------------------------------------------------------
    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise LayoutError(f"DEF {self.path}: {error}")
        section = None
        statement = []
        with handle:
            for line in handle:
                if line.lstrip().startswith("#"):
                    continue
                words = re.sub(r"(?<!\\)([()])", r" \1 ", line).split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "VIAS", "SPECIALNETS") + SKIPPED_SECTIONS:
                        section = words[0]
                        self.sections.add(section)
                        continue
                    statement.extend(words)
                    if statement[-1] == ";":
                        self.header_statement(statement[:-1])
                        statement = []
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    statement = []
                    continue
                if section in ("SPECIALNETS",) + SKIPPED_SECTIONS:
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    getattr(self, "read_" + section.lower())(statement[:-1])
                    statement = []
        if section is not None:
            raise LayoutError(f"DEF {self.path}: section {section} has no END")
        if not self.die:
            raise LayoutError(f"DEF {self.path}: no DIEAREA")

    def numbers_in_parentheses(self, words):
        points = []
        for index, word in enumerate(words):
            if word == "(":
                points.append(words[index + 1:index + 3])
        return points

    def header_statement(self, words):
        keyword = words[0]
        if keyword == "DESIGN":
            self.name = words[1]
        elif keyword == "UNITS":
            self.dbu = int(words[3])
        elif keyword == "DIEAREA":
            points = [(int(x), int(y)) for x, y in self.numbers_in_parentheses(words)]
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            self.die = rectilinear(points)
        elif keyword == "ROW":
            self.rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                              "count_x": int(words[7]), "count_y": int(words[9]),
                              "step_x": int(words[11]), "step_y": int(words[12])})

    def read_components(self, words):
        component = Component(words[1], words[2])
        index = 3
        while index < len(words):
            if words[index] == "+":
                keyword = words[index + 1]
                if keyword in ("PLACED", "FIXED", "COVER"):
                    component.status = keyword
                    component.location = (int(words[index + 3]), int(words[index + 4]))
                    component.orient = words[index + 6]
                elif keyword == "HALO":
                    values = words[index + 2:index + 7]
                    if values and values[0] == "SOFT":
                        values = values[1:]
                    component.halo = tuple(int(value) for value in values[:4])
            index += 1
        self.components[component.name] = component

    def read_pins(self, words):
        pin = Pin(words[1])
        port = None
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            keyword = words[index + 1]
            if keyword == "NET":
                pin.net = words[index + 2]
            elif keyword == "DIRECTION":
                pin.direction = words[index + 2]
            elif keyword == "USE":
                pin.use = words[index + 2]
            elif keyword == "PORT" or (port is None and keyword in ("LAYER", "PLACED", "FIXED", "COVER")):
                port = {"shapes": [], "location": None, "orient": "N"}
                pin.ports.append(port)
                if keyword == "PORT":
                    index += 2
                    continue
            if keyword == "LAYER":
                points = self.numbers_in_parentheses(words[index + 3:index + 20])
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points[:2]]
                port["shapes"].append((words[index + 2], (x0, y0, x1, y1)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                port["location"] = (int(words[index + 3]), int(words[index + 4]))
                port["orient"] = words[index + 6]
            index += 2
        self.pins[pin.name] = pin

    def read_nets(self, words):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1

        # Layers and vias of the wiring, resolved against the LEFs later
        use = "SIGNAL"
        wiring = set()
        routing = False
        while index < len(words):
            word = words[index]
            if word == "+":
                keyword = words[index + 1]
                routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                if keyword == "USE":
                    use = words[index + 2]
                if routing:
                    wiring.add(words[index + 2])
                    index += 3
                    continue
                index += 2
                continue
            if routing:
                if word == "NEW":
                    wiring.add(words[index + 1])
                    index += 2
                    continue
                if word == "(":
                    index = words.index(")", index) + 1
                    continue
                if word in ("MASK", "STYLE", "TAPERRULE"):
                    index += 2
                    continue
                if word not in WIRING_WORDS and not re.fullmatch(r"-?[0-9.]+", word):
                    wiring.add(word)
            index += 1
        self.nets[name] = {"connections": connections, "use": use}
        if wiring:
            self.net_wiring[name] = wiring

    def read_blockages(self, words):
        if words[1] != "PLACEMENT":
            return
        for index, word in enumerate(words):
            if word == "RECT":
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in self.numbers_in_parentheses(words[index:index + 8])[:2]]
                self.placement_blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def read_vias(self, words):
        name = words[1]
        layers = []
        for index, word in enumerate(words):
            if word == "RECT" or word == "POLYGON":
                layers.append(words[index + 1])
            elif word == "LAYERS":
                layers.extend(words[index + 1:index + 4])
        self.via_layers[name] = layers

    # -----------------------------------------------------------------------
    # Outline
    # -----------------------------------------------------------------------
    def um(self, value):
        return value / self.dbu

    def bounding_box(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return (min(xs), min(ys), max(xs), max(ys))

    def die_edges(self):
        """Die edges, each named by the bounding box side it lies on, or notch."""
        x0, y0, x1, y1 = self.bounding_box()
        edges = []
        for index, start in enumerate(self.die):
            end = self.die[(index + 1) % len(self.die)]
            if start[1] == end[1] == y0:
                side = "south"
            elif start[1] == end[1] == y1:
                side = "north"
            elif start[0] == end[0] == x0:
                side = "west"
            elif start[0] == end[0] == x1:
                side = "east"
            else:
                side = "notch"
            edges.append((side, (start, end)))
        return edges

    def row_boxes(self, library):
        boxes = []
        for row in self.rows:
            if row["site"] not in library.sites:
                raise LayoutError(f"site {row['site']} is in no LEF")
            width, height = (round(value * self.dbu) for value in library.sites[row["site"]])
            span_x = (row["count_x"] - 1) * row["step_x"] + width
            span_y = (row["count_y"] - 1) * row["step_y"] + height
            boxes.append((row["x"], row["y"], row["x"] + span_x, row["y"] + span_y))
        return boxes

    def core_area(self, library):
        """Core area in um2: the die, each edge moved in by its side's row margin."""
        rows = self.row_boxes(library)
        if not rows:
            raise LayoutError("the DEF has no rows, so the core is unknown")
        bx0, by0, bx1, by1 = self.bounding_box()
        margin = {"west": min(r[0] for r in rows) - bx0, "south": min(r[1] for r in rows) - by0,
                  "east": bx1 - max(r[2] for r in rows), "north": by1 - max(r[3] for r in rows)}
        points = self.die if polygon_area(self.die) > 0 else list(reversed(self.die))
        shifted = []
        for index, start in enumerate(points):
            end = points[(index + 1) % len(points)]
            if start[1] == end[1]:
                facing = "south" if end[0] > start[0] else "north"
                value = start[1] + (margin[facing] if facing == "south" else -margin[facing])
            else:
                facing = "east" if end[1] > start[1] else "west"
                value = start[0] + (margin[facing] if facing == "west" else -margin[facing])
            shifted.append(value)
        corners = []
        for index in range(len(points)):
            previous, current = shifted[index - 1], shifted[index]
            if points[index][1] == points[(index + 1) % len(points)][1]:
                corners.append((previous, current))
            else:
                corners.append((current, previous))
        return polygon_area(corners) / self.dbu ** 2, margin

    # -----------------------------------------------------------------------
    # Components
    # -----------------------------------------------------------------------
    def component_box(self, component, library):
        master = library.masters[component.master]
        width, height = round(master.width * self.dbu), round(master.height * self.dbu)
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component.location
        return (x, y, x + width, y + height)

    def missing_masters(self, library):
        return sorted({c.master for c in self.components.values() if c.master not in library.masters})
