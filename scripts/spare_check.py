#!/usr/bin/env python3
# ============================================================================
# spare_check.py   Spare groups: mix, ties, reach, area, straps, hops
# ============================================================================

import argparse
import bisect
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import Library, LayoutError, expand_path, orient_point

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_MIX = os.path.join(REPOSITORY, "flow", "common", "spares.tcl")

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KIT_LEFS = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                         f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
FILL_PREFIXES = ("FILLER", "FILLCELL", "DECAP")
TAP_PREFIXES = ("TAPCELL",)
SPARE_PREFIX = "spare_g"
SPARE_NAME = re.compile(r"spare_g(\d{2,})_(?:(tie)|([a-z][a-z0-9]*)_(\d+))")
TIE_NET = re.compile(r"spare_g\d{2,}_tie_lo")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")
SECTIONS = ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES", "SLOTS", "PINPROPERTIES",
            "SCANCHAINS")

# Cells that pass a clock or scan enable on: master prefix, input, output
BUFFERS = (("BUF", "A", "Y"), ("HB", "A", "Y"))
CLOCK_CELLS = BUFFERS + (("INV", "A", "Y"), ("CKINV", "A", "Y"), ("ICG", "CLK", "GCLK"))

FLOP_CLOCK       = "CLK"
FLOP_SCAN_ENABLE = "SE"
FLOP_SCAN_IN     = "SI"
FLOP_DATA        = "D"
FLOP_SCAN_OUT    = "QN"
MOST_FAULTS      = 10

# Scan chains pass through single-input buffers and inverters
CHAIN_CELLS      = ("BUF", "INV", "HB")
MOST_CHAIN_CELLS = 100

