#!/usr/bin/env python3
"""Count standard cells by unit in a netlist that keeps the module boundaries."""

import argparse
import re
import sys
from collections import defaultdict

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def read_library(path):
    """Area of each cell, and the cells that hold a flip-flop."""
    areas = {}
    flops = set()
    cell = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell is not None and cell not in areas:
                areas[cell] = float(found.group(1))
            if cell is not None and re.match(r"\s*ff\s*\(", line):
                flops.add(cell)
    return areas, flops


def unit_of(module):
    """Variants of one module (m$1, m$v1, m__hash) count as one unit."""
    return re.sub(r"(\$v?\d+|__[0-9a-f]{8})$", "", module)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="standard cells, for their areas")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    areas, flops = read_library(arguments.liberty)
    if arguments.top not in modules:
        sys.exit(f"cell_count: {arguments.top} is not a module of {arguments.netlist}")

    # own cells of each module, then totals through the hierarchy
    own = {}
    for module, instances in modules.items():
        cells = [kind for kind, _ in instances if kind not in modules and kind in areas]
        own[module] = (len(cells), sum(kind in flops for kind in cells), sum(areas[kind] for kind in cells))
    unknown = sorted({kind for instances in modules.values() for kind, _ in instances
                      if kind not in modules and kind not in areas})

    totals = {}

    def total(module):
        if module not in totals:
            figures = list(own[module])
            for kind, _ in modules[module]:
                if kind in modules:
                    figures = [mine + inner for mine, inner in zip(figures, total(kind))]
            totals[module] = tuple(figures)
        return totals[module]

    # every instance of a unit, with its cells below it
    units = defaultdict(lambda: [0, 0, 0, 0.0])

    def walk(module):
        for kind, _ in modules[module]:
            if kind in modules:
                entry = units[unit_of(kind)]
                entry[0] += 1
                for index, figure in enumerate(total(kind)):
                    entry[index + 1] += figure
                walk(kind)

    walk(arguments.top)

    print(f"{'unit':<24} {'instances':>9} {'cells':>9} {'each':>8} {'registers':>9} {'area um2':>12}")
    for unit in sorted(units, key=lambda name: -units[name][1]):
        instances, count, registers, area = units[unit]
        print(f"{unit:<24} {instances:>9} {count:>9} {count // instances:>8} {registers:>9} {area:>12.0f}")
    count, registers, area = own[arguments.top]
    print(f"{'(top level glue)':<24} {1:>9} {count:>9} {count:>8} {registers:>9} {area:>12.0f}")
    count, registers, area = total(arguments.top)
    print(f"{'total':<24} {'':>9} {count:>9} {'':>8} {registers:>9} {area:>12.0f}")
    print("cells inside nested units also count in the unit that holds them")
    if unknown:
        print(f"not counted (macros and cells without an area): {', '.join(unknown)}")


if __name__ == "__main__":
    main()
