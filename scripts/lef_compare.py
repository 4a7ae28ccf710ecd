#!/usr/bin/env python3
# ============================================================================
# lef_compare.py   Built LEF abstract against a released one
# ============================================================================

import argparse
import re
import sys

TOLERANCE = 0.0005
MOST_FAULTS = 10

# Blocks at library level that end with END NAME, and those that end with END KEYWORD
NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")
KEYWORD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


class LefError(Exception):
    pass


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


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = 0


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def shapes(self):
        return [shape for port in self.ports for shape in port]


class Reader:
    """Tokens of one LEF, each with its line number, and a cursor over them."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise LefError(f"LEF {path}: {error}")
        self.tokens = []
        for number, line in enumerate(lines, 1):
            line = re.sub(r'"[^"]*"', '""', line).split("#", 1)[0]
            self.tokens.extend((word, number) for word in line.replace(";", " ; ").split())
        self.index = 0

    def next(self):
        if self.index >= len(self.tokens):
            raise LefError(f"LEF {self.path}: ends inside a statement")
        word = self.tokens[self.index][0]
        self.index += 1
        return word

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def fail(self, text):
        number = self.tokens[min(self.index, len(self.tokens)) - 1][1] if self.tokens else 0
        raise LefError(f"LEF {self.path} line {number}: {text}")

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self):
        word = self.next()
        try:
            return float(word)
        except ValueError:
            self.fail(f"number expected, found {word}")

    def skip_block(self, end_words):
        while True:
            word = self.next()
            if word == "END" and self.peek() == end_words:
                self.next()
                return

    def end(self, name=None):
        word = self.next()
        if word != "END":
            self.fail(f"END expected, found {word}")
        if name is not None:
            found = self.next()
            if found != name:
                self.fail(f"END {name} expected, found END {found}")


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while reader.peek() is not None:
        word = reader.next()
        if word == "MACRO":
            macro = read_macro(reader, reader.next())
            macros[macro.name] = macro
        elif word == "END" and reader.peek() == "LIBRARY":
            break
        elif word in NAMED_BLOCKS and reader.peek() not in (None, ";"):
            reader.skip_block(reader.next())
        elif word in KEYWORD_BLOCKS:
            reader.skip_block(word)
        elif word == "BEGINEXT":
            while reader.next() != "ENDEXT":
                pass
        else:
            reader.statement()
    if not macros:
        raise LefError(f"LEF {path}: no MACRO")
    return macros


def read_macro(reader, name):
    macro = Macro(name)
    while True:
        word = reader.next()
        if word == "END":
            found = reader.next()
            if found != name:
                reader.fail(f"END {name} expected, found END {found}")
            return macro
        if word == "PIN":
            pin = read_pin(reader, reader.next())
            if pin.name in macro.pins:
                reader.fail(f"pin {pin.name} is given twice")
            macro.pins[pin.name] = pin
        elif word == "OBS":
            macro.obstructions = len(read_port(reader, "OBS"))
        elif word == "DENSITY":
            reader.skip_block("DENSITY")
        elif word == "CLASS":
            macro.cell_class = " ".join(reader.statement())
        elif word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail("SIZE not understood")
            macro.size = (float(words[0]), float(words[2]))
        elif word == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                reader.fail("ORIGIN not understood")
            macro.origin = (float(words[0]), float(words[1]))
        else:
            reader.statement()


def read_pin(reader, name):
    pin = Pin(name)
    while True:
        word = reader.next()
        if word == "END":
            found = reader.next()
            if found != name:
                reader.fail(f"END {name} expected, found END {found}")
            return pin
        if word == "PORT":
            pin.ports.append(read_port(reader, f"pin {name}"))
        elif word == "DIRECTION":
            pin.direction = " ".join(reader.statement())
        elif word == "USE":
            pin.use = " ".join(reader.statement())
        else:
            reader.statement()


# Shapes of a PORT or of OBS: (layer, kind, coordinates), with a RECT's
# corners put in order.
def read_port(reader, owner):
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            words = reader.statement()
            if not words:
                reader.fail(f"{owner}: LAYER without a name")
            layer = words[0]
            continue
        if word in ("CLASS", "WIDTH"):
            reader.statement()
            continue
        if word not in ("RECT", "POLYGON", "PATH", "VIA"):
            reader.fail(f"{owner}: {word} not understood")
        words = reader.statement()
        if words[:1] == ["MASK"]:
            words = words[2:]
        if "ITERATE" in words:
            reader.fail(f"{owner}: ITERATE is not read")
        if word == "VIA":
            if len(words) != 3:
                reader.fail(f"{owner}: VIA not understood")
            shapes.append((f"via {words[2]}", word, (float(words[0]), float(words[1]))))
            continue
        if layer is None:
            reader.fail(f"{owner}: {word} before any LAYER")
        try:
            values = tuple(float(value) for value in words if value not in ("(", ")"))
        except ValueError:
            reader.fail(f"{owner}: {word} not understood")
        if word == "RECT":
            if len(values) != 4:
                reader.fail(f"{owner}: RECT not understood")
            x0, y0, x1, y1 = values
            values = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        elif len(values) < 4 or len(values) % 2:
            reader.fail(f"{owner}: {word} not understood")
        shapes.append((layer, word, values))


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def near(first, second):
    return len(first) == len(second) and all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(f'{value:g}' for value in values)}"


def offsets(values):
    return tuple(value - values[index % 2] for index, value in enumerate(values))


# Shapes that match within the tolerance pair off first. Of those left, a
# shape found on another layer, or of the same size elsewhere, or else the
# nearest of its layer, is reported as a change of that shape.
def shape_changes(reference, built):
    left = list(built)
    unmatched = []
    for shape in reference:
        found = next((index for index, other in enumerate(left)
                      if other[0] == shape[0] and other[1] == shape[1] and near(other[2], shape[2])), None)
        if found is None:
            unmatched.append(shape)
        else:
            left.pop(found)

    changes = []
    for shape in unmatched:
        layer, kind, values = shape
        tests = (
            (lambda other: other[1] == kind and near(other[2], values),
             lambda other: f"{text(shape)} is now on {other[0]}"),
            (lambda other: other[0] == layer and other[1] == kind and near(offsets(other[2]), offsets(values)),
             lambda other: f"{text(shape)} moved by ({other[2][0] - values[0]:.4f}, "
                           f"{other[2][1] - values[1]:.4f}) to {text(other)}"),
            (lambda other: other[0] == layer and other[1] == kind and len(other[2]) == len(values),
             lambda other: f"{text(shape)} changed to {text(other)}"),
        )
        for matches, describe in tests:
            candidates = [index for index, other in enumerate(left) if matches(left[index])]
            if candidates:
                best = min(candidates, key=lambda index: sum(abs(a - b) for a, b in zip(left[index][2], values)))
                changes.append(describe(left.pop(best)))
                break
        else:
            changes.append(f"{text(shape)} is missing")
    changes.extend(f"{text(other)} is new" for other in left)
    return changes


def compare(reference, built, results):
    name = reference.name
    outline = []
    if not reference.size or not built.size:
        outline.append("SIZE missing")
    elif not near(reference.size, built.size):
        outline.append(f"SIZE {built.size[0]:g} BY {built.size[1]:g}, released {reference.size[0]:g} BY "
                       f"{reference.size[1]:g}")
    if not near(reference.origin, built.origin):
        outline.append(f"ORIGIN {built.origin[0]:g} {built.origin[1]:g}, released "
                       f"{reference.origin[0]:g} {reference.origin[1]:g}")
    if reference.cell_class != built.cell_class:
        outline.append(f"CLASS {built.cell_class}, released {reference.cell_class}")
    size = f"{reference.size[0]:g} by {reference.size[1]:g} um" if reference.size else "no size"
    results.add(f"outline {name}", not outline, f"{size}, origin {reference.origin[0]:g} "
                f"{reference.origin[1]:g}, class {reference.cell_class}", outline)

    missing = sorted(set(reference.pins) - set(built.pins))
    extra = sorted(set(built.pins) - set(reference.pins))
    results.add(f"pin names {name}", not missing and not extra,
                f"{len(built.pins)} pins built, {len(reference.pins)} released",
                [f"{pin}: missing" for pin in missing] + [f"{pin}: not in the release" for pin in extra])

    common = sorted(set(reference.pins) & set(built.pins))
    types = []
    shapes = []
    count = 0
    for pin_name in common:
        old, new = reference.pins[pin_name], built.pins[pin_name]
        if (old.direction, old.use) != (new.direction, new.use):
            types.append(f"{pin_name}: {new.direction} {new.use}, released {old.direction} {old.use}")
        if len(old.ports) != len(new.ports):
            shapes.append(f"{pin_name}: {len(new.ports)} ports, released {len(old.ports)}")
        count += len(old.shapes())
        shapes.extend(f"{pin_name}: {change}" for change in shape_changes(old.shapes(), new.shapes()))
    results.add(f"pin types {name}", not types, f"direction and use of {len(common)} pins", types)
    results.add(f"pin shapes {name}", not shapes,
                f"{count} released shapes of {len(common)} pins, within {TOLERANCE} um", shapes)
    results.info(f"obstructions {name}", f"{built.obstructions} shapes built, {reference.obstructions} "
                                          f"released (not compared)")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compares a built LEF abstract with a released one.")
    parser.add_argument("--reference", required=True, help="released LEF")
    parser.add_argument("--built", required=True, help="LEF of this build")
    parser.add_argument("--macro", help="macro to compare (the only one of the release if not given)")
    options = parser.parse_args()
    results = Results()
    checks = ("outline", "pin names", "pin types", "pin shapes")

    try:
        reference = read_lef(options.reference)
        built = read_lef(options.built)
        name = options.macro
        if name is None:
            if len(reference) != 1:
                raise LefError(f"{options.reference} holds {len(reference)} macros, so --macro is needed")
            name = next(iter(reference))
        for path, macros in ((options.reference, reference), (options.built, built)):
            if name not in macros:
                raise LefError(f"{path} has no macro {name}")
    except LefError as error:
        for check in checks:
            results.add(f"{check} {options.macro or ''}".strip(), False, f"not run: {error}")
        return results.close()

    compare(reference[name], built[name], results)
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
