#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import (ORIENT_NAMES, Design, Library, LayoutError, covered_area,
                          inside_polygon, master_matches, name_matches, partition_masters,
                          read_settings, segment_distance, separation, utilization)

CHECKS = ["utilization", "pin sides", "macros", "notch blockage", "sram halos",
          "scan chains", "scan coverage", "scan domains", "scan balance", "routing layers"]

SETTING_OF_CHECK = {"utilization": "utilization_pct", "pin sides": "pin_sides", "macros": "macros",
                    "notch blockage": "notch_placement_blockage", "sram halos": "sram_halo_um",
                    "scan chains": "scan", "scan coverage": "scan", "scan domains": "scan",
                    "scan balance": "scan", "routing layers": "top_signal_layer"}

CLOCK_PIN = "CLK"


# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.reported = set()

    def add(self, name, passed, text, faults=()):
        self.reported.add(name)
        print(f"{'PASS' if passed else 'FAIL':<5} {name:<15} {text}")
        for fault in list(faults)[:8]:
            print(f"      {'':<15}   {fault}")
        if len(faults) > 8:
            print(f"      {'':<15}   and {len(faults) - 8} more")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
def check_utilization(design, library, settings, results):
    rule = settings["utilization_pct"]
    percent, area = utilization(design, library, settings)
    passed = abs(percent - rule["target"]) <= rule["tolerance"]
    results.add("utilization", passed,
                f"{percent:.1f}% of {area:.0f} um2 core (target {rule['target']} +- {rule['tolerance']})")


# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
def check_pin_sides(design, settings, results):
    rules = settings["pin_sides"]
    edges = design.die_edges()
    counts = {}
    faults = []
    for pin in sorted(design.pins.values(), key=lambda pin: pin.name):
        if pin.use in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in rules if name_matches(pin.name, pattern)), None)
        if wanted is None:
            faults.append(f"{pin.name}: no side is given for it")
            continue
        shapes = pin.shapes()
        if not shapes:
            faults.append(f"{pin.name}: not placed")
            continue
        distance, side = min((segment_distance(box, segment), side)
                             for _, box in shapes for side, segment in edges)
        if distance > 2:
            faults.append(f"{pin.name}: {design.um(distance):.3f} um inside the die edge")
        elif side != wanted:
            faults.append(f"{pin.name}: on the {side} edge, wanted {wanted}")
        counts[side] = counts.get(side, 0) + 1
    spread = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    results.add("pin sides", not faults and bool(counts),
                f"{sum(counts.values())} signal pins ({spread or 'none placed'}), {len(faults)} misplaced", faults)


# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
def check_macros(design, library, settings, results):
    rules = settings["macros"]
    found = {}
    faults = []
    for component in sorted(design.components.values(), key=lambda component: component.name):
        master = library.masters.get(component.master)
        if master is None:
            faults.append(f"{component.name}: {component.master} is in no LEF")
            continue
        if not master.is_block():
            continue
        found[component.master] = found.get(component.master, 0) + 1
        if component.master not in rules:
            faults.append(f"{component.name}: {component.master} is not an expected macro")
            continue
        orient = ORIENT_NAMES.get(component.orient, component.orient)
        if orient not in rules[component.master]["orientations"]:
            faults.append(f"{component.name}: {orient}, allowed {' '.join(rules[component.master]['orientations'])}")
        if component.status not in ("PLACED", "FIXED"):
            faults.append(f"{component.name}: {component.status}")
    for master, rule in sorted(rules.items()):
        if found.get(master, 0) != rule["count"]:
            faults.append(f"{master}: {found.get(master, 0)} placed, {rule['count']} expected")
    summary = ", ".join(f"{count} {master}" for master, count in sorted(found.items())) or "no macros"
    results.add("macros", not faults, f"{summary}, {len(faults)} faults", faults)


# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
def check_notch(design, settings, results):
    box = design.bounding_box()

    def in_notch(x, y):
        return not inside_polygon(design.die, x, y)

    notch = covered_area(box, [box], in_notch, design.die) / design.dbu ** 2
    if notch == 0:
        results.add("notch blockage", False, "the die has no notch")
        return
    blocked = covered_area(box, design.placement_blockages, in_notch, design.die) / design.dbu ** 2
    share = 100.0 * blocked / notch
    results.add("notch blockage", share >= 99.99,
                f"{share:.1f}% of the {notch:.0f} um2 notch under placement blockages "
                f"({len(design.placement_blockages)} in the DEF)")