# Spare pins are M1 shapes, straps M5 stripes of the special nets
PIN_LAYER            = "M1"
STRAP_LAYER          = "M5"
STRAP_ENCLOSURE_UM   = 0.06
POWER_PINS           = ("VDD", "VSS")
SPECIAL_WIRING       = ("ROUTED", "FIXED", "COVER", "SHIELD")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, name, passed, text, faults=()):
        print(f"{'PASS' if passed else 'FAIL':<5} {name:<28} {text}")
        for fault in list(faults)[:MOST_FAULTS]:
            print(f"      {'':<28}   {fault}")
        if len(faults) > MOST_FAULTS:
            print(f"      {'':<28}   and {len(faults) - MOST_FAULTS} more")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def info(self, name, text):
        print(f"{'INFO':<5} {name:<28} {text}")

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def plain(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# ---------------------------------------------------------------------------
# Spare mix
# ---------------------------------------------------------------------------
def read_mix(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f"spare mix {path}: {error}")
    block = re.search(r"^\s*set\s+spare_mix\s*\{([^}]*)\}", text, re.MULTILINE)
    tie = re.search(r"^\s*set\s+spare_tie_master\s+(\S+)", text, re.MULTILINE)
    if not block or not tie:
        raise LayoutError(f"spare mix {path}: no spare_mix block or spare_tie_master")
    words = block.group(1).split()
    if not words or len(words) % 3:
        raise LayoutError(f"spare mix {path}: spare_mix is not kind, master, count triples")
    mix = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or kind in mix:
            raise LayoutError(f"spare mix {path}: bad entry {kind} {master} {count}")
        mix[kind] = (master, int(count))
    return mix, tie.group(1)


# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
class Spare:
    def __init__(self, name, master, location, orient, size):
        self.name = name
        self.master = master
        self.location = location
        self.orient = orient
        self.size = size
        match = SPARE_NAME.fullmatch(name)
        self.group = match.group(1) if match else None
        self.kind = "tie" if match and match.group(2) else match.group(3) if match else None
        self.copy = int(match.group(4)) if match and match.group(4) else 0

    def center(self):
        return (self.location[0] + self.size[0] / 2, self.location[1] + self.size[1] / 2)


class Layout:
    """Components and the connectivity that the spare checks need, from a DEF."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.design = ""
        self.dbu = None
        self.categories = {}
        self.counts = {"fill": 0, "tap": 0, "macro": 0, "cell": 0, "spare": 0}
        self.declared = {}
        self.errors = []
        self.missing_masters = set()
        self.unplaced = set()
        self.assumed_macros = set()
        self.masters = {}
        self.cell_names = []
        self.cell_xs = []
        self.cell_ys = []
        self.flop_points = []
        self.cell_area = 0.0
        self.spares = {}
        self.spare_pins = {}
        self.spare_nets = {}
        self.net_uses = {}
        self.port_nets = {}
        self.port_directions = {}
        self.through_sinks = {}
        self.through_outputs = {}
        self.port_locations = {}
        self.chain_drivers = {}
        self.chain_sinks = {}
        self.chain_inputs = {}
        self.chain_outputs = {}
        self.chain_buffers = {}
        self.chain_loads = {}
        self.net_ports = None
        self.straps = []
        self.strap_errors = []
        self.special_net = None
        self.seen = 0
        self.net_head = None
        self.net_name = None
        self.read()

    # -----------------------------------------------------------------------
    # Masters
    # -----------------------------------------------------------------------
    def category(self, master_name):
        known = self.categories.get(master_name)
        if known:
            return known
        family = None
        if master_name.startswith(FILL_PREFIXES):
            kind = "fill"
        elif master_name.startswith(TAP_PREFIXES):
            kind = "tap"
        else:
            master = self.library.masters.get(master_name)
            # A master in no LEF is taken for a macro, such as the partition
            # at the top, unless its name is one of the kit's cells.
            if master is None and not KIT_CELL.search(master_name):
                kind = "macro"
                self.assumed_macros.add(master_name)
            elif master is None or master.width is None:
                kind = "unknown"
            elif master.kind.startswith("CORE"):
                kind = "fill" if "SPACER" in master.kind else "tap" if "WELLTAP" in master.kind else "cell"
            elif master.kind.startswith("ENDCAP"):
                kind = "tap"
            else:
                kind = "macro"
            family = next(((prefix, pin_in, pin_out) for prefix, pin_in, pin_out in CLOCK_CELLS
                           if master_name.startswith(prefix)), None) if kind == "cell" else None
        self.categories[master_name] = (kind, family, self.chain_role(master_name) if kind == "cell" else None)
        return self.categories[master_name]

    # A scan flop, by its scan input, with its outputs, or a single-input
    # buffer or inverter with its input and output
    def chain_role(self, master_name):
        master = self.library.masters[master_name]
        inputs = master.signal_pins("INPUT")
        outputs = master.signal_pins("OUTPUT")
        if FLOP_SCAN_IN in inputs and outputs:
            return ("flop", frozenset(outputs))
        if master_name.startswith(CHAIN_CELLS) and len(inputs) == 1 and len(outputs) == 1:
            return ("buffer", inputs[0], outputs[0])
        return None

    def size_um(self, master_name, orient):
        master = self.library.masters[master_name]
        if orient in ROTATED:
            return master.height, master.width
        return master.width, master.height

    def is_driver(self, instance, pin):
        if instance == "PIN":
            return self.port_directions.get(pin, "INPUT") == "INPUT"
        master = self.library.masters.get(self.masters.get(instance, ""))
        return master is not None and pin in master.pins and master.pins[pin][0] == "OUTPUT"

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
        routing = False
        with handle:
            for number, line in enumerate(handle, 1):
                # Wiring of a net: only its end and its options matter
                if routing and ";" not in line and "+" not in line and not line.startswith("END"):
                    continue
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue

                if section is None:
                    if words[0] in SECTIONS:
                        section = words[0]
                        self.declared[section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                        self.seen = 0
                    elif words[0] == "DESIGN" and len(words) > 1:
                        self.design = words[1]
                    elif words[0] == "UNITS" and len(words) > 3:
                        self.dbu = int(words[3])
                    continue

                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        self.errors.append(f"line {number}: {section} statement without ';'")
                    if routing or self.net_head is not None:
                        self.errors.append(f"line {number}: last net of NETS without ';'")
                    counted = section in ("COMPONENTS", "NETS", "PINS")
                    if counted and self.declared[section] is not None and self.seen != self.declared[section]:
                        self.errors.append(f"{section}: {self.seen} statements, {self.declared[section]} declared")
                    section = None
                    statement = []
                    routing = False
                    continue
                if section == "SPECIALNETS":
                    self.special_words(words, number)
                    continue
                if section not in ("COMPONENTS", "NETS", "PINS"):
                    continue

                if section == "NETS":
                    routing = self.net_words(words, number, routing)
                    continue
                if not statement and words[0] == "-" and words[-1] == ";":
                    self.statement(section, words, number)
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    self.statement(section, statement, number)
                    statement = []

        if section is not None:
            raise LayoutError(f"DEF {self.path}: section {section} has no END")
        if self.dbu is None:
            raise LayoutError(f"DEF {self.path}: no UNITS")
        for needed in ("COMPONENTS", "NETS"):
            if needed not in self.declared:
                raise LayoutError(f"DEF {self.path}: no {needed} section")
        if self.missing_masters:
            names = sorted(self.missing_masters)
            self.errors.append(f"masters in no LEF: {', '.join(names[:5])}{' ...' if len(names) > 5 else ''}")

    def statement(self, section, words, number):
        self.seen += 1
        if words[0] != "-" or len(words) < 3:
            self.errors.append(f"line {number}: {section} statement not understood: {' '.join(words[:6])}")
        elif section == "COMPONENTS":
            self.component(words, number)
        else:
            self.pin(words)

    def component(self, words, number):
        master_name = words[2]
        kind = self.category(master_name)[0]
        if kind == "fill":
            self.counts["fill"] += 1
            return
        name = plain(words[1])
        if kind == "unknown":
            self.missing_masters.add(master_name)
            return
        self.masters[name] = master_name

        location = None
        orient = None
        for index, word in enumerate(words):
            if word in PLACEMENTS and words[index - 1] == "+":
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    location = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    self.errors.append(f"line {number}: placement of {name} not understood")
                    return
                break
        if location is None:
            self.errors.append(f"line {number}: {name} is not placed")
            self.unplaced.add(name)
            return

        if kind in ("tap", "macro"):
            self.counts[kind] += 1
            return
        width, height = self.size_um(master_name, orient)
        self.cell_area += width * height
        if name.startswith(SPARE_PREFIX):
            self.counts["spare"] += 1
            self.spares[name] = Spare(name, master_name, location, orient, (width, height))
            self.spare_pins[name] = {}
            return
        self.counts["cell"] += 1
        self.cell_names.append(name)
        self.cell_xs.append(location[0] + width / 2)
        self.cell_ys.append(location[1] + height / 2)
        if master_name.startswith("SDF"):
            self.flop_points.append((location[0] + width / 2, location[1] + height / 2))

    # A port is taken at the centre of its first shape, as placed
    def pin(self, words):
        name = plain(words[1])
        shape = None
        place = None
        for index, word in enumerate(words[:-2]):
            if word != "+":
                continue
            keyword = words[index + 1]
            try:
                if keyword == "DIRECTION":
                    self.port_directions[name] = words[index + 2]
                elif keyword == "LAYER" and shape is None:
                    start = words.index("(", index)
                    x0, y0, x1, y1 = (int(value) for value in words[start + 1:start + 3] + words[start + 5:start + 7])
                    shape = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif keyword in PLACEMENTS and place is None and words[index + 2] == "(":
                    place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            except (IndexError, ValueError):
                self.errors.append(f"port {name}: shape or placement not understood")
                return
        if place is not None:
            offset = orient_point(place[2], *shape) if shape else (0, 0)
            self.port_locations[name] = ((place[0] + offset[0]) / self.dbu, (place[1] + offset[1]) / self.dbu)

    # Special wiring: the north-south stripes of the strap layer. A path
    # element with one point is a via.
    def special_words(self, words, number):
        if words[0] == "-" and len(words) > 1:
            self.special_net = plain(words[1])
        if STRAP_LAYER not in words:
            return
        index = words.index(STRAP_LAYER)
        if index == 0 or not (words[index - 1] == "NEW" or words[index - 1] in SPECIAL_WIRING) \
                or "STRIPE" not in words:
            return
        try:
            half_width = int(words[index + 1]) / 2
            points = []
            position = words.index("(", index)
            while position < len(words) and words[position] == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                if len(values) not in (2, 3):
                    raise ValueError
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = close + 1
        except (IndexError, ValueError):
            self.strap_errors.append(f"line {number}: {STRAP_LAYER} stripe not understood: {' '.join(words[:10])}")
            return
        if len(points) == 1:
            if position >= len(words) or words[position] in ("+", ";"):
                self.strap_errors.append(f"line {number}: {STRAP_LAYER} stripe with one point and no via")
            return
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 == x1:
                self.straps.append((x0 - half_width, x0 + half_width, min(y0, y1), max(y0, y1),
                                    self.special_net))

    # A net statement spans many lines: its connections come first, then its
    # options and wiring after the first '+'. Returns True while in the wiring.
    def net_words(self, words, number, routing):
        if not routing:
            if words[0] == "-":
                if self.net_head:
                    self.errors.append(f"line {number}: net {' '.join(self.net_head[1:2])} without ';'")
                self.net_head = []
            elif self.net_head is None:
                self.errors.append(f"line {number}: NETS line not understood: {' '.join(words[:6])}")
                return False
            head = self.net_head
            for index, word in enumerate(words):
                if word == "+" or word == ";":
                    head.extend(words[:index])
                    self.net(head, number)
                    self.net_head = None
                    return self.net_options(words[index:])
            head.extend(words)
            return False
        return self.net_options(words)

    def net_options(self, words):
        for index, word in enumerate(words):
            if word == "+" and index + 2 < len(words) and words[index + 1] == "USE":
                self.net_uses[self.net_name] = words[index + 2]
        return words[-1] != ";"

    def net(self, words, number):
        self.seen += 1
        if len(words) < 2:
            self.errors.append(f"line {number}: net without a name")
            self.net_name = None
            return
        name = self.net_name = plain(words[1])
        connections = []
        index = 2
        while index < len(words):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                self.errors.append(f"line {number}: connection of net {name} not understood")
                return
            instance = words[index + 1] if words[index + 1] == "PIN" else plain(words[index + 1])
            connections.append((instance, plain(words[index + 2])))
            index += 4

        touches_spare = False
        for instance, pin in connections:
            if instance == "PIN":
                self.port_nets[pin] = name
                continue
            master = self.masters.get(instance)
            if master is None:
                continue
            _, family, role = self.categories[master]
            if role is not None:
                self.chain_pin(name, instance, pin, role)
            if instance in self.spare_pins:
                self.spare_pins[instance][pin] = name
                touches_spare = True
                continue
            if family is None:
                continue
            if pin == family[1]:
                self.through_sinks.setdefault(name, []).append((instance, family[0]))
            elif pin == family[2]:
                self.through_outputs[instance] = name
        if touches_spare or name.startswith(SPARE_PREFIX):
            self.spare_nets[name] = connections

    def chain_pin(self, net, instance, pin, role):
        if role[0] == "flop":
            if pin == FLOP_SCAN_IN:
                self.chain_sinks.setdefault(net, []).append(instance)
            elif pin in role[1]:
                self.chain_drivers[net] = instance
        elif pin == role[1]:
            self.chain_inputs[instance] = net
            self.chain_loads.setdefault(net, []).append(instance)
        elif pin == role[2]:
            self.chain_outputs[instance] = net
            self.chain_buffers[net] = instance

    # -----------------------------------------------------------------------
    # Scan chains
    # -----------------------------------------------------------------------
    def ports_on(self, net, direction):
        if self.net_ports is None:
            self.net_ports = {}
            for port, port_net in self.port_nets.items():
                self.net_ports.setdefault(port_net, []).append(port)
        return [port for port in self.net_ports.get(net, ()) if self.port_directions.get(port, "INPUT") == direction]

    # The flop or input port that drives a net, back through buffers:
    # (kind, name, buffers), or (None, reason, buffers)
    def chain_source(self, net):
        buffers = 0
        while net is not None and buffers <= MOST_CHAIN_CELLS:
            if net in self.chain_drivers:
                return "flop", self.chain_drivers[net], buffers
            ports = self.ports_on(net, "INPUT")
            if ports:
                return "port", ports[0], buffers
            buffer = self.chain_buffers.get(net)
            if buffer is None:
                return None, f"{net} is driven by no flop, input port, buffer or inverter", buffers
            net = self.chain_inputs.get(buffer)
            buffers += 1
        return None, f"the chain has no driver within {MOST_CHAIN_CELLS} buffers", buffers

    # The scan inputs and output ports that a net reaches, on through buffers
    def chain_targets(self, net):
        targets = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            net, buffers = frontier.pop()
            targets.extend(("flop", instance, buffers) for instance in self.chain_sinks.get(net, ()))
            targets.extend(("port", port, buffers) for port in self.ports_on(net, "OUTPUT"))
            for buffer in self.chain_loads.get(net, ()):
                output = self.chain_outputs.get(buffer)
                if output is not None and output not in seen and buffers < MOST_CHAIN_CELLS:
                    seen.add(output)
                    frontier.append((output, buffers + 1))
        return targets

    # -----------------------------------------------------------------------
    # Clock and scan-enable nets
    # -----------------------------------------------------------------------
    def reached(self, port_patterns, families, use):
        start = [net for port, net in self.port_nets.items()
                 if any(fnmatch.fnmatchcase(port, pattern) for pattern in port_patterns)]
        seen = set(start)
        frontier = list(start)
        while frontier:
            net = frontier.pop()
            for instance, prefix in self.through_sinks.get(net, ()):
                if prefix not in families:
                    continue
                output = self.through_outputs.get(instance)
                if output and output not in seen:
                    seen.add(output)
                    frontier.append(output)
        seen.update(net for net, net_use in self.net_uses.items() if net_use == use)
        return seen


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
def group_spares(layout):
    groups = {}
    unnamed = []
    for spare in layout.spares.values():
        if spare.group is None:
            unnamed.append(spare.name)
        else:
            groups.setdefault(spare.group, []).append(spare)
    return groups, unnamed


def check_groups(layout, mix, tie_master, level, results):
    groups, unnamed = group_spares(layout)
    faults = [f"{name}: name does not parse as spare_gNN_KIND_K or spare_gNN_tie" for name in sorted(unnamed)]
    complete = set()
    for group in sorted(groups):
        members = {}
        group_faults = []
        for spare in groups[group]:
            key = (spare.kind, spare.copy)
            if spare.kind != "tie" and spare.kind not in mix:
                group_faults.append(f"{spare.name}: kind {spare.kind} is not in the mix")
                continue
            members[key] = spare
            wanted = tie_master if spare.kind == "tie" else mix[spare.kind][0]
            if spare.master != wanted:
                group_faults.append(f"{spare.name}: master {spare.master}, the mix has {wanted}")
            if spare.kind != "tie" and spare.copy >= mix[spare.kind][1]:
                group_faults.append(f"{spare.name}: the mix has {mix[spare.kind][1]} {spare.kind}")
        if ("tie", 0) not in members:
            group_faults.append(f"spare_g{group}: no tie cell spare_g{group}_tie")
        for kind, (master, count) in mix.items():
            missing = [copy for copy in range(count) if (kind, copy) not in members]
            unplaced = [copy for copy in missing if f"spare_g{group}_{kind}_{copy}" in layout.unplaced]
            group_faults.extend(f"spare_g{group}_{kind}_{copy}: not placed" for copy in unplaced)
            missing = [copy for copy in missing if copy not in unplaced]
            if missing:
                group_faults.append(f"spare_g{group}: {kind} {', '.join(map(str, missing))} missing "
                                    f"({count - len(missing)} of {count})")
        if group_faults:
            faults.extend(group_faults)
        else:
            complete.add(group)

    cells = sum(count for _, count in mix.values())
    if not layout.spares:
        results.add(f"spare groups {level}", False, f"no spare cells ({SPARE_PREFIX}*) in {layout.path}")
    else:
        results.add(f"spare groups {level}", not faults,
                    f"{len(complete)} of {len(groups)} groups complete ({cells} spares and a tie each)", faults)
    return {group: groups[group] for group in complete}, groups


def check_ties(layout, clock_ports, scan_ports, level, results):
    clock_nets = layout.reached(clock_ports, {family[0] for family in CLOCK_CELLS}, "CLOCK")
    scan_nets = layout.reached(scan_ports, {family[0] for family in BUFFERS}, "SCAN")
    faults = []
    checked = 0
    for spare in sorted(layout.spares.values(), key=lambda spare: spare.name):
        if spare.group is None:
            continue
        pins = layout.spare_pins[spare.name]
        master = layout.library.masters[spare.master]
        tie_net = f"spare_g{spare.group}_tie_lo"
        inputs = master.signal_pins("INPUT")
        outputs = master.signal_pins("OUTPUT")
        checked += 1

        if spare.kind == "tie":
            for pin in outputs:
                if pins.get(pin) != tie_net:
                    faults.append(f"{spare.name}/{pin}: on {pins.get(pin, 'no net')}, not on {tie_net}")
            connections = layout.spare_nets.get(tie_net)
            if connections is None:
                continue
            drivers = [f"{instance}/{pin}" for instance, pin in connections if layout.is_driver(instance, pin)]
            if drivers != [f"{spare.name}/{pin}" for pin in outputs]:
                faults.append(f"{tie_net}: driven by {', '.join(drivers) or 'nothing'}, not by {spare.name} alone")
            continue

        if spare.kind == "flop":
            rules = {FLOP_DATA: ("tied", None), FLOP_CLOCK: ("clock", clock_nets),
                     FLOP_SCAN_ENABLE: ("scan enable", scan_nets), FLOP_SCAN_IN: ("scan chain", None)}
            for pin in inputs:
                net = pins.get(pin)
                rule, allowed = rules.get(pin, ("tied", None))
                if rule == "tied":
                    if net != tie_net:
                        faults.append(f"{spare.name}/{pin}: on {net or 'no net'}, not on {tie_net}")
                elif net is None or TIE_NET.fullmatch(net):
                    faults.append(f"{spare.name}/{pin}: on {net or 'no net'}, not on a {rule} net")
                elif allowed is not None and net not in allowed:
                    faults.append(f"{spare.name}/{pin}: on {net}, which is not a {rule} net")
                elif allowed is None and not any(layout.is_driver(instance, other)
                                                 for instance, other in layout.spare_nets.get(net, ())):
                    faults.append(f"{spare.name}/{pin}: on {net}, which has no driver")
            continue

        for pin in inputs:
            if pins.get(pin) != tie_net:
                faults.append(f"{spare.name}/{pin}: on {pins.get(pin, 'no net')}, not on {tie_net}")
        for pin in outputs:
            if pin in pins:
                faults.append(f"{spare.name}/{pin}: output on {pins[pin]}, not open")

    if not checked:
        results.add(f"spare ties {level}", False, "no spare cells to check")
        return
    results.add(f"spare ties {level}", not faults,
                f"{checked} spares: inputs on their group's tie, outputs open, flops on clock, "
                f"scan enable and chain", faults)


# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
def group_center(members):
    centers = [spare.center() for spare in members]
    return (sum(x for x, _ in centers) / len(centers), sum(y for _, y in centers) / len(centers))


# Nearest group of every cell, by rings of grid tiles one reach wide: a ring
# r tiles out is at least (r - 1) tiles away, so the search stops there.
def nearest_groups(layout, centers, reach):
    tiles = {}
    for index, (x, y) in enumerate(centers):
        tiles.setdefault((int(x // reach), int(y // reach)), []).append(index)
    span = max(max(abs(i), abs(j)) for i, j in tiles) + 2
    for x, y, name in zip(layout.cell_xs, layout.cell_ys, layout.cell_names):
        tile_x, tile_y = int(x // reach), int(y // reach)
        best = math.inf
        ring = 0
        while ring <= span + max(abs(tile_x), abs(tile_y)):
            for i in range(tile_x - ring, tile_x + ring + 1):
                for j in (range(tile_y - ring, tile_y + ring + 1) if i in (tile_x - ring, tile_x + ring)
                          else (tile_y - ring, tile_y + ring)):
                    for index in tiles.get((i, j), ()):
                        center_x, center_y = centers[index]
                        distance = math.hypot(x - center_x, y - center_y)
                        if distance < best:
                            best = distance
            if best <= ring * reach:
                break
            ring += 1
        yield name, x, y, best


def check_reach(layout, complete, reach, level, results):
    if not complete:
        results.add(f"spare reach {level}", False, "no complete spare group to reach")
        return
    if not layout.cell_names:
        results.add(f"spare reach {level}", False, "no standard cells besides the spares")
        return
    centers = [group_center(members) for members in complete.values()]
    worst = None
    misses = []
    for name, x, y, distance in nearest_groups(layout, centers, reach):
        if worst is None or distance > worst[0]:
            worst = (distance, name, x, y)
        if distance > reach:
            misses.append((distance, name, x, y))
    misses.sort(reverse=True)
    faults = [f"{name} at ({x:.3f}, {y:.3f}): {distance:.2f} um" for distance, name, x, y in misses]
    distance, name, x, y = worst
    results.add(f"spare reach {level}", not misses,
                f"{len(misses)} of {len(layout.cell_names)} cells beyond {reach:g} um of a group, "
                f"worst {distance:.2f} um ({name} at {x:.3f}, {y:.3f})", faults)


# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------
def spare_area(layout):
    return sum(spare.size[0] * spare.size[1] for spare in layout.spares.values())


def check_area(layout, low, high, level, results):
    area = spare_area(layout)
    if not layout.spares or layout.cell_area <= 0:
        results.add(f"spare area {level}", False, f"no spare area ({area:.1f} um2 of {layout.cell_area:.1f} um2)")
        return
    percent = 100.0 * area / layout.cell_area
    results.add(f"spare area {level}", low <= percent <= high,
                f"{percent:.2f}% ({area:.1f} um2 of {layout.cell_area:.1f} um2 standard cells, spares "
                f"included, fill and taps not) within {low:g} to {high:g}%")


# ---------------------------------------------------------------------------
# Straps
# ---------------------------------------------------------------------------
# Pin shapes on the pin layer of the given masters, in the cell's frame (um)
def read_pin_shapes(paths, wanted):
    shapes = {}
    for path in paths:
        try:
            with open(expand_path(path)) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise LayoutError(f"LEF {path}: {error}")
        master = pin = layer = None
        for line in lines:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1] if words[1] in wanted else None
                pin = None
                if master:
                    shapes[master] = {}
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in (master, pin):
                master, pin = (None, None) if words[1] == master else (master, None)
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                layer = None
                shapes[master][pin] = []
            elif words[0] == "OBS":
                pin = None
            elif pin is None:
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == PIN_LAYER:
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                try:
                    x0, y0, x1, y1 = (float(value) for value in values[:4])
                except ValueError:
                    raise LayoutError(f"LEF {path}: RECT of {master}/{pin} not understood: {line.strip()}")
                shapes[master][pin].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes


# Pin rects of a placed cell relative to its location (dbu), for any of the
# eight orientations: the cell's box is turned, then set back on its origin.
def placed_rects(rects, width, height, orient, dbu):
    corners = [orient_point(orient, x, y) for x, y in ((0, 0), (width, height))]
    shift_x = min(x for x, _ in corners)
    shift_y = min(y for _, y in corners)
    placed = []
    for x0, y0, x1, y1 in rects:
        points = [orient_point(orient, round(x * dbu), round(y * dbu)) for x, y in ((x0, y0), (x1, y1))]
        placed.append((min(x for x, _ in points) - shift_x, min(y for _, y in points) - shift_y,
                       max(x for x, _ in points) - shift_x, max(y for _, y in points) - shift_y))
    return placed


def check_straps(layout, shapes, level, results):
    name = f"spare straps {level}"
    if not layout.spares:
        results.add(name, False, "no spare cells to check")
        return
    if layout.strap_errors:
        results.add(name, False, f"{STRAP_LAYER} stripes of SPECIALNETS not read", layout.strap_errors)
        return
    if not layout.straps:
        missing = (f"no {STRAP_LAYER} stripes in the SPECIALNETS" if "SPECIALNETS" in layout.declared
                   else "no SPECIALNETS section")
        results.add(name, False, f"{missing} in {layout.path}, so the pins cannot be checked")
        return

    # Straps by their west edge, widened by the via enclosure
    dbu = layout.dbu
    enclosure = round(STRAP_ENCLOSURE_UM * dbu)
    straps = sorted((x0 - enclosure, x1 + enclosure, y0, y1, net) for x0, x1, y0, y1, net in layout.straps)
    wests = [strap[0] for strap in straps]
    widest = max(strap[1] - strap[0] for strap in straps)

    under = []
    unshaped = []
    pins = 0
    frames = {}
    for spare in sorted(layout.spares.values(), key=lambda spare: spare.name):
        master = layout.library.masters[spare.master]
        key = (spare.master, spare.orient)
        if key not in frames:
            frames[key] = {pin: placed_rects(rects, round(master.width * dbu), round(master.height * dbu),
                                             spare.orient, dbu)
                           for pin, rects in shapes.get(spare.master, {}).items()}
        origin_x, origin_y = round(spare.location[0] * dbu), round(spare.location[1] * dbu)
        signal_pins = [pin for pin, (_, use) in master.pins.items()
                       if pin not in POWER_PINS and use not in ("POWER", "GROUND")]
        for pin in signal_pins:
            rects = frames[key].get(pin)
            if not rects:
                unshaped.append(f"{spare.name}/{pin}: no {PIN_LAYER} shape in the LEFs")
                continue
            pins += 1
            hit = None
            for x0, y0, x1, y1 in rects:
                x0, y0, x1, y1 = x0 + origin_x, y0 + origin_y, x1 + origin_x, y1 + origin_y
                first = bisect.bisect_left(wests, x0 - widest)
                last = bisect.bisect_left(wests, x1)
                hit = next(((x0, y0, x1, y1, strap) for strap in straps[first:last]
                            if strap[1] > x0 and strap[2] < y1 and strap[3] > y0), None)
                if hit:
                    break
            if hit:
                x0, y0, x1, y1, strap = hit
                under.append(f"{spare.name}/{pin} at ({(x0 + x1) / 2 / dbu:.3f}, {(y0 + y1) / 2 / dbu:.3f}) "
                             f"under the {strap[4]} strap at x {(strap[0] + strap[1]) / 2 / dbu:.3f}")

    text = (f"{len(under)} spare pins under an {STRAP_LAYER} strap" if under
            else f"no spare pin under an {STRAP_LAYER} strap")
    if unshaped:
        text += f", {len(unshaped)} pins without a shape"
    results.add(name, pins > 0 and not under and not unshaped,
                f"{text} ({pins} pins of {len(layout.spares)} spares, {len(straps)} strap segments widened by "
                f"{STRAP_ENCLOSURE_UM:g} um)", under + unshaped)


# ---------------------------------------------------------------------------
# Scan hops
# ---------------------------------------------------------------------------
# A spare flop whose scan input or output is on no chain fails here too.
def check_hops(layout, reach, level, results):
    """A run of spare flops between two chain ends P and N may lengthen the
    chain (the path P, spares, N less the hop P to N) by at most the reach
    beyond twice the distance from each of its spares to the design's
    nearest scan flop, which no order of the chain avoids."""
    name = f"spare hops {level}"
    flops = {spare.name: spare for spare in layout.spares.values() if spare.kind == "flop"}
    if not flops:
        results.add(name, False, "no spare flops to check")
        return

    unchained = []
    before = {}
    after = {}
    for spare_name in sorted(flops):
        pins = layout.spare_pins[spare_name]
        scan_in = pins.get(FLOP_SCAN_IN)
        scan_out = pins.get(FLOP_SCAN_OUT)
        if scan_in is None:
            unchained.append(f"{spare_name}/{FLOP_SCAN_IN}: on no net")
        else:
            kind, source, buffers = layout.chain_source(scan_in)
            if kind is None:
                unchained.append(f"{spare_name}/{FLOP_SCAN_IN}: not on a chain, {source}")
            else:
                before[spare_name] = (kind, source)
        if scan_out is None:
            unchained.append(f"{spare_name}/{FLOP_SCAN_OUT}: on no net")
            continue
        targets = layout.chain_targets(scan_out)
        if len(targets) != 1:
            unchained.append(f"{spare_name}/{FLOP_SCAN_OUT}: on {scan_out}, which reaches "
                             f"{len(targets)} scan inputs or output ports, not one")
            continue
        kind, target, buffers = targets[0]
        after[spare_name] = (kind, target)

    wanted = {end[1] for end in list(before.values()) + list(after.values()) if end[0] == "flop"}
    centers = {spare_name: spare.center() for spare_name, spare in flops.items()}
    centers.update((cell, (x, y)) for cell, x, y in zip(layout.cell_names, layout.cell_xs, layout.cell_ys)
                   if cell in wanted and cell not in centers)

    def place(end):
        kind, end_name = end
        return centers.get(end_name) if kind == "flop" else layout.port_locations.get(end_name)

    def label(end):
        return end[1] if end[0] == "flop" else f"port {end[1]}"

    def distance(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    # Runs of consecutive spare flops, each from its first spare
    runs = []
    for spare_name in sorted(flops):
        if spare_name not in before or spare_name not in after:
            continue
        previous = before[spare_name]
        if previous[0] == "flop" and previous[1] in flops:
            continue
        run = [spare_name]
        while after.get(run[-1], ("", ""))[0] == "flop" and after[run[-1]][1] in flops:
            run.append(after[run[-1]][1])
            if run[-1] in run[:-1] or run[-1] not in after:
                break
        runs.append((previous, run, after.get(run[-1])))

    def nearest_flop(point):
        if not layout.flop_points:
            return 0.0
        return min(abs(x - point[0]) + abs(y - point[1]) for x, y in layout.flop_points)

    worst = None
    over = []
    for previous, run, following in runs:
        ends = [place(previous), place(following)] if following else [None, None]
        if None in ends:
            unchained.append(f"{' '.join(run)}: an end of its run has no known place")
            continue
        points = [ends[0]] + [centers[spare_name] for spare_name in run] + [ends[1]]
        path = sum(distance(first, second) for first, second in zip(points, points[1:]))
        detour = path - distance(ends[0], ends[1])
        allowed = reach + 2 * sum(nearest_flop(centers[spare_name]) for spare_name in run)
        entry = (detour - allowed, detour, allowed, label(previous), " ".join(run), label(following))
        if worst is None or entry[0] > worst[0]:
            worst = entry
        if detour > allowed:
            over.append(entry)
    over.sort(reverse=True)
    faults = [f"{start} to {end} through {spares}: {detour:.2f} um longer, {allowed:.2f} um allowed"
              for excess, detour, allowed, start, spares, end in over]

    text = f"{len(over)} of {len(runs)} runs of {len(flops)} spare flops lengthen their chain by more than allowed"
    if unchained:
        text += f", {len(unchained)} ends not measured"
    if worst:
        excess, detour, allowed, start, spares, end = worst
        text += f", closest {detour:.2f} um of {allowed:.2f} allowed ({start} to {end} through {spares})"
    results.add(name, not faults and not unchained and worst is not None, text, faults + unchained)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks the spare groups of one level's layout.")
    parser.add_argument("--def", dest="layout", required=True, help="the level's DEF")
    parser.add_argument("--lef", nargs="+", action="extend", default=[],
                        help="cell LEFs (the kit's RVT, LVT and SLVT cells if not given)")
    parser.add_argument("--level", help="name in the report lines (the DEF's design name if not given)")
    parser.add_argument("--mix", default=DEFAULT_MIX, help="Tcl file that sets spare_mix and spare_tie_master")
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--area-min-pct", type=float, default=1.5)
    parser.add_argument("--area-max-pct", type=float, default=4.0)
    parser.add_argument("--clock-port", nargs="+", action="extend", default=[],
                        help="clock ports, glob patterns (core_clk and rx_clk* if not given)")
    parser.add_argument("--scan-enable-port", nargs="+", action="extend", default=[],
                        help="scan-enable ports, glob patterns (scan_en if not given)")
    options = parser.parse_args()
    results = Results()
    level = options.level or "level"
    checks = ("layout", "spare groups", "spare ties", "spare reach", "spare area", "spare straps", "spare hops")

    try:
        mix, tie_master = read_mix(options.mix)
        library = Library()
        library.read_kit(options.lef or KIT_LEFS)
        layout = Layout(options.layout, library)
        shapes = read_pin_shapes(options.lef or KIT_LEFS, {spare.master for spare in layout.spares.values()})
    except LayoutError as error:
        for check in checks:
            results.add(f"{check} {level}", False, f"not run: {error}")
        return results.close()
    level = options.level or layout.design or level

    counts = layout.counts
    results.add(f"layout {level}", not layout.errors,
                f"{sum(counts.values())} components: {counts['cell']} cells, {counts['spare']} spares, "
                f"{counts['macro']} macros, {counts['tap']} taps, {counts['fill']} fill", layout.errors)
    if layout.assumed_macros:
        results.info(f"macros {level}", "masters in no LEF, taken as macros: "
                                        f"{', '.join(sorted(layout.assumed_macros))}")
    complete, groups = check_groups(layout, mix, tie_master, level, results)
    check_ties(layout, options.clock_port or ["core_clk", "rx_clk*"], options.scan_enable_port or ["scan_en"],
               level, results)
    check_reach(layout, complete, options.reach_um, level, results)
    check_area(layout, options.area_min_pct, options.area_max_pct, level, results)
    check_straps(layout, shapes, level, results)
    check_hops(layout, options.reach_um, level, results)

    kinds = {}
    for spare in layout.spares.values():
        kinds[spare.kind or "unnamed"] = kinds.get(spare.kind or "unnamed", 0) + 1
    order = list(mix) + ["tie", "unnamed"]
    results.info(f"spare groups {level}", f"{len(groups)} groups, {len(complete)} complete")
    results.info(f"spare cells {level}", f"{len(layout.spares)} cells with the ties, "
                                         f"{spare_area(layout):.2f} um2")
    results.info(f"spare kinds {level}", ", ".join(f"{kind} {kinds[kind]}" for kind in
                                                   sorted(kinds, key=lambda k: order.index(k) if k in order else 99))
                 or "none")
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
