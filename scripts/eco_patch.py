#!/usr/bin/env python3
# ============================================================================
# eco_patch.py   Functional patch from a new netlist onto a layout
# ============================================================================

import argparse
import collections
import re
import sys


class PatchError(Exception):
    pass


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Pin directions and block masters come from the LEF views.
def read_lef(paths):
    directions = {}
    blocks = set()
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "CLASS" and master and pin is None and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions, blocks


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# Flat structural Verilog: one module, cells with named connections, no
# assignments. Escaped names lose their backslash, as the database has them.
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
CELL = re.compile(r"^\s*(%s)\s+(%s)\s*\((.*)\)\s*$" % (NAME, NAME), re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(%s|\d+'[bB][01])?\s*\)" % NAME)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.ports = {}
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("wire", "endmodule", "module", "assign")):
                if statement.startswith("assign"):
                    raise PatchError("%s: assignments are not supported" % path)
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = plain(name.strip())
                    if msb is None:
                        self.ports[name] = direction
                        continue
                    low, high = sorted((int(msb), int(lsb)))
                    for index in range(low, high + 1):
                        self.ports["%s[%d]" % (name, index)] = direction
                continue
            cell = CELL.match(statement)
            if not cell:
                raise PatchError("%s: cannot read '%s'" % (path, statement[:80]))
            master, name, pins = cell.groups()
            connections = {}
            for pin, net in PIN.findall(pins):
                if net:
                    connections[pin] = plain(net)
            self.cells[plain(name)] = (plain(master), connections)

    def connectivity(self, directions):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.cells.items():
            pins = directions.get(master)
            if pins is None:
                raise PatchError("%s: no view of %s (%s)" % (self.path, master, name))
            for pin, net in connections.items():
                direction = pins.get(pin)
                if direction == "output":
                    if net in self.drivers:
                        raise PatchError("%s: net %s has two drivers" % (self.path, net))
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise PatchError("%s: pin %s of %s has no direction" % (self.path, pin, master))


# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# A register list line holds a name, where * matches anything and [A..B]
# a range of bits, and the reason for it. Netlist registers carry the
# synthesis suffix after '$'.
def read_registers(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split(None, 1)
            if len(words) < 2:
                raise PatchError("%s:%d: %s has no reason" % (path, number, words[0]))
            pattern = re.escape(words[0]).replace(r"\*", ".*")
            pattern = re.sub(r"\\\[(\d+)\\\.\\\.(\d+)\\\]",
                             lambda match: r"\[(?:%s)\]" % "|".join(
                                 str(bit) for bit in range(int(match.group(1)), int(match.group(2)) + 1)),
                             pattern)
            entries.append((words[0], re.compile(pattern + r"(\$.*)?$"), words[1]))
    if not entries:
        raise PatchError("%s lists no registers" % path)
    return entries


# ---------------------------------------------------------------------------
# Inserted gates
# ---------------------------------------------------------------------------
# 'gate NAME MASTER PIN=SOURCE ...' adds a gate, whose sources are register
# pins (REGISTER:PIN, a register of the layout or a new one) or nets that
# another gate of the file drives. 'behind REGISTER:PIN NET' hands every
# load of a layout register's pin net to NET, but the scan path.
class Insert:
    def __init__(self):
        self.gates = []
        self.behind = []


def read_inserts(path, directions):
    inserts = Insert()
    driven = {}
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = "%s:%d" % (path, number)
        if words[0] == "gate" and len(words) >= 4:
            name, master = words[1], words[2]
            pins = directions.get(master)
            if pins is None:
                raise PatchError("%s: no view of %s" % (where, master))
            connections = {}
            pins = {pin: direction for pin, direction in pins.items() if direction in ("input", "output")}
            for word in words[3:]:
                pin, _, source = word.partition("=")
                if pin not in pins or not source:
                    raise PatchError("%s: %s is no pin of %s" % (where, word, master))
                connections[pin] = source
            missing = sorted(set(pins) - set(connections))
            if missing:
                raise PatchError("%s: gate %s leaves %s open" % (where, name, " ".join(missing)))
            for pin, source in connections.items():
                if pins[pin] == "output":
                    if ":" in source or source in driven:
                        raise PatchError("%s: net %s is driven twice or is a register pin" % (where, source))
                    driven[source] = name
            inserts.gates.append((name, master, connections, where))
        elif words[0] == "behind" and len(words) == 3:
            inserts.behind.append((words[1], words[2], where))
        else:
            raise PatchError("%s: cannot read '%s'" % (where, line.strip()))
    for name, master, connections, where in inserts.gates:
        for pin, source in connections.items():
            if directions[master][pin] == "input" and ":" not in source and source not in driven:
                raise PatchError("%s: net %s has no driver among the gates" % (where, source))
    for pin, net, where in inserts.behind:
        if net not in driven:
            raise PatchError("%s: net %s has no driver among the gates" % (where, net))
    if not inserts.gates:
        raise PatchError("%s holds no gate" % path)
    inserts.driven = driven
    return inserts


def find_register(netlist, text, where, blocks, sequential):
    name, _, pin = text.partition(":")
    pattern = re.compile(re.escape(name) + r"(\$.*)?$")
    found = [cell for cell, (master, _) in netlist.cells.items()
             if is_register(master, blocks, sequential) and pattern.match(cell)]
    if len(found) != 1:
        return None, pin
    return found[0], pin


def scan_only(netlist, net, scan_pins, depth=0):
    # True where every load of the net, through buffers and inverters, is
    # a scan input
    loads = netlist.loads.get(net, [])
    if not loads or depth > 32:
        return False
    for cell, pin in loads:
        master = netlist.cells[cell][0]
        if pin in scan_pins:
            continue
        if BUFFER.match(master) or master.startswith("INV"):
            if all(scan_only(netlist, out, scan_pins, depth + 1) for out in output_nets(netlist, cell)):
                continue
        return False
    return True


def resolve_inserts(inserts, old, new, added, blocks, sequential, scan_pins):
    # Sources: ("old", net of the layout) or ("new", net of the new netlist)
    sources = {}
    for name, master, connections, where in inserts.gates:
        for pin, source in connections.items():
            if ":" not in source or source in sources:
                continue
            register, register_pin = find_register(old, source, where, blocks, sequential)
            if register is not None:
                net = old.cells[register][1].get(register_pin)
                if net is None:
                    raise PatchError("%s: %s has no net on the layout" % (where, source))
                sources[source] = ("old", net)
                continue
            register, register_pin = find_register(new, source, where, blocks, sequential)
            if register is None or register not in added:
                raise PatchError("%s: %s names no single register of the layout or of the patch" % (where, source))
            net = new.cells[register][1].get(register_pin)
            if net is None:
                raise PatchError("%s: %s has no net in the new netlist" % (where, source))
            sources[source] = ("new", net)

    # Loads that move: all but scan inputs and buffer trees that feed
    # scan inputs alone
    moves = []
    for text, net_name, where in inserts.behind:
        register, pin = find_register(old, text, where, blocks, sequential)
        if register is None:
            raise PatchError("%s: %s names no single register of the layout" % (where, text))
        net = old.cells[register][1].get(pin)
        if net is None or old.drivers.get(net) != (register, pin):
            raise PatchError("%s: %s drives no net of the layout" % (where, text))
        moved = []
        for cell, load_pin in old.loads.get(net, []):
            if load_pin in scan_pins:
                continue
            master = old.cells[cell][0]
            if (BUFFER.match(master) or master.startswith("INV")) and \
                    all(scan_only(old, out, scan_pins) for out in output_nets(old, cell)):
                continue
            moved.append((cell, load_pin))
        if not moved:
            raise PatchError("%s: %s has no functional load to hand over" % (where, text))
        moves.append((register, pin, net, net_name, sorted(moved)))
    inserts.sources = sources
    inserts.moves = moves
    return inserts


def is_register(master, blocks, sequential):
    return master in blocks or sequential.match(master) is not None


# ---------------------------------------------------------------------------
# Structural match
# ---------------------------------------------------------------------------
# A gate of the new netlist whose function and inputs equal those of a gate
# of the layout is not copied: its output is taken from the layout. The
# function is the master without drive and flavour, since repair resizes
# and swaps flavours, and the inputs are compared after buffers, which
# repair adds. Pins of one letter are alike and groups of them may trade
# places, which holds for the AND, OR, AO, OA, XOR and adder cells that the
# match accepts. Repair also swaps like pins.
FUNCTION = re.compile(r"^([A-Z]+[0-9]*?)(?:x[0-9p]+)_ASAP7_75t_[A-Z]+$")
MATCHED = re.compile(r"^(INV|AND[2-5]|OR[2-5]|NAND[2-5]|NOR[2-5]|XOR2|XNOR2|AOI?[0-9]+|OAI?[0-9]+|FA|HA|TIEHI|TIELO)$")
BUFFER = re.compile(r"^(BUF|HB[0-9])")


def function_of(master):
    match = FUNCTION.match(master)
    if not match or not MATCHED.match(match.group(1)):
        return None
    return match.group(1)


def input_key(connections, outputs, nets):
    groups = collections.defaultdict(list)
    for pin, net in connections.items():
        if pin in outputs:
            continue
        groups[re.sub(r"[0-9]+$", "", pin)].append(nets(net))
    return tuple(sorted(tuple(sorted(members)) for members in groups.values()))


def old_root(old, net):
    # Follows buffers back to the net that a gate drives
    seen = 0
    while seen < 64:
        driver = old.drivers.get(net)
        if driver is None or not BUFFER.match(old.cells[driver[0]][0]):
            return net
        net = old.cells[driver[0]][1]["A"]
        seen += 1
    return net


def match_structure(old, new, blocks, sequential, listed):
    # Gates of the layout by function and roots of their inputs
    table = {}
    for name, (master, connections) in old.cells.items():
        function = function_of(master)
        if function is None:
            continue
        outputs = output_pins(old, name)
        key = (function, input_key(connections, outputs, lambda net: old_root(old, net)))
        table.setdefault(key, {pin: connections[pin] for pin in outputs})

    # Nets of the new netlist that the layout has: register, macro and port
    # nets by name, then gates in order of depth
    known = {}
    for net, (cell, pin) in new.drivers.items():
        master = new.cells[cell][0]
        if is_register(master, blocks, sequential) and cell in old.cells and cell not in listed:
            old_net = old.cells[cell][1].get(pin)
            if old_net is not None:
                known[net] = old_net
    for net, direction in new.ports.items():
        if direction == "input" and net in old.ports:
            known[net] = net

    pending = [name for name, (master, _) in new.cells.items()
               if not is_register(master, blocks, sequential)]
    progress = True
    while progress:
        progress = False
        waiting = []
        for name in pending:
            master, connections = new.cells[name]
            outputs = output_pins(new, name)
            inputs = [net for pin, net in connections.items() if pin not in outputs]
            if any(net not in known for net in inputs):
                waiting.append(name)
                continue
            function = function_of(master)
            found = table.get((function, input_key(connections, outputs, lambda net: old_root(old, known[net]))))
            if function is None or found is None:
                continue
            for pin in outputs:
                if pin in found:
                    known[connections[pin]] = found[pin]
            progress = True
        pending = waiting
    return known


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
def build_patch(old, new, entries, blocks, sequential, clock_pins, use_match, inserts, scan_pins):
    old_registers = {name for name, (master, _) in old.cells.items() if is_register(master, blocks, sequential)}
    new_registers = {name for name, (master, _) in new.cells.items() if is_register(master, blocks, sequential)}

    # Listed registers
    listed = {}
    for text, pattern, reason in entries:
        found = [name for name in new_registers if pattern.match(name)]
        if not found:
            raise PatchError("register list: %s matches no register of the new netlist" % text)
        for name in found:
            listed[name] = reason
    added = sorted(name for name in new_registers - old_registers)
    unlisted = [name for name in added if name not in listed]
    if unlisted:
        raise PatchError("new registers missing from the register list: %s" % " ".join(unlisted))
    dropped = sorted(old_registers - new_registers)
    if dropped:
        raise PatchError("registers of the layout that the new netlist lacks: %s" % " ".join(dropped[:10]))
    if inserts:
        resolve_inserts(inserts, old, new, added, blocks, sequential, scan_pins)
        behind = {register for register, _, _, _, _ in inserts.moves}
        both = sorted(behind & set(listed))
        if both:
            raise PatchError("registers both listed and with a gate behind them: %s" % " ".join(both))

    # Fan-in cones back to registers, macros, ports and matched gates
    known = match_structure(old, new, blocks, sequential, listed) if use_match else {}
    cone = set()
    leaves = {}
    stack = []
    for name in sorted(listed):
        stack.extend(net for pin, net in input_pins(new, name, clock_pins))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.drivers.get(net)
        if net in known and (driver is None or driver[0] not in listed):
            leaves[net] = ("net", known[net], None)
            continue
        if driver is None:
            if new.ports.get(net) == "input":
                leaves[net] = ("port", net, None)
                continue
            raise PatchError("net %s of the new netlist has no driver" % net)
        cell, pin = driver
        master, connections = new.cells[cell]
        if is_register(master, blocks, sequential):
            if cell not in listed or cell in old_registers:
                if cell not in old.cells:
                    raise PatchError("cone leaf %s is not in the layout" % cell)
                leaves[net] = ("pin", cell, pin)
            continue
        cone.add(cell)
        for input_pin, input_net in connections.items():
            if input_net not in output_nets(new, cell):
                stack.append(input_net)

    # A new register may feed only the listed registers' cones, unless an
    # inserted gate takes its output
    inserted = {net for kind, net in inserts.sources.values() if kind == "new"} if inserts else set()
    for name in added:
        for net in output_nets(new, name):
            if net in inserted:
                continue
            for load, _ in new.loads.get(net, []):
                if load not in cone and load not in listed:
                    raise PatchError("new register %s feeds %s, which no listed register's cone holds" % (name, load))
    if inserts:
        outputs = {net for name in added for net in output_nets(new, name)}
        for kind, net in inserts.sources.values():
            if kind == "new" and net not in outputs:
                raise PatchError("an inserted gate reads %s, which no new register drives" % net)

    # Sweep: old cells left without loads once the listed registers of the
    # layout take their new inputs
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for kind, name, pin in leaves.values():
        net = name if kind == "net" else old.cells[name][1].get(pin) if kind == "pin" else name
        load_count[net] = load_count.get(net, 0) + 1
    removed_nets = set()
    dead = set()
    work = []
    for name in sorted(listed):
        if name not in old.cells:
            continue
        for pin, _ in input_pins(new, name, clock_pins):
            net = old.cells[name][1].get(pin)
            if net is not None:
                load_count[net] -= 1
                work.append(net)
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in old.ports:
            continue
        removed_nets.add(net)
        driver = old.drivers.get(net)
        if driver is None:
            continue
        cell, _ = driver
        master, connections = old.cells[cell]
        if cell in dead or is_register(master, blocks, sequential):
            continue
        if any(load_count.get(other, 0) > 0 or other in old.ports for other in output_nets(old, cell)):
            continue
        dead.add(cell)
        for other in output_nets(old, cell):
            removed_nets.add(other)
        for pin, input_net in connections.items():
            if input_net in output_nets(old, cell):
                continue
            load_count[input_net] -= 1
            work.append(input_net)

    return listed, added, cone, leaves, dead, removed_nets, inserts


def output_nets(netlist, cell):
    return netlist.outputs.get(cell, [])


def output_pins(netlist, cell):
    return [pin for pin, net in netlist.cells[cell][1].items() if netlist.drivers.get(net) == (cell, pin)]


def input_pins(netlist, cell, clock_pins):
    outputs = output_pins(netlist, cell)
    return sorted((pin, net) for pin, net in netlist.cells[cell][1].items()
                  if pin not in outputs and pin not in clock_pins)


def index_outputs(netlist):
    netlist.outputs = collections.defaultdict(list)
    for net, (cell, _) in netlist.drivers.items():
        netlist.outputs[cell].append(net)


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def tcl_word(text):
    return "{%s}" % text


def layout_name(name):
    """Name of a new register in the layout database, which escapes the
    brackets of a flattened register's name as it does for the release's."""
    return name.replace("[", "\\[").replace("]", "\\]")


def patch_name(prefix, name):
    return "%s_%s" % (prefix, re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_"))


def write_tcl(path, prefix, old, new, listed, added, cone, leaves, dead, removed_nets, inserts, clock_pins):
    # Nets go by number in the script, since their names may hold brackets
    number = {}

    def net_ref(net):
        if net not in number:
            number[net] = len(number)
        return "$patch_net(%d)" % number[net]

    lines = []
    add = lines.append
    add("# Functional patch from %s onto the layout of %s" % (new.path, old.path))
    add("set block [ord::get_db_block]")
    add("set db    [ord::get_db]")
    add("array unset patch_net")
    add("")

    add("# Cone leaves in the layout")
    for net, (kind, name, pin) in sorted(leaves.items()):
        if kind == "port":
            add("set %s [[$block findBTerm %s] getNet]" % (net_ref(net)[1:], tcl_word(name)))
        elif kind == "net":
            add("set %s [$block findNet %s]" % (net_ref(net)[1:], tcl_word(name)))
        else:
            add("set %s [[[$block findInst %s] findITerm %s] getNet]" % (net_ref(net)[1:], tcl_word(name), pin))
    add("foreach {name net} [array get patch_net] {")
    add("    if {$net eq \"NULL\"} { error \"cone leaf $name has no net in the layout\" }")
    add("}")
    add("")

    # Nets driven inside the patch
    patch_cells = sorted(cone) + [name for name in sorted(added)]
    internal = set()
    for cell in patch_cells:
        internal.update(output_nets(new, cell))
    add("# Nets of the patch")
    for net in sorted(internal):
        add("set %s [odb::dbNet_create $block %s]" % (net_ref(net)[1:], patch_name(prefix + "_net", net)))
    add("")

    add("# Cells of the patch")
    for cell in patch_cells:
        master, connections = new.cells[cell]
        instance = layout_name(cell) if cell in added else patch_name(prefix, cell)
        add("set inst [odb::dbInst_create $block [$db findMaster %s] %s]" % (master, tcl_word(instance)))
        for pin, net in sorted(connections.items()):
            if cell in added and pin in clock_pins:
                continue
            if net not in internal and net not in leaves:
                continue
            add("[$inst findITerm %s] connect %s" % (pin, net_ref(net)))
    add("")

    add("# Registers of the layout with new next-state logic")
    for name in sorted(listed):
        if name in added:
            continue
        for pin, net in input_pins(new, name, clock_pins):
            add("set iterm [[$block findInst %s] findITerm %s]" % (tcl_word(name), pin))
            add("$iterm disconnect")
            add("$iterm connect %s" % net_ref(net))
    add("")

    inserted_cells = []
    if inserts:
        add("# Inserted gates and the loads that they take over")
        local = {}
        for net in sorted(inserts.driven):
            local[net] = "$insert_net(%s)" % net
            add("set insert_net(%s) [odb::dbNet_create $block %s]" % (net, patch_name(prefix + "_net", net)))
        for name, master, connections, _ in inserts.gates:
            instance = patch_name(prefix, name)
            inserted_cells.append(instance)
            add("set inst [odb::dbInst_create $block [$db findMaster %s] %s]" % (master, tcl_word(instance)))
            for pin, source in sorted(connections.items()):
                if source in local:
                    add("[$inst findITerm %s] connect %s" % (pin, local[source]))
                elif inserts.sources[source][0] == "old":
                    add("[$inst findITerm %s] connect [$block findNet %s]" % (pin, tcl_word(inserts.sources[source][1])))
                else:
                    add("[$inst findITerm %s] connect %s" % (pin, net_ref(inserts.sources[source][1])))
        for register, pin, net, net_name, moved in inserts.moves:
            for cell, load_pin in moved:
                add("set iterm [[$block findInst %s] findITerm %s]" % (tcl_word(cell), load_pin))
                add("if {[[$iterm getNet] getName] ne %s} { error \"%s/%s is no load of %s\" }" % (
                    tcl_word(net), cell, load_pin, net))
                add("$iterm disconnect")
                add("$iterm connect %s" % local[net_name])
        add("")

    add("# Cells and nets left without loads")
    for cell in sorted(dead):
        add("odb::dbInst_destroy [$block findInst %s]" % tcl_word(cell))
    for net in sorted(removed_nets):
        add("odb::dbNet_destroy [$block findNet %s]" % tcl_word(net))
    add("")

    add("set patch_flops {%s}" % " ".join(tcl_word(layout_name(name)) for name in sorted(added)))
    add("set patch_cells {%s}" % " ".join([tcl_word(layout_name(name) if name in added else patch_name(prefix, name))
                                          for name in patch_cells] + [tcl_word(name) for name in inserted_cells]))
    add("set patch_inserted {%s}" % " ".join(tcl_word(name) for name in inserted_cells))
    add("set patch_registers {%s}" % " ".join(tcl_word(name) for name in sorted(listed) if name not in added))
    add("set patch_removed {%s}" % " ".join(tcl_word(name) for name in sorted(dead)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_summary(path, prefix, old, new, listed, added, cone, leaves, dead, removed_nets, inserts):
    added_types = collections.Counter(new.cells[name][0] for name in list(cone) + list(added))
    gates = inserts.gates if inserts else []
    inserted_types = collections.Counter(master for _, master, _, _ in gates)
    removed_types = collections.Counter(old.cells[name][0] for name in dead)
    internal = set()
    for cell in list(cone) + list(added):
        internal.update(output_nets(new, cell))
    lines = []
    lines.append("patch of %s onto %s" % (new.path, old.path))
    lines.append("")
    lines.append("%-44s %s" % ("register", "reason"))
    for name in sorted(listed):
        lines.append("%-44s %s%s" % (name, "new: " if name in added else "", listed[name]))
    lines.append("")
    total = len(cone) + len(added) + len(gates)
    lines.append("%-28s %6s" % ("cells added", total))
    lines.append("%-28s %6s" % ("  of them new registers", len(added)))
    lines.append("%-28s %6s" % ("  of them logic", len(cone)))
    for master, count in sorted(added_types.items()):
        lines.append("    %-24s %6d" % (master, count))
    lines.append("%-28s %6s" % ("  of them inserted", len(gates)))
    for master, count in sorted(inserted_types.items()):
        lines.append("    %-24s %6d" % (master, count))
    lines.append("%-28s %6s" % ("cells removed", len(dead)))
    for master, count in sorted(removed_types.items()):
        lines.append("    %-24s %6d" % (master, count))
    lines.append("%-28s %6s" % ("nets added", len(internal) + (len(inserts.driven) if inserts else 0)))
    lines.append("%-28s %6s" % ("nets removed", len(removed_nets)))
    lines.append("%-28s %6s" % ("cone leaves", len(leaves)))
    kinds = collections.Counter(kind for kind, _, _ in leaves.values())
    for kind, count in sorted(kinds.items()):
        lines.append("    %-24s %6d" % ({"pin": "register or macro pins", "port": "ports", "net": "matched nets of the layout"}[kind], count))
    if inserts:
        lines.append("")
        lines.append("%-44s %s" % ("inserted gate", "behind"))
        for register, pin, net, net_name, moved in inserts.moves:
            lines.append("%-44s %s/%s, %d of %d loads of %s" % (
                patch_name(prefix, inserts.driven[net_name]), register, pin, len(moved),
                len(old.loads.get(net, [])), net))
    if dead:
        lines.append("")
        for name in sorted(dead):
            lines.append("removed cell %s" % name)
    lines.append("")
    lines.append("synthesized patch cells %d" % total)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Copy changed registers' cones from a new netlist onto a layout.")
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--registers", required=True, help="registers that are new or take new next-state logic")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF views")
    parser.add_argument("--sequential", default=r"^(DFF|SDF|DHL|DLL|ICG)",
                        help="masters that end a cone, besides blocks")
    parser.add_argument("--clock-pin", action="append", default=["CLK"])
    parser.add_argument("--prefix", default="eco", help="prefix of the new cell and net names")
    parser.add_argument("--no-match", action="store_true", help="copy whole cones, matching no gate of the layout")
    parser.add_argument("--inserts", help="gates to insert behind registers of the layout")
    parser.add_argument("--scan-pin", action="append", default=["SI"], help="scan input pins, whose loads stay")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    try:
        directions, blocks = read_lef(arguments.lef)
        old = Netlist(arguments.old)
        new = Netlist(arguments.new)
        for netlist in (old, new):
            netlist.connectivity(directions)
            index_outputs(netlist)
        entries = read_registers(arguments.registers)
        sequential = re.compile(arguments.sequential)
        inserts = read_inserts(arguments.inserts, directions) if arguments.inserts else None
        result = build_patch(old, new, entries, blocks, sequential, set(arguments.clock_pin), not arguments.no_match,
                             inserts, set(arguments.scan_pin))
        write_tcl(arguments.tcl, arguments.prefix, old, new, *result, set(arguments.clock_pin))
        write_summary(arguments.summary, arguments.prefix, old, new, *result)
    except (PatchError, OSError) as error:
        print("ERROR: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
