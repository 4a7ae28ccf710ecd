#!/usr/bin/env python3
# ============================================================================
# x_after_reset.py   File list of the reset unknown-value check
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import NetlistError, read_model_ports, read_netlists, write_cell_variants

CONTROL_PORTS = {"status_valid": "output", "chain_shift": "output"}


def main():
    parser = argparse.ArgumentParser(description="Prepare the four-state check of the control outputs after reset.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--design", nargs="+", required=True, help="RTL files, or netlist files with --netlist")
    parser.add_argument("--netlist", action="store_true", help="the design files are gate-level netlists")
    parser.add_argument("--models", nargs="*", default=[], help="cell, macro and SRAM models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    files = list(arguments.models)
    try:
        for path in arguments.design + arguments.models + [arguments.bench]:
            if not os.path.isfile(path):
                raise NetlistError("%s does not exist" % path)

        # Netlist: ports of the top and a model for every cell
        if arguments.netlist:
            modules = read_netlists(arguments.design)
            if arguments.top not in modules:
                raise NetlistError("top module %s is not in the netlist" % arguments.top)
            top = modules[arguments.top]
            for port, direction in CONTROL_PORTS.items():
                if top.direction.get(port) != direction:
                    raise NetlistError("%s has no %s %s" % (arguments.top, direction, port))
            variants = os.path.join(arguments.out, "cell_variants.v")
            write_cell_variants(variants, modules, read_model_ports(arguments.models))
            files.append(variants)
    except (NetlistError, OSError) as error:
        print("ERROR: %s" % error)
        return 1

    files += arguments.design + [arguments.bench]
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in files:
            handle.write(os.path.abspath(path) + "\n")
    print("%s check of %s: %d files in %s" % ("netlist" if arguments.netlist else "RTL", arguments.top,
                                            len(files), os.path.join(arguments.out, "files.f")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