# The halo is met where no row and no cell comes nearer to the SRAM than the
# setting. Rows inside a halo that the DEF states are allowed, since the
# placer keeps cells out of it.
def check_halos(design, library, settings, results):
    wanted = settings["sram_halo_um"]
    partitions = partition_masters(settings)
    rows = design.row_boxes(library)
    cells = []
    srams = []
    for component in design.components.values():
        master = library.masters.get(component.master)
        if master is None:
            raise LayoutError(f"{component.master} is in no LEF")
        if component.location is None:
            continue
        if master.is_block():
            if component.master not in partitions:
                srams.append(component)
        else:
            cells.append(design.component_box(component, library))
    if not srams:
        results.add("sram halos", False, "no SRAM in the layout")
        return
    faults = []
    nearest = None
    for component in srams:
        box = design.component_box(component, library)
        stated = component.halo is not None and min(component.halo) >= wanted * design.dbu - 1
        neighbours = cells if stated else cells + rows
        clearance = min((separation(box, other) for other in neighbours), default=float("inf"))
        clearance = design.um(clearance)
        nearest = clearance if nearest is None else min(nearest, clearance)
        if clearance < wanted - 0.0005:
            faults.append(f"{component.name}: a row or cell {clearance:.3f} um from it")
    results.add("sram halos", not faults,
                f"{len(srams)} SRAMs, nearest row or cell {nearest:.3f} um (at least {wanted})", faults)


# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, library, scan):
        self.design = design
        self.library = library
        self.scan_pin = scan.get("scan_pin", "SI")
        self.in_port = scan.get("in_port", "scan_in")
        self.out_port = scan.get("out_port", "scan_out")
        self.pin_net = {}
        for net_name, net in design.nets.items():
            for instance, pin in net["connections"]:
                self.pin_net[(instance, pin)] = net_name
        missing = design.missing_masters(library)
        if missing:
            raise LayoutError(f"masters without a LEF: {', '.join(missing[:5])}")

    def master(self, instance):
        return self.library.masters[self.design.components[instance].master]

    def is_scan_flop(self, instance):
        return self.scan_pin in self.master(instance).pins

    def is_buffer(self, master):
        return (not master.is_block() and len(master.signal_pins("INPUT")) == 1
                and len(master.signal_pins("OUTPUT")) == 1)

    def output_net(self, instance, pin=None):
        if pin is None:
            pin = self.master(instance).signal_pins("OUTPUT")[0]
        return self.pin_net.get((instance, pin))

    # The next chain element on a net: a scan input, a partition's scan
    # input or a scan output port, looking through buffers and inverters.
    def successors(self, net_name):
        found = []
        frontier = [net_name]
        seen = set()
        while frontier:
            name = frontier.pop()
            if name is None or name in seen or name not in self.design.nets:
                continue
            seen.add(name)
            for instance, pin in self.design.nets[name]["connections"]:
                if instance == "PIN":
                    if pin.startswith(self.out_port + "["):
                        found.append(("port", pin))
                    continue
                master = self.master(instance)
                if master.pins.get(pin, ["", ""])[0] != "INPUT":
                    continue
                if pin == self.scan_pin:
                    found.append(("flop", instance))
                elif master.is_block() and pin.startswith(self.in_port + "["):
                    found.append(("partition", instance, pin[len(self.in_port):]))
                elif self.is_buffer(master):
                    frontier.append(self.output_net(instance))
        return found

    def trace(self, port):
        chain = {"port": port, "flops": [], "partitions": [], "end": None, "fault": None}
        net = self.design.pins[port].net
        visited = set()
        last = None
        while True:
            found = self.successors(net)
            if len(found) != 1:
                chain["fault"] = ("stops" if not found else f"branches {len(found)} ways") + \
                    f" after {len(chain['flops'])} flops" + (f", at {last}" if last else "")
                return chain
            step = found[0]
            if step[0] == "port":
                chain["end"] = step[1]
                return chain
            if step[1:] in visited:
                chain["fault"] = f"loops at {step[1]}"
                return chain
            visited.add(step[1:])
            if step[0] == "flop":
                chain["flops"].append(step[1])
                net = self.output_net(step[1])
                last = step[1]
            else:
                chain["partitions"].append(f"{step[1]}{step[2]}")
                net = self.output_net(step[1], self.out_port + step[2])
                last = f"{step[1]}/{self.out_port}{step[2]}"

    def clock_source(self, instance, cache):
        net = self.pin_net.get((instance, CLOCK_PIN))
        path = []
        source = None
        for _ in range(64):
            if net is None:
                break
            if net in cache:
                source = cache[net]
                break
            path.append(net)
            driver = None
            for other, pin in self.design.nets[net]["connections"]:
                if other == "PIN":
                    if self.design.pins.get(pin) and self.design.pins[pin].direction == "INPUT":
                        driver = ("port", pin)
                elif self.master(other).pins.get(pin, ["", ""])[0] == "OUTPUT":
                    driver = ("cell", other)
            if driver is None:
                break
            if driver[0] == "port":
                source = driver[1]
                break
            master = self.master(driver[1])
            if self.is_buffer(master):
                net = self.pin_net.get((driver[1], master.signal_pins("INPUT")[0]))
            elif CLOCK_PIN in master.pins:
                net = self.pin_net.get((driver[1], CLOCK_PIN))
            else:
                break
        for name in path:
            cache[name] = source
        return source


