#!/usr/bin/env python3
# ============================================================================
# scan_shift.py   Scan chain trace and shift testbench
# ============================================================================

import argparse
import os
import re
import sys

FLUSH_BITS = 16
PATTERN = "0011" * 8 + "1" + "0" * 15 + "0" + "1" * 15
PERIOD_NS = 10

# Library cells without a model of their own are simulated with the twin of
# the same function in the regular threshold flavour.
VARIANT = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|SRAM)$")
VARIANT_BASE = "R"


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Tokens
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"""
      (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<symbol>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        tokens.append(match.group(kind))
    return tokens


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(width))]


# ---------------------------------------------------------------------------
# Structural netlist
# ---------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError("%s: expected %s, found %s" % (self.source, expected, token))
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.take()
            self.header(module)
        self.take(";")
        while self.peek() != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def header(self, module):
        direction = None
        width = None
        while self.peek() != ")":
            token = self.peek()
            if token in ("input", "output", "inout"):
                direction = self.take()
                width = None
                continue
            if token in ("wire", "reg", "logic", "signed"):
                self.take()
                continue
            if token == "[":
                width = self.range()
                continue
            if token == ",":
                self.take()
                continue
            name = self.take()
            module.port_order.append(name)
            if direction:
                module.direction[name] = direction
                if width:
                    module.ranges[name] = width
        self.take(")")

    def declaration(self, module, direction):
        width = None
        while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take()
            if width:
                module.ranges[name] = width
            if direction:
                module.direction[name] = direction
            if self.peek() == "=":
                self.skip_to(";")
                return
            if self.take() == ";":
                return

    def item(self, module):
        token = self.take()
        if token in ("input", "output", "inout"):
            self.declaration(module, token)
        elif token in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
            self.declaration(module, None)
        elif token == "assign":
            while True:
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                module.assigns.append((target, source))
                if self.take() == ";":
                    break
        elif token in ("specify", "initial", "always", "function", "task", "generate"):
            raise NetlistError("%s: %s in %s is not a structural netlist" % (self.source, token, module.name))
        elif token == ";":
            pass
        else:
            self.instance(module, token)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        while True:
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                if self.take() != ".":
                    raise NetlistError("%s: instance %s of %s connects by position"
                                       % (self.source, name, cell))
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
            self.take(")")
            module.instances.append((cell, name, pins))
            if self.take() == ";":
                return

    # An expression becomes its list of bit nets, most significant first.
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if re.fullmatch(r"\d+", self.peek()) and self.peek(1) == "{":
                    count = int(self.take())
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if re.fullmatch(r"\d+", token):
            return constant_bits("32'd" + token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return ["%s[%d]" % (token, index) for index in range(first, second + step, step)]
            self.take("]")
            return ["%s[%d]" % (token, first)]
        return module.bits(token)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(tokenize(handle.read()), path).modules()
        for name in found:
            if name in modules:
                raise NetlistError("module %s is defined twice (%s)" % (name, path))
        modules.update(found)
    return modules


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# Only the name and port directions of each model are read, so behavioural
# models with primitives and timing blocks need no parser.
def read_model_ports(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule",
                                 text, re.S):
            name, header, body = match.group(1), match.group(2) or "", match.group(3)
            ports = {}
            order = []
            direction = None
            for part in header.split(","):
                words = re.findall(r"\[[^\]]*\]|[A-Za-z_]\w*", part)
                for word in words:
                    if word in ("input", "output", "inout"):
                        direction = word
                if words and not words[-1].startswith("["):
                    order.append(words[-1])
                    if direction:
                        ports[words[-1]] = direction
            for declared in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", declared.group(2))
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    ports[port] = declared.group(1)
            cells[name] = (order, ports)
    return cells


def model_name(cell, models):
    if cell in models:
        return cell
    variant = VARIANT.match(cell)
    if variant and variant.group(1) + VARIANT_BASE in models:
        return variant.group(1) + VARIANT_BASE
    return None


def used_cells(modules):
    cells = set()
    for module in modules.values():
        for cell, _, _ in module.instances:
            if cell not in modules:
                cells.add(cell)
    return cells


def write_cell_variants(path, modules, models):
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(used_cells(modules)):
        if cell in models:
            continue
        base = model_name(cell, models)
        if base is None:
            missing.append(cell)
            continue
        order, _ = models[base]
        lines.append("module %s (%s);" % (cell, ", ".join(order)))
        for port in order:
            lines.append("  %s %s;" % (models[base][1][port], port))
        lines.append("  %s twin (%s);" % (base, ", ".join(".%s(%s)" % (port, port) for port in order)))
        lines.append("endmodule")
        lines.append("")
    if missing:
        raise NetlistError("no simulation model for %s" % ", ".join(missing))
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
def cell_kind(cell, pins):
    if "SI" in pins and "CLK" in pins and ("QN" in pins or "Q" in pins):
        return "scan"
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        if re.match(r"(INV|CKINV)", cell):
            return "inverter"
        if re.match(r"(BUF|HB)", cell):
            return "buffer"
    if re.match(r"ICG", cell):
        return "clock gate"
    return "other"


class Block:
    """One module with its nets resolved to single bits."""

    def __init__(self, module, design):
        self.module = module
        self.design = design
        self.parent = {}
        for target, source in module.assigns:
            if len(target) != len(source):
                raise NetlistError("%s: assignment of %d bits to %d" % (module.name, len(source), len(target)))
            for left, right in zip(target, source):
                self.join(left, right)

        self.loads = {}
        self.driver = {}
        self.pins = []
        for index, (cell, name, connections) in enumerate(module.instances):
            directions, kind = design.pin_directions(cell)
            self.pins.append({})
            for pin, bits in connections.items():
                if pin not in directions:
                    raise NetlistError("%s: cell %s has no pin %s" % (module.name, cell, pin))
                if kind == "module":
                    port_bits = design.modules[cell].bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError("%s: %s.%s connects %d bits to %d"
                                           % (module.name, name, pin, len(bits), len(port_bits)))
                else:
                    port_bits = [pin]
                for port_bit, bit in zip(port_bits, bits):
                    net = self.find(bit)
                    self.pins[index][port_bit] = net
                    if directions[pin] == "output":
                        self.driver[net] = (index, port_bit)
                    else:
                        self.loads.setdefault(net, []).append((index, port_bit))

        self.port_of_net = {}
        for port in module.port_order:
            for bit in module.bits(port):
                self.port_of_net.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def cell(self, index):
        return self.module.instances[index][0]

    def name(self, index):
        return self.module.instances[index][1]

    def kind(self, index):
        return self.design.pin_directions(self.cell(index))[1]

    def single_output(self, index):
        _, directions = self.design.cell_ports(self.cell(index))
        pin = [pin for pin, direction in directions.items() if direction == "output"][0]
        return self.pins[index].get(pin)

    def single_input(self, index):
        _, directions = self.design.cell_ports(self.cell(index))
        pin = [pin for pin, direction in directions.items() if direction == "input"][0]
        return self.pins[index].get(pin)


class Design:
    def __init__(self, modules, models, scan_in_name, scan_out_name):
        self.modules = modules
        self.models = models
        self.scan_in_name = scan_in_name
        self.scan_out_name = scan_out_name
        self.blocks = {}
        self.segments = {}

    def cell_ports(self, cell):
        base = model_name(cell, self.models)
        if base is None:
            raise NetlistError("cell %s has neither a definition nor a model" % cell)
        return self.models[base]

    def pin_directions(self, cell):
        if cell in self.modules:
            return self.modules[cell].direction, "module"
        _, directions = self.cell_ports(cell)
        return directions, cell_kind(cell, directions)

    def scan_flops(self, name):
        count = 0
        for cell, _, _ in self.modules[name].instances:
            if cell in self.modules:
                count += self.scan_flops(cell)
            elif self.pin_directions(cell)[1] == "scan":
                count += 1
        return count

    def block(self, name):
        if name not in self.blocks:
            self.blocks[name] = Block(self.modules[name], self)
        return self.blocks[name]

    # -----------------------------------------------------------------------
    # Forward: the next chain element behind a net
    # -----------------------------------------------------------------------
    # Buffers and inverters are looked through. A chain element is a scan
    # input pin, a scan output port of this module, or a scan input pin of a
    # submodule. Functional loads of the same net are ignored.
    def successors(self, block, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_bit in block.port_of_net.get(net, []):
                if port_bit.split("[")[0] == self.scan_out_name and block.module.direction.get(
                        port_bit.split("[")[0]) == "output":
                    found.append(("port", port_bit, inversions))
            for index, pin in block.loads.get(net, []):
                kind = block.kind(index)
                if kind == "scan" and pin == "SI":
                    found.append(("flop", index, inversions))
                elif kind == "module" and pin.split("[")[0] == self.scan_in_name:
                    found.append(("submodule", (index, pin), inversions))
                elif kind in ("buffer", "inverter"):
                    output = block.single_output(index)
                    if output is not None:
                        frontier.append((output, inversions + (kind == "inverter")))
        return found

    # -----------------------------------------------------------------------
    # Backward: the port that clocks a flop
    # -----------------------------------------------------------------------
    def clock_source(self, block, net):
        inverted = False
        for _ in range(10000):
            ports = [bit for bit in block.port_of_net.get(net, [])
                     if block.module.direction.get(bit.split("[")[0]) == "input"]
            if ports:
                return ("port", ports[0], inverted)
            if net not in block.driver:
                return ("undriven", net, inverted)
            index, pin = block.driver[net]
            kind = block.kind(index)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = block.single_input(index)
            elif kind == "clock gate":
                net = block.pins[index].get("CLK")
            else:
                return ("logic", "%s (%s)" % (block.name(index), block.cell(index)), inverted)
        return ("loop", net, inverted)

    # -----------------------------------------------------------------------
    # A chain segment from an input port bit to a scan output port bit
    # -----------------------------------------------------------------------
    def segment(self, module_name, start_bit):
        key = (module_name, start_bit)
        if key in self.segments:
            return self.segments[key]
        block = self.block(module_name)
        net = block.find(start_bit)
        flops = []
        inverters = 0
        clocks = set()
        visited = set()
        position = "%s %s" % (module_name, start_bit)
        while True:
            found = self.successors(block, net)
            if not found:
                raise NetlistError("chain broken behind %s: no scan input or %s port follows"
                                   % (position, self.scan_out_name))
            if len(found) > 1:
                names = [describe(block, element) for element in found]
                raise NetlistError("chain forks behind %s into %s" % (position, ", ".join(names)))
            kind, target, inversions = found[0]
            inverters += inversions
            if kind == "port":
                result = (flops, inverters, target, clocks)
                self.segments[key] = result
                return result
            if kind == "flop":
                name = block.name(target)
                if name in visited:
                    raise NetlistError("chain loops back to flop %s" % name)
                visited.add(name)
                pins = block.pins[target]
                clocks.add(self.clock_source(block, pins.get("CLK")))
                output = "QN" if "QN" in pins else "Q"
                flops.append((name, output == "QN"))
                if output not in pins:
                    raise NetlistError("scan flop %s drives nothing" % name)
                net = pins[output]
                position = "flop %s" % name
                continue
            index, pin = target
            sub_flops, sub_inverters, end_port, sub_clocks = self.segment(block.cell(index), pin)
            instance = block.name(index)
            flops.extend(("%s/%s" % (instance, flop), qn) for flop, qn in sub_flops)
            inverters += sub_inverters
            for source in sub_clocks:
                if source[0] == "port":
                    outer = self.clock_source(block, block.pins[index].get(source[1]))
                    clocks.add((outer[0], outer[1], outer[2] ^ source[2]))
                else:
                    clocks.add((source[0], "%s/%s" % (instance, source[1]), source[2]))
            if end_port not in block.pins[index]:
                raise NetlistError("%s/%s is not connected" % (instance, end_port))
            net = block.pins[index][end_port]
            position = "%s/%s" % (instance, end_port)


def describe(block, element):
    kind, target, _ = element
    if kind == "port":
        return "port %s" % target
    if kind == "flop":
        return "flop %s" % block.name(target)
    return "%s/%s" % (block.name(target[0]), target[1])


# ---------------------------------------------------------------------------
# Chain list
# ---------------------------------------------------------------------------
def read_chain_list(arguments):
    chains = []
    entries = list(arguments.chain or [])
    if arguments.chains:
        with open(arguments.chains) as handle:
            for line in handle:
                line = line.split("#")[0].strip()
                if line:
                    entries.append(":".join(line.split()))
    for entry in entries:
        parts = entry.split(":")
        if len(parts) != 3:
            raise NetlistError("chain %s is not SCAN_IN:SCAN_OUT:CLOCK" % entry)
        chains.append(tuple(parts))
    if not chains:
        raise NetlistError("no chains given")
    return chains


# The flow's own listing, lines of the form
# "chain 2  rx_clk  807 flops  first NAME  last NAME", gives each chain's
# expected length and end flops.
def read_flow_report(path):
    listed = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops(?:\s+first\s+(\S+)\s+last\s+(\S+))?", line)
            if match:
                ends = [plain_name(name) for name in match.group(4, 5) if name]
                listed[int(match.group(1))] = (int(match.group(3)), ends)
    if not listed:
        raise NetlistError("%s lists no chains" % path)
    return listed


def plain_name(name):
    return name.lstrip("\\").replace("\\", "")


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
def chain_stream(index):
    shift = (5 * index) % len(PATTERN)
    pattern = PATTERN[shift:] + PATTERN[:shift]
    return "0" * FLUSH_BITS + pattern + "0" * FLUSH_BITS


def port_range(module, name):
    if name in module.ranges:
        return "[%d:%d] " % module.ranges[name]
    return ""


def write_bench(path, top, chains, results, clocks, held):
    longest = max(result["flops"] for result in results)
    stream_bits = len(chain_stream(0))
    cycles = longest + stream_bits
    drive = {}
    for scan_in, _, _ in chains:
        drive.setdefault(scan_in.split("[")[0], None)

    lines = []
    add = lines.append
    add("// Generated by scan_shift.py for %s" % top.name)
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add("  localparam int CHAINS = %d;" % len(chains))
    add("  localparam int CYCLES = %d;" % cycles)
    add("  localparam int STREAM_BITS = %d;" % stream_bits)
    add("  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(r["flops"]) for r in results))
    add("  localparam bit PARITY [CHAINS] = '{%s};" % ", ".join(str(r["parity"]) for r in results))
    add("  localparam bit [STREAM_BITS-1:0] STREAM [CHAINS] = '{")
    streams = []
    for index in range(len(chains)):
        # Bit 0 of the vector is the first bit shifted in.
        streams.append("    %d'b%s" % (stream_bits, chain_stream(index)[::-1]))
    add(",\n".join(streams))
    add("  };")
    add("")
    add("  logic shift_clock = 1'b0;")
    add("  always #%g shift_clock = !shift_clock;" % (PERIOD_NS / 2))
    add("")
    for port in top.port_order:
        if top.direction.get(port) == "input" and port in drive:
            add("  logic %s%s_drive = '0;" % (port_range(top, port), port))
        elif top.direction.get(port) == "output":
            add("  wire %s%s_seen;" % (port_range(top, port), port))
    add("")
    add("  %s dut (" % top.name)
    connections = []
    for port in top.port_order:
        direction = top.direction.get(port)
        if direction == "output":
            connections.append("    .%s(%s_seen)" % (port, port))
        elif port in clocks:
            connections.append("    .%s(shift_clock)" % port)
        elif port in held:
            connections.append("    .%s(%s)" % (port, held[port]))
        elif port in drive:
            connections.append("    .%s(%s_drive)" % (port, port))
        else:
            connections.append("    .%s('0)" % port)
    add(",\n".join(connections))
    add("  );")
    add("")
    add("  function automatic logic expected(int chain, int cycle);")
    add("    int position;")
    add("    position = cycle - LENGTH[chain] + 1;")
    add("    if (position >= STREAM_BITS) return PARITY[chain];")
    add("    return STREAM[chain][position] ^ PARITY[chain];")
    add("  endfunction")
    add("")
    add("  logic seen [CHAINS];")
    add("  int   failures [CHAINS];")
    add("  int   failed_chains;")
    add("")
    add("  initial begin")
    add("    foreach (failures[chain]) failures[chain] = 0;")
    add("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    for index, (scan_in, _, _) in enumerate(chains):
        add("      %s_drive%s = cycle < STREAM_BITS ? STREAM[%d][cycle] : 1'b0;"
            % (scan_in.split("[")[0], bit_select(scan_in), index))
    add("      @(posedge shift_clock);")
    add("      @(negedge shift_clock);")
    for index, (_, scan_out, _) in enumerate(chains):
        add("      seen[%d] = %s_seen%s;" % (index, scan_out.split("[")[0], bit_select(scan_out)))
    add("      for (int chain = 0; chain < CHAINS; chain++) begin")
    add("        if (cycle == LENGTH[chain] - 1) begin")
    add("          $display(\"chain %0d: flush of zeros shows %b, parity from the netlist %0d\",")
    add("                   chain, seen[chain], PARITY[chain]);")
    add("        end")
    add("        if (cycle >= LENGTH[chain] - 1 && seen[chain] !== expected(chain, cycle)) begin")
    add("          if (failures[chain] == 0) begin")
    add("            $error(\"chain %0d: bit %0d of the stream (shift %0d) expected %b, seen %b\",")
    add("                   chain, cycle - LENGTH[chain] + 1, cycle + 1, expected(chain, cycle), seen[chain]);")
    add("          end")
    add("          failures[chain]++;")
    add("        end")
    add("      end")
    add("    end")
    add("")
    add("    failed_chains = 0;")
    add("    for (int chain = 0; chain < CHAINS; chain++) begin")
    add("      if (failures[chain] != 0) failed_chains++;")
    add("      $display(\"chain %0d: %0d flops, %0d wrong bits of %0d\", chain, LENGTH[chain],")
    add("               failures[chain], CYCLES - LENGTH[chain] + 1);")
    add("    end")
    add("    if (failed_chains == 0) $display(\"scan shift PASS: %0d chains\", CHAINS);")
    add("    else $display(\"scan shift FAIL: %0d of %0d chains\", failed_chains, CHAINS);")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bit_select(port_bit):
    return port_bit[len(port_bit.split("[")[0]):]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write a shift testbench.")
    parser.add_argument("--netlist", nargs="+", required=True, help="stitched netlist files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--chain", action="append", help="SCAN_IN:SCAN_OUT:CLOCK, e.g. scan_in[0]:scan_out[0]:core_clk")
    parser.add_argument("--chains", help="file with one chain a line: SCAN_IN SCAN_OUT CLOCK")
    parser.add_argument("--clock", action="append", default=[], help="further clock ports to run")
    parser.add_argument("--hold", action="append", default=["scan_en=1'b1", "test_mode=1'b1"],
                        help="PORT=VALUE held during the shift")
    parser.add_argument("--flow-report", help="the flow's chain listing, checked against the trace")
    parser.add_argument("--out", required=True, help="folder for the testbench and file list")
    arguments = parser.parse_args()

    try:
        chains = read_chain_list(arguments)
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError("top module %s is not in the netlist" % arguments.top)
        models = read_model_ports(arguments.models)
        scan_in_name = chains[0][0].split("[")[0]
        scan_out_name = chains[0][1].split("[")[0]
        design = Design(modules, models, scan_in_name, scan_out_name)
        top = modules[arguments.top]

        # Trace
        results = []
        errors = []
        for index, (scan_in, scan_out, clock) in enumerate(chains):
            try:
                flops, inverters, end_port, sources = design.segment(arguments.top, scan_in)
            except NetlistError as error:
                errors.append("chain %d (%s): %s" % (index, scan_in, error))
                results.append(None)
                continue
            if end_port != scan_out:
                errors.append("chain %d: %s reaches %s, not %s" % (index, scan_in, end_port, scan_out))
            wrong = [source for source in sources if source != ("port", clock, False)]
            for kind, name, inverted in wrong:
                errors.append("chain %d: flops clocked from %s %s%s, not %s"
                              % (index, kind, name, " inverted" if inverted else "", clock))
            inverting = sum(1 for _, qn in flops if qn) + inverters
            results.append({"flops": len(flops), "inverters": inverters, "parity": inverting % 2,
                            "names": flops, "end": end_port})

        if arguments.flow_report:
            for index, (length, ends) in sorted(read_flow_report(arguments.flow_report).items()):
                matching = [number for number, chain in enumerate(chains) if chain[0] == "%s[%d]" % (scan_in_name, index)]
                if not matching:
                    errors.append("flow report lists chain %d, which is not in the chain list" % index)
                    continue
                result = results[matching[0]]
                if not result or not result["names"]:
                    continue
                if result["flops"] != length:
                    errors.append("chain %d: %d flops traced, %d in the flow report" % (index, result["flops"], length))
                traced = [plain_name(result["names"][0][0]), plain_name(result["names"][-1][0])]
                if ends and ends != traced:
                    errors.append("chain %d: traced from %s to %s, the flow report says %s to %s"
                                  % (index, traced[0], traced[1], ends[0], ends[1]))

        # Report
        print("%-5s  %-14s  %-14s  %-10s  %6s  %9s  %6s" % ("chain", "scan in", "scan out", "clock",
                                                            "flops", "inverters", "parity"))
        for index, ((scan_in, scan_out, clock), result) in enumerate(zip(chains, results)):
            if result:
                print("%-5d  %-14s  %-14s  %-10s  %6d  %9d  %6d" % (index, scan_in, scan_out, clock,
                                                                 result["flops"], result["inverters"], result["parity"]))
            else:
                print("%-5d  %-14s  %-14s  %-10s  %6s" % (index, scan_in, scan_out, clock, "broken"))
        traced = sum(result["flops"] for result in results if result)
        print("scan flops: %d in the netlist, %d on the listed chains" % (design.scan_flops(arguments.top), traced))
        if errors:
            for error in errors:
                print("ERROR: " + error)
            print("scan trace FAIL: %d errors" % len(errors))
            return 1

        # Outputs
        os.makedirs(arguments.out, exist_ok=True)
        with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
            for index, result in enumerate(results):
                for position, (name, _) in enumerate(result["names"]):
                    handle.write("%d %d %s\n" % (index, position, name))
        held = dict(entry.split("=", 1) for entry in arguments.hold)
        clocks = set(clock for _, _, clock in chains) | set(arguments.clock)
        for port in clocks | set(held):
            if top.direction.get(port) != "input":
                raise NetlistError("%s is not an input of %s" % (port, arguments.top))
        write_bench(os.path.join(arguments.out, "scan_shift_tb.sv"), top, chains, results, clocks, held)
        variants = os.path.join(arguments.out, "cell_variants.v")
        write_cell_variants(variants, modules, models)
        with open(os.path.join(arguments.out, "files.f"), "w") as handle:
            for path in arguments.models + [variants] + arguments.netlist:
                handle.write(os.path.abspath(path) + "\n")
            handle.write(os.path.abspath(os.path.join(arguments.out, "scan_shift_tb.sv")) + "\n")
        print("scan trace PASS: %d chains, testbench in %s" % (len(chains), arguments.out))
        return 0
    except (NetlistError, OSError) as error:
        print("ERROR: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
