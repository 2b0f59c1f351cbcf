#!/usr/bin/env python3
"""Hold the supply straps and vias to a share of the technology LEF's DC current limits."""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

BIN_UM = 50.0


def read_limits(tech_lef):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width for metal, mA per cut for vias."""
    limits = {}
    cut_layers = set()
    text = Path(tech_lef).read_text()
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        LAYER_ORDER.append(name)
        if re.search(r"TYPE\s+CUT", body):
            cut_layers.add(name)
        density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)", body)
        if density:
            limits[name] = float(density.group(1))
    return limits, cut_layers


def read_macro_sizes(lefs):
    """Outlines of the blocks (SRAM macros, or the engine at the top), whose own grids are not judged here."""
    sizes = {}
    for path in lefs:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size and re.search(r"CLASS\s+BLOCK", match.group(2)):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_cell_supply_pins(lefs):
    """Supply pin shapes of the standard cells (CLASS CORE), by cell and layer, in the cell's own frame.

    The grid analysis carries each cell's current through its supply pin's shapes, the rail's width and the stub into
    the cell, so those shapes are judged like the supply wires of the DEF."""
    cells = {}
    for path in lefs:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size or not re.search(r"CLASS\s+CORE", body):
                continue
            rects = []
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                layer = None
                for line in pin.group(2).splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    box = re.match(r"\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", line)
                    if box and layer:
                        rects.append((layer, tuple(float(v) for v in box.groups())))
            cells[match.group(1)] = ((float(size.group(1)), float(size.group(2))), rects)
    return cells


def placed_rect(rect, size, orient, x, y):
    """A rectangle of a cell's frame placed at (x, y) in the orientation of a row (N, S, FN or FS)."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"a standard cell placed in orientation {orient}, which this check does not turn")
    return (x + x1, y + y1, x + x2, y + y2)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