def chain_index(port):
    return int(port[port.index("[") + 1:port.index("]")])


def check_scan(design, library, settings, results):
    scan = settings["scan"]
    netlist = Netlist(design, library, scan)
    ports = sorted((name for name in design.pins if name.startswith(netlist.in_port + "[")), key=chain_index)
    chains = {chain_index(port): netlist.trace(port) for port in ports}

    # Chains
    faults = []
    for index, chain in chains.items():
        if chain["fault"]:
            faults.append(f"{chain['port']} {chain['fault']}")
        elif chain["end"] != f"{netlist.out_port}[{index}]":
            faults.append(f"{chain['port']} ends at {chain['end']}")
    if len(chains) != scan["chains"]:
        faults.append(f"{len(chains)} scan inputs, {scan['chains']} expected")
    complete = [index for index in sorted(chains)
                if not chains[index]["fault"] and chains[index]["end"] == f"{netlist.out_port}[{index}]"]
    lengths = ", ".join(str(len(chains[index]["flops"])) for index in complete if not chains[index]["partitions"])
    through = sum(1 for index in complete if chains[index]["partitions"])
    text = f"{len(complete)} of {scan['chains']} chains reach their scan_out"
    if lengths:
        text += f" (flops: {lengths})"
    if through:
        text += f", {through} through partitions"
    results.add("scan chains", not faults, text, faults)

    # Coverage
    on_chains = {flop for chain in chains.values() for flop in chain["flops"]}
    allowed = scan.get("unscanned_masters", [])
    scan_flops = []
    unscanned = []
    for name, component in design.components.items():
        master = library.masters[component.master]
        if master.is_block() or CLOCK_PIN not in master.pins:
            continue
        if netlist.scan_pin in master.pins:
            scan_flops.append(name)
        elif not master_matches(component.master, allowed):
            unscanned.append(f"{name}: {component.master} has no scan input")
    off = [f"{name}: on no chain" for name in sorted(set(scan_flops) - on_chains)]
    faults = unscanned + off
    results.add("scan coverage", not faults,
                f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains, "
                f"{len(unscanned)} clocked cells without scan", faults)

    # Domains
    faults = []
    cache = {}
    checked = 0
    for clock, indices in sorted(scan.get("domains", {}).items()):
        for index in indices:
            if index not in chains:
                faults.append(f"chain {index} does not exist")
                continue
            for flop in chains[index]["flops"]:
                source = netlist.clock_source(flop, cache)
                checked += 1
                if source != clock:
                    faults.append(f"chain {index}: {flop} is clocked from {source or 'an unknown source'}")
    results.add("scan domains", not faults and checked > 0,
                f"{checked} flops checked, {len(faults)} on the wrong clock", faults)

    # Balance
    faults = []
    spreads = []
    for clock, indices in sorted(scan.get("domains", {}).items()):
        broken = [index for index in indices if index not in chains or chains[index]["fault"]]
        if broken:
            faults.append(f"{clock}: chains {' '.join(map(str, broken))} are broken, so balance is unknown")
            continue
        # Spare flops join the chain that they stand by, so the design's own
        # flops are balanced and the spares are counted beside them.
        counts = [sum(1 for flop in chains[index]["flops"] if not flop.startswith("spare_g")) for index in indices]
        spares = [len(chains[index]["flops"]) - count for index, count in zip(indices, counts)]
        spread = max(counts) - min(counts)
        spreads.append(f"{clock} {min(counts)} to {max(counts)}, spares {'/'.join(map(str, spares))}")
        if spread > scan["max_spread"]:
            faults.append(f"{clock}: chains differ by {spread} of the design's flops")
    results.add("scan balance", not faults and bool(spreads),
                f"{', '.join(spreads) or 'nothing measured'} (the design's flops at most {scan['max_spread']} apart)",
                faults)


# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
def check_routing_layers(design, library, settings, results):
    limit = settings["top_signal_layer"]
    limit_rank = library.layer_rank(limit)
    if limit_rank is None:
        raise LayoutError(f"{limit} is no routing layer of the technology LEF")
    faults = []
    highest = -1
    pins = 0
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, _ in pin.shapes():
            rank = library.layer_rank(layer)
            if rank is None:
                faults.append(f"pin {pin.name}: unknown layer {layer}")
                continue
            pins += 1
            highest = max(highest, rank)
            if rank > limit_rank:
                faults.append(f"pin {pin.name} on {layer}")
    wired = 0
    for name, wiring in design.net_wiring.items():
        if design.nets[name]["use"] in ("POWER", "GROUND"):
            continue
        wired += 1
        for word in wiring:
            layers = [word] if library.layer_rank(word) is not None else \
                design.via_layers.get(word, library.via_layers.get(word))
            if layers is None:
                faults.append(f"net {name}: {word} is neither a layer nor a via")
                continue
            for layer in layers:
                rank = library.layer_rank(layer)
                if rank is None:
                    continue
                highest = max(highest, rank)
                if rank > limit_rank and f"net {name} on {layer}" not in faults:
                    faults.append(f"net {name} on {layer}")
    top = library.routing_layers[highest] if highest >= 0 else "none"
    results.add("routing layers", not faults and pins > 0,
                f"highest signal layer {top} (at most {limit}), {pins} pin shapes, {wired} wired nets", faults)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
RUNNERS = [("utilization", check_utilization, True), ("pin sides", check_pin_sides, False),
           ("macros", check_macros, True), ("notch blockage", check_notch, False),
           ("sram halos", check_halos, True), ("scan chains", check_scan, True),
           ("routing layers", check_routing_layers, True)]


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan targets.")
    parser.add_argument("--settings", required=True, help="targets.json of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's")
    options = parser.parse_args()

    results = Results()
    try:
        settings = read_settings(options.settings)
    except LayoutError as error:
        results.add("settings", False, str(error))
        return results.close()
    wanted = [check for check in CHECKS if SETTING_OF_CHECK[check] in settings]

    # A layout that can't be read fails every check that was asked for.
    try:
        library = Library()
        library.read_kit(settings.get("lefs", []) + options.lef)
        design = Design(options.def_file)
    except LayoutError as error:
        print(f"cannot read the layout: {error}")
        for check in wanted:
            results.add(check, False, "not run, the layout was not read")
        return results.close()
    print(f"{design.name}: {options.def_file}")

    for check, runner, needs_library in RUNNERS:
        if check not in wanted:
            continue
        try:
            if needs_library:
                runner(design, library, settings, results)
            else:
                runner(design, settings, results)
        except (LayoutError, KeyError, ValueError, IndexError) as error:
            names = [check] if check != "scan chains" else [name for name in wanted if name.startswith("scan")]
            for name in [name for name in names if name not in results.reported]:
                results.add(name, False, f"not run: {type(error).__name__} {error}")
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