class Shapes:
    """Supply wires of one layer, binned by location."""

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, box, width):
        x1, y1, x2, y2 = box
        for bx in range(int(x1 // BIN_UM), int(x2 // BIN_UM) + 1):
            for by in range(int(y1 // BIN_UM), int(y2 // BIN_UM) + 1):
                self.bins[(bx, by)].append((box, width))

    def holding(self, x, y):
        for box, value in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), []):
            x1, y1, x2, y2 = box
            if x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3:
                return box, value
        return None

    def meeting(self, box):
        """First shape that meets a box, such as the span between the two nodes of a via branch."""
        x1, y1, x2, y2 = box
        for bx in range(int(x1 // BIN_UM), int(x2 // BIN_UM) + 1):
            for by in range(int(y1 // BIN_UM), int(y2 // BIN_UM) + 1):
                for shape, value in self.bins.get((bx, by), []):
                    if shape[0] <= x2 + 1e-3 and x1 <= shape[2] + 1e-3 and shape[1] <= y2 + 1e-3 and y1 <= shape[3] + 1e-3:
                        return shape, value
        return None

    def width_at(self, x, y, horizontal):
        """Widest wire across the segment's direction that holds the point."""
        best = None
        for (x1, y1, x2, y2), width in self.bins.get((int(x // BIN_UM), int(y // BIN_UM)), []):
            if x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3:
                across = (y2 - y1) if horizontal else (x2 - x1)
                across = width if width else across
                best = across if best is None else max(best, across)
        return best


def read_def(path, macro_sizes, cell_pins):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    cuts = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
        name, body = match.groups()
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
        layers = re.search(r"LAYERS (\S+) (\S+) (\S+)", body)
        size = re.search(r"CUTSIZE (\d+) (\d+)", body)
        spacing = re.search(r"CUTSPACING (\d+) (\d+)", body)
        enclosure = re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body)
        if layers and size:
            rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            space_x, space_y = (int(v) for v in spacing.groups()) if spacing else (0, 0)
            a, b, c, d = (int(v) for v in enclosure.groups()) if enclosure else (0, 0, 0, 0)
            half_x = (columns * int(size.group(1)) + (columns - 1) * space_x) / 2 + max(a, c)
            half_y = (rows * int(size.group(2)) + (rows - 1) * space_y) / 2 + max(b, d)
            cuts[name] = (layers.group(1), layers.group(3), rows * columns, half_x / units, half_y / units)

    shapes = collections.defaultdict(Shapes)
    vias = collections.defaultdict(Shapes)
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "SPECIALNETS"), re.M | re.S):
        for part in re.split(r"\+ ROUTED|\bNEW\b", net.group(2)):
            wire = re.match(r"\s*(\S+)\s+(\d+)(.*)", part, re.S)
            if not wire:
                continue
            layer, width, rest = wire.group(1), int(wire.group(2)) / units, wire.group(3)
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", rest):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            via = re.search(r"\)\s*(\S+)\s*$", rest.strip())
            if rect:
                x1, y1, x2, y2 = (int(v) / units for v in rect.groups())
                if points:
                    x1, y1, x2, y2 = x1 + points[0][0], y1 + points[0][1], x2 + points[0][0], y2 + points[0][1]
                shapes[layer].add((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), 0.0)
                continue
            if via and via.group(1) in cuts and points:
                lower, upper, count, half_x, half_y = cuts[via.group(1)]
                x, y = points[-1]
                vias[(lower, upper)].add((x - half_x, y - half_y, x + half_x, y + half_y), count)
            if len(points) >= 2 and width > 0:
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    half = width / 2
                    shapes[layer].add((min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half),
                                      width)

    macros = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        master = match.group(2)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if master in cell_pins and place:
            size, rects = cell_pins[master]
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            for layer, rect in rects:
                shapes[layer].add(placed_rect(rect, size, place.group(3), x, y), 0.0)
            continue
        if master in macro_sizes and place:
            width, height = macro_sizes[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            macros.append((x, y, x + width, y + height))
    return shapes, vias, macros


def inside(point, boxes):
    x, y = point
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes)


def check_net(path, scale, share, limits, cut_layers, shapes, vias, macros):
    """Worst use of the limit on each layer, and the faults: segments over it, and supply metal not found.

    The grid analysis splits a via array into several branches, so the branches of one array are summed and the sum is
    shared among its cuts."""
    worst = {}
    over = []
    unknown = 0
    in_macros = 0
    rows = 0
    arrays = collections.defaultdict(float)

    def judge(layer, density, where):
        if layer not in limits:
            raise ValueError(f"{path}: the technology LEF gives {layer} no DC current limit")
        use = density / (share * limits[layer])
        if layer not in worst or use > worst[layer][0]:
            worst[layer] = (use, density, where)
        if use > 1:
            over.append((use, layer, density, where))

    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or len(header) < 7:
            raise ValueError(f"{path}: not a current file (header {header})")
        for row in reader:
            if not row:
                continue
            rows += 1
            layer_a, layer_b = row[0], row[3]
            xa, ya, xb, yb = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            milliamps = abs(float(row[6])) * 1e3 * scale
            middle = ((xa + xb) / 2, (ya + yb) / 2)
            if layer_a != layer_b:
                pair = tuple(sorted((layer_a, layer_b), key=order))
                found = None
                for point in (middle, (xa, ya), (xb, yb)):
                    found = found or (vias[pair].holding(*point) if pair in vias else None)
                # The grid model can join a via array at nodes just outside its cuts, so the span between the two
                # nodes is searched last.
                if found is None and pair in vias:
                    found = vias[pair].meeting((min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)))
                if found is None:
                    if inside(middle, macros):
                        in_macros += 1
                    else:
                        unknown += 1
                    continue
                arrays[(pair, found[0], found[1])] += milliamps
                continue
            horizontal = abs(ya - yb) < abs(xa - xb)
            width = shapes[layer_a].width_at(*middle, horizontal) if layer_a in shapes else None
            if width is None:
                if inside(middle, macros):
                    in_macros += 1
                elif not any(layer_a in pair and found.holding(*middle) for pair, found in vias.items()):
                    unknown += 1
                continue
            judge(layer_a, milliamps / width, middle)

    for (pair, box, count), milliamps in arrays.items():
        cut = next((name for name in cut_layers if order(pair[0]) < order(name) < order(pair[1])), None)
        if cut is None:
            raise ValueError(f"{path}: no cut layer between {pair[0]} and {pair[1]}")
        judge(cut, milliamps / count, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if rows == 0:
        raise ValueError(f"{path}: no segments")
    return worst, over, unknown, in_macros, rows


LAYER_ORDER = []


def order(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder of the sign-off run's NET.current.csv files")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the supply wires")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[],
                        help="cell and macro LEFs, for the macro outlines and the cells' supply pin shapes")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="current scale over the run's power")
    parser.add_argument("--share", type=float, default=0.7, help="share of the limit allowed")
    args = parser.parse_args()

    try:
        limits, cut_layers = read_limits(args.tech_lef)
        shapes, vias, macros = read_def(args.def_file, read_macro_sizes(args.lef), read_cell_supply_pins(args.lef))
        failures = 0
        for net in args.nets:
            path = Path(args.ir) / f"{net}.current.csv"
            if not path.is_file():
                print(f"FAIL  {net}: {path} is missing")
                failures += 1
                continue
            worst, over, unknown, in_macros, rows = check_net(path, args.scale, args.share, limits, cut_layers,
                                                              shapes, vias, macros)
            for layer, (use, density, (x, y)) in sorted(worst.items(), key=lambda item: -item[1][0]):
                unit = "mA a cut" if layer in cut_layers else "mA/um"
                print(f"{'FAIL' if use > 1 else 'pass'}  {net} {layer}: {density:.3f} {unit} at ({x:.1f}, {y:.1f}), "
                      f"{100 * use * args.share:.1f}% of the limit {limits[layer]}")
            if over:
                failures += 1
                print(f"FAIL  {net}: {len(over)} segments over {100 * args.share:.0f}% of the limit")
            if unknown:
                failures += 1
                print(f"FAIL  {net}: {unknown} segments outside the macros match no supply wire or via in the DEF")
            print(f"      {net}: {rows} segments at {args.scale} x the run's current, {in_macros} inside macros not judged")
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  {error}")
        return 1
    print("PASS" if failures == 0 else f"FAIL: {failures} nets fail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
