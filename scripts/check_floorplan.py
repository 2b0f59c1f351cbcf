#!/usr/bin/env python3
"""Hold a level's placed design and its flow settings to the floorplan and scan targets."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# targets of the floorplan and scan plan, by level
TARGETS = {
    "mser_engine": {
        "utilization_pct": 62.0,
        "die_mm2": 3.30,
        "die_um": (2330.0, 1400.0),
        "die_tolerance": 0.05,
        "top_signal_layer": "Metal5",
        "forbidden_layer": "TopMetal1",
        "chains": 3,
        "engine_chains": 0,
    },
    "siderite_mser": {
        "aspect": 1.6,
        "aspect_tolerance": 0.02,
        "die_mm2": 15.5,
        "channel_um": 150.0,
        "engine_orients": {0: "N", 1: "N", 2: "FS", 3: "FS"},
        "top_signal_layer": "Metal5",
        "forbidden_layer": "TopMetal2",
        "tm1_coverage_pct": 35.0,
        "tm1_coverage_tolerance": 2.0,
        "taps_per_rail": 5,
        "chains": 16,
        "engine_chains": 12,
    },
}

ORIENT_DEF = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail=""):
        print(f"{'pass' if ok else 'FAIL'}  {name}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def plain(name):
    return name.replace("\\", "")


def read_settings(folder):
    settings = {}
    files = sorted(Path(folder).glob("*.tcl"))
    if not files:
        raise RuntimeError(f"no settings in {folder}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
            value = match.group(2)
            if value.startswith("{"):
                settings[match.group(1)] = value[1:-1].split()
            else:
                settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(float(v) for v in r) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = [v / units for v in die]

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [(int(x) / units, int(y) / units, int(n) * int(sx) / units) for _, x, y, n, _, sx, _ in rows]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[plain(match.group(1))] = {
            "master": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        body = match.group(3)
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", body):
            layer = port.group(1)
            x1, y1, x2, y2, x, y = (int(v) / units for v in port.groups()[1:])
            ports.append((layer, x + x1, y + y1, x + x2, y + y2))
        use = re.search(r"\+ USE (\w+)", body)
        pins.setdefault(plain(match.group(1)), {"use": use.group(1) if use else "SIGNAL", "ports": []})["ports"] += ports
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        blockages.append([int(v) / units for v in match.groups()[1:]])
    design["blockages"] = blockages

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        nets[plain(match.group(1))] = [(plain(inst), plain(pin)) for inst, pin in connections]
    design["nets"] = nets

    wiring = r"(?:NEW|ROUTED|FIXED|COVER|SHIELD)\s+(\w+)"
    design["signal_layers"] = set(re.findall(wiring, section(text, "NETS")))
    design["layers_used"] = design["signal_layers"] | set(re.findall(wiring, section(text, "SPECIALNETS")))
    straps = collections.defaultdict(set)
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "SPECIALNETS"), re.M | re.S):
        stripes = r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)"
        for width, x, y1, x2, y2 in re.findall(stripes, net.group(2)):
            if x2 in ("*", x):
                straps[plain(net.group(1))].add((int(x) / units, int(width) / units, abs(int(y2) - int(y1)) / units))
    design["tm1_straps"] = straps
    return design


def macro_box(component, view):
    width, height = view["width"], view["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def oriented(x, y, width, height, orient):
    """A point of a macro's own frame in the placed frame, whose origin is the placed box's lower left corner."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_side(component, view):
    """Edge of the placed macro nearest to the mean of its signal pins."""
    points = [oriented((r[0] + r[2]) / 2, (r[1] + r[3]) / 2, view["width"], view["height"], component["orient"])
              for pin in view["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    if not points:
        return None
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    turned = component["orient"] in ("E", "W", "FE", "FW")
    width, height = (view["height"], view["width"]) if turned else (view["width"], view["height"])
    distances = {"bottom": y, "top": height - y, "left": x, "right": width - x}
    return min(distances, key=distances.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def in_groups(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def pin_edge(port, die):
    layer, x1, y1, x2, y2 = port
    if x1 <= die[0] + 0.01:
        return "west"
    if x2 >= die[2] - 0.01:
        return "east"
    if y1 <= die[1] + 0.01:
        return "south"
    if y2 >= die[3] - 0.01:
        return "north"
    return "inside"


def core_box(design, views):
    rows = design["rows"]
    heights = [views[c["master"]]["height"] for c in design["components"].values() if views[c["master"]]["class"] == "CORE"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows),
            max(r[1] for r in rows) + (min(heights) if heights else 0.0))


def check_layers(report, targets, settings, design):
    layers = settings["SIGNAL_LAYERS"] + settings["CLOCK_LAYERS"] + [settings["PIN_HOR_LAYER"], settings["PIN_VER_LAYER"]]
    report.check(f"signal layers end at {targets['top_signal_layer']}",
                 settings["SIGNAL_LAYERS"][-1] == targets["top_signal_layer"] and targets["forbidden_layer"] not in layers,
                 " ".join(settings["SIGNAL_LAYERS"]))
    above = sorted(layer for layer in design["signal_layers"] if layer.startswith("Top"))
    report.check(f"no signal wire above {targets['top_signal_layer']}", not above, ", ".join(above))
    report.check(f"nothing on {targets['forbidden_layer']}", targets["forbidden_layer"] not in design["layers_used"],
                 ", ".join(sorted(design["layers_used"])))


def check_placed(report, views, design, macros, boxes, keepout):
    components = design["components"]
    unplaced = [n for n, c in components.items() if not c["placed"]]
    report.check("every cell placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else f"{len(components)} cells")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.check("macros apart", not clashes, str(clashes[:2]) if clashes else f"{len(names)} macros")
    intruders = []
    for name, component in components.items():
        if name in macros or not component["placed"]:
            continue
        view = views[component["master"]]
        cell = (component["x"], component["y"], component["x"] + view["width"], component["y"] + view["height"])
        for macro, box in boxes.items():
            grown = (box[0] - keepout + 0.01, box[1] - keepout + 0.01, box[2] + keepout - 0.01, box[3] + keepout - 0.01)
            if overlap(cell, grown):
                intruders.append((name, macro))
    report.check("macro keep-outs clear of cells", not intruders,
                 f"{len(intruders)} cells, such as {intruders[0]}" if intruders else f"{keepout} um")


def check_pins(report, design, groups):
    """groups: (label, patterns, test of a port's edge and centre)"""
    die = design["die"]
    misplaced = collections.defaultdict(list)
    counts = collections.Counter()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((g for g in groups if in_groups(name, g[1])), None)
        if group is None or not pin["ports"]:
            misplaced["pin groups"].append((name, "no shape" if group else "in no pin group"))
            continue
        port = pin["ports"][0]
        edge = pin_edge(port, die)
        centre = ((port[1] + port[3]) / 2, (port[2] + port[4]) / 2)
        counts[group[0]] += 1
        if not group[2](edge, *centre):
            misplaced[group[0]].append((name, f"{edge} at ({centre[0]:.1f}, {centre[1]:.1f})"))
    report.check("every signal pin in a pin group", not misplaced["pin groups"], str(misplaced["pin groups"][:3]))
    for label, _, _ in groups:
        faults = misplaced[label]
        report.check(f"{label} pins", counts[label] > 0 and not faults,
                     f"{len(faults)} of {counts[label]}, such as {faults[:3]}" if faults else f"{counts[label]} pins")


def check_engine(report, targets, settings, views, design):
    components = design["components"]
    report.check("starting utilization", float(settings["CORE_UTILIZATION"]) == targets["utilization_pct"],
                 f"{settings['CORE_UTILIZATION']}%")
    report.check("macro orientations", settings["MACRO_NORTH_ORIENT"] == "R0" and settings["MACRO_SOUTH_ORIENT"] == "MX"
                 and settings["MACRO_WEST_ORIENT"] == "R90",
                 f"north {settings['MACRO_NORTH_ORIENT']}, south {settings['MACRO_SOUTH_ORIENT']}, "
                 f"west {settings['MACRO_WEST_ORIENT']}")
    check_layers(report, targets, settings, design)

    # outline
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    want_width, want_height = targets["die_um"]
    tolerance = targets["die_tolerance"]
    report.check("die outline", die_width * die_height / 1e6 <= targets["die_mm2"]
                 and abs(die_width / want_width - 1) <= tolerance and abs(die_height / want_height - 1) <= tolerance,
                 f"{die_width:.2f} x {die_height:.2f} um, {die_width * die_height / 1e6:.3f} mm2")
    core = core_box(design, views)
    width, height = core[2] - core[0], core[3] - core[1]

    # utilization
    macros = {n: c for n, c in components.items() if views[c["master"]]["class"] == "BLOCK"}
    filler = re.compile(r"fill|decap")
    cell_area = sum(views[c["master"]]["width"] * views[c["master"]]["height"] for n, c in components.items()
                    if n not in macros and not filler.search(c["master"]))
    macro_area = sum(views[c["master"]]["width"] * views[c["master"]]["height"] for c in macros.values())
    utilization = 100 * (cell_area + macro_area) / (width * height)
    report.check("placed utilization", targets["utilization_pct"] - 2 <= utilization <= float(settings["PLACE_MAX_UTILIZATION"]),
                 f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

    # macros: row, edge, orientation, pins toward the logic
    roles = ({role: "north" for role in settings["MACRO_NORTH_ROW"]} | {role: "south" for role in settings["MACRO_SOUTH_ROW"]}
             | {settings["MACRO_WEST"]: "west"})
    placement = {
        "north": (ORIENT_DEF[settings["MACRO_NORTH_ORIENT"]], "bottom"),
        "south": (ORIENT_DEF[settings["MACRO_SOUTH_ORIENT"]], "top"),
        "west": (ORIENT_DEF[settings["MACRO_WEST_ORIENT"]], "right"),
    }
    gap = float(settings["MACRO_BACK_GAP"])
    boxes = {}
    found = {}
    for name, component in sorted(macros.items()):
        view = views[component["master"]]
        box = macro_box(component, view)
        boxes[name] = box
        role = next((r for r in roles if re.search(rf"(^|\.){r}\.", name.replace("/", "."))), None)
        if role is None:
            report.check(f"macro {name} in the plan", False, "no role")
            continue
        found[role] = box
        side = pin_side(component, view)
        want_orient, want_side = placement[roles[role]]
        on_edge = {"north": box[3] >= core[3] - gap, "south": box[1] <= core[1] + gap, "west": box[0] <= core[0] + 0.01}[roles[role]]
        report.check(f"macro {role}",
                     on_edge and component["orient"] == want_orient and side == want_side
                     and core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                     f"{component['orient']} at ({box[0]:.2f}, {box[1]:.2f}), pins {side}, "
                     f"{'on' if on_edge else 'off'} its {roles[role]} edge")
    missing = sorted(set(roles) - set(found))
    report.check("every macro of the plan placed", not missing, ", ".join(missing))
    if missing:
        return
    check_placed(report, views, design, macros, boxes, float(settings["MACRO_KEEPOUT"]))

    # room for hold buffers beyond the pin edges
    keepout = float(settings["MACRO_KEEPOUT"])
    without_strip = []
    for name, box in boxes.items():
        side = pin_side(macros[name], views[macros[name]["master"]])
        if side in ("bottom", "top"):
            edge = box[1] - keepout if side == "bottom" else box[3] + keepout
            strip = any(b[0] <= box[0] + 0.01 and b[2] >= box[2] - 0.01 and (abs(b[3] - edge) < 0.02 or abs(b[1] - edge) < 0.02)
                        for b in design["blockages"])
        else:
            edge = box[0] - keepout if side == "left" else box[2] + keepout
            strip = any(b[1] <= box[1] + 0.01 and b[3] >= box[3] - 0.01 and (abs(b[2] - edge) < 0.02 or abs(b[0] - edge) < 0.02)
                        for b in design["blockages"])
        if not strip:
            without_strip.append(name)
    report.check("hold strip along every pin edge", not without_strip, ", ".join(without_strip[:2]))

    # pins: pixels at the south end of the west edge, outputs at the south end of the east edge, and the cluster
    # between node bank 2 and the run store
    line = found[settings["MACRO_WEST"]]
    bank2 = found[settings["MACRO_SOUTH_ROW"][0]]
    store = found[settings["MACRO_SOUTH_ROW"][1]]
    reach = keepout + float(settings["PIN_EDGE_MARGIN"]) + float(settings["PIN_STREAM_SPAN"])
    check_pins(report, design, [
        ("pixel", settings["PIN_WEST_PORTS"], lambda edge, x, y: edge == "west" and y < line[1]),
        ("output", settings["PIN_EAST_PORTS"], lambda edge, x, y: edge == "east" and store[3] < y <= store[3] + reach),
        ("south cluster", settings["PIN_SOUTH_PORTS"], lambda edge, x, y: edge == "south" and bank2[2] < x < store[0]),
    ])


def check_top(report, targets, settings, views, design, taps):
    components = design["components"]
    check_layers(report, targets, settings, design)

    # outline
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    report.check("die aspect", abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"]
                 and float(settings["CORE_ASPECT"]) == targets["aspect"], f"{die_width:.2f} x {die_height:.2f} um, {aspect:.3f}")
    report.check("die area", die_width * die_height / 1e6 <= targets["die_mm2"], f"{die_width * die_height / 1e6:.3f} mm2")

    # engines two by two, the south row mirrored
    engines = {}
    for name, component in components.items():
        match = re.fullmatch(r"g_engine\[(\d+)\]\.u_engine", name)
        if match and component["master"] == settings["ENGINE_MASTER"] and component["placed"]:
            engines[int(match.group(1))] = component
    report.check("four engines placed", sorted(engines) == [0, 1, 2, 3], ", ".join(sorted(map(str, engines))))
    if sorted(engines) != [0, 1, 2, 3]:
        return
    boxes = {index: macro_box(component, views[component["master"]]) for index, component in engines.items()}
    north_west, north_east, south_west, south_east = (boxes[index] for index in range(4))
    orients = {index: component["orient"] for index, component in engines.items()}
    report.check("engines two by two", north_west[2] < north_east[0] and south_west[2] < south_east[0]
                 and south_west[3] < north_west[1] and south_east[3] < north_east[1]
                 and orients == targets["engine_orients"],
                 ", ".join(f"{index} {orients[index]} at ({box[0]:.1f}, {box[1]:.1f})" for index, box in boxes.items()))
    vertical = min(north_east[0] - north_west[2], south_east[0] - south_west[2])
    horizontal = min(north_west[1] - south_west[3], north_east[1] - south_east[3])
    report.check("channels", min(vertical, horizontal) >= targets["channel_um"],
                 f"{vertical:.2f} um vertical, {horizontal:.2f} um horizontal")
    macros = {name: component for name, component in components.items() if views[component["master"]]["class"] == "BLOCK"}
    check_placed(report, views, design, macros, {name: macro_box(c, views[c["master"]]) for name, c in macros.items()},
                 float(settings["ENGINE_KEEPOUT"]))

    # pins: streams west and east, clock and reset at the west mouth of the horizontal channel, ring and test ports
    # south in the vertical channel
    mouth = (max(south_west[3], south_east[3]), min(north_west[1], north_east[1]))
    channel = (max(north_west[2], south_west[2]), min(north_east[0], south_east[0]))
    check_pins(report, design, [
        ("pixel", settings["PIN_WEST_PORTS"], lambda edge, x, y: edge == "west"),
        ("output", settings["PIN_EAST_PORTS"], lambda edge, x, y: edge == "east"),
        ("clock and reset", settings["PIN_CENTRE_PORTS"], lambda edge, x, y: edge == "west" and mouth[0] < y < mouth[1]),
        ("ring and test", settings["PIN_SOUTH_PORTS"], lambda edge, x, y: edge == "south" and channel[0] < x < channel[1]),
    ])

    # supply: taps on the north edge, TopMetal1 straps
    supply_ok = True
    detail = []
    for rail, start in (("VDD", 0), ("VSS", 1)):
        ports = design["pins"].get(rail, {"ports": []})["ports"]
        xs = sorted((p[1] + p[3]) / 2 for p in ports)
        want = [(2 * k + 1) * die_width / 20 for k in range(start, 2 * targets["taps_per_rail"], 2)]
        good = (len(xs) == targets["taps_per_rail"] and all(p[0] == "TopMetal1" and pin_edge(p, die) == "north" for p in ports)
                and all(abs(a - b) < 1.0 for a, b in zip(xs, want)))
        listed = sorted(float(t[2]) for t in taps if t[0] == rail)
        good = good and len(listed) == len(xs) and all(abs(a - b) < 0.01 for a, b in zip(xs, listed))
        supply_ok &= good
        detail.append(f"{rail} {len(xs)} at " + " ".join(f"{x:.0f}" for x in xs))
    report.check("supply taps on the north edge", supply_ok, "; ".join(detail))
    core = core_box(design, views)
    coverage = []
    for rail in ("VDD", "VSS"):
        straps = {(x, width) for x, width, length in design["tm1_straps"].get(rail, ()) if length >= (core[3] - core[1]) / 2}
        coverage.append(100 * sum(width for _, width in straps) / (core[2] - core[0]))
    report.check("TopMetal1 strap coverage a rail",
                 all(abs(share - targets["tm1_coverage_pct"]) <= targets["tm1_coverage_tolerance"] for share in coverage),
                 f"VDD {coverage[0]:.1f}%, VSS {coverage[1]:.1f}%, {100 * float(settings['PDN_TM1_WIDTH']) / float(settings['PDN_TM1_PITCH']):.1f}% set")
    return engines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--taps", help="supply_taps.csv of the top")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    report = Report()
    targets = TARGETS[args.level]
    settings = read_settings(args.config)
    views = read_lefs(args.lef)
    design = read_def(args.def_file)
    chains = json.loads(Path(args.chains).read_text())

    components = design["components"]
    missing = sorted({c["master"] for c in components.values()} - views.keys())
    report.check("every master has a LEF view", not missing, ", ".join(missing[:5]))
    if missing or not design["rows"]:
        report.check("placement rows", bool(design["rows"]))
        return 1

    if args.level == "siderite_mser":
        if not args.taps:
            raise RuntimeError("the top needs --taps")
        taps = [line.split(",") for line in Path(args.taps).read_text().split("\n")[1:] if line.strip()]
        engines = check_top(report, targets, settings, views, design, taps)
    else:
        check_engine(report, targets, settings, views, design)
        engines = {}
    check_chains(report, targets, settings, views, design, chains, engines or {})
    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} of the checks failed")
    return 1 if report.failures else 0


def check_chains(report, targets, settings, views, design, chains, engines):
    components = design["components"]
    nets = design["nets"]
    scan_cells = settings["SCAN_CELLS"]
    plain_to_scan = dict(zip(scan_cells[0::2], scan_cells[1::2]))
    scan_masters = set(plain_to_scan.values())

    # pin to net, and the driver of each net
    net_of = {}
    driver = {}
    loads = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            direction = views[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_nets = {pin: net for net, connections in nets.items() for inst, pin in connections if inst == "PIN"}

    def single_input(inst):
        pins = views[components[inst]["master"]]["pins"]
        inputs = [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def source(net, through_inverters=False):
        """The register pin or port behind a net, through buffers (and inverters with the count of them)."""
        inverted = 0
        for _ in range(64):
            if net in driver:
                inst, pin = driver[net]
                master = components[inst]["master"]
                if pin == "GCLK":
                    net = net_of.get((inst, "CLK"))
                    continue
                if single_input(inst) and (re.search(r"buf|dly", master) or (through_inverters and "inv" in master)):
                    inverted += "inv" in master
                    net = net_of.get((inst, single_input(inst)))
                    continue
                return (inst, pin, inverted % 2)
            ports = [pin for pin, port_net in port_nets.items() if port_net == net]
            return ("PIN", ports[0] if ports else None, inverted % 2)
        return (None, None, inverted % 2)

    root_cache = {}

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        if net not in root_cache:
            found = source(net, through_inverters=True)
            root_cache[net] = ("~" if found[2] else "") + (found[1] if found[0] == "PIN" and found[1] else f"net:{net}")
        return root_cache[net]

    def first_stage(register, clock):
        """True when nothing of its own clock reaches the register's D pin through logic."""
        pending = [net_of.get((register, "D"))]
        visited = set()
        while pending and len(visited) < 200:
            net = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            if net not in driver:
                continue
            inst, _ = driver[net]
            view = views[components[inst]["master"]]
            if "CLK" in view["pins"] and inst != register:
                if clock_root(inst) == clock:
                    return False
            elif "CLK" in view["pins"]:
                return False
            elif view["class"] == "CORE" and "tie" not in components[inst]["master"]:
                pending += [net_of.get((inst, p)) for p, d in view["pins"].items()
                            if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        return True

    listed = chains.get("chains", [])
    scan_in = sorted(p for p in design["pins"] if re.fullmatch(rf"{settings['SCAN_IN_PORT']}\[\d+\]", p))
    first = int(settings["SCAN_FIRST_CHAIN"])
    report.check("chain count", len(scan_in) == targets["chains"] and first == targets["engine_chains"]
                 and [c["index"] for c in listed] == list(range(first, targets["chains"])),
                 f"{len(listed)} chains of the level from {first}, {len(scan_in)} scan inputs")

    # Chains through the engines: scan_in[3n+k] reaches engine n's scan_in[k], and its scan_out[k] drives scan_out[3n+k].
    if engines:
        per_engine = targets["engine_chains"] // len(engines)
        faults = []
        for index in sorted(engines):
            inst = f"g_engine[{index}].u_engine"
            for k in range(per_engine):
                chain = per_engine * index + k
                found = source(net_of.get((inst, f"{settings['SCAN_IN_PORT']}[{k}]")), through_inverters=True)
                if found != ("PIN", f"{settings['SCAN_IN_PORT']}[{chain}]", 0):
                    faults.append((chain, f"{inst} scan_in[{k}] from {found[:2]}"))
                out_net = port_nets.get(f"{settings['SCAN_OUT_PORT']}[{chain}]")
                found = source(out_net, through_inverters=True) if out_net else (None, None, 0)
                if found != (inst, f"{settings['SCAN_OUT_PORT']}[{k}]", 0):
                    faults.append((chain, f"scan_out[{chain}] from {found[:2]}"))
            enable = source(net_of.get((inst, settings["SCAN_ENABLE_PORT"])), through_inverters=True)
            if enable != ("PIN", settings["SCAN_ENABLE_PORT"], 0):
                faults.append((inst, f"scan_en from {enable[:2]}"))
        report.check("chains through the engines", not faults,
                     str(faults[:3]) if faults else f"{per_engine * len(engines)} chains through {len(engines)} engines")

    clocks = {}
    for i in range(0, len(settings["SCAN_CHAIN_CLOCKS"]), 2):
        clocks[settings["SCAN_CHAIN_CLOCKS"][i]] = int(settings["SCAN_CHAIN_CLOCKS"][i + 1])
    seen = collections.Counter()
    faults = []
    lengths = collections.defaultdict(list)
    for chain in listed:
        registers = chain["registers"]
        lengths[chain["clock"]].append(len(registers))
        seen.update(registers)
        if any(r not in components for r in registers):
            faults.append((chain["index"], "register not in the design"))
            continue
        previous = ("PIN", chain["scan_in"])
        domains = set()
        for register in registers:
            if components[register]["master"] not in scan_masters:
                faults.append((chain["index"], f"{register} is no scan flop"))
                break
            found = source(net_of.get((register, "SCD")), through_inverters=True)
            if found != (*previous, 0):
                faults.append((chain["index"], f"{register} SCD from {found[:2]}, not {previous}"))
                break
            enable = source(net_of.get((register, "SCE")), through_inverters=True)
            if enable != ("PIN", settings["SCAN_ENABLE_PORT"], 0):
                faults.append((chain["index"], f"{register} SCE from {enable[:2]}"))
                break
            domains.add(clock_root(register))
            previous = (register, "Q")
        else:
            out_net = port_nets.get(chain["scan_out"])
            found = source(out_net, through_inverters=True) if out_net else (None, None, 0)
            if found != (*previous, 0):
                faults.append((chain["index"], f"{chain['scan_out']} from {found[:2]}, not {previous}"))
            if domains != {chain["clock"]}:
                faults.append((chain["index"], f"clocks {sorted(domains)} for {chain['clock']}"))
            last = registers[-1]
            followers = [l for l in loads.get(net_of.get((last, "Q")), [])
                         if l[1] == "D" and "CLK" in views[components[l[0]]["master"]]["pins"]]
            if len(followers) == 1 and clock_root(followers[0][0]) == chain["clock"] and first_stage(last, chain["clock"]):
                faults.append((chain["index"], f"ends on the synchronizer stage {last}"))
    report.check("chains stitched, one clock each", not faults, str(faults[:3]) if faults else "")

    balance = {clock: (min(v), max(v)) for clock, v in lengths.items()}
    report.check("chains balanced within each clock",
                 all(high - low <= 2 for low, high in balance.values())
                 and all(len(lengths[c]) == n for c, n in clocks.items()),
                 ", ".join(f"{c} {len(lengths[c])} x {lo}..{hi}" for c, (lo, hi) in balance.items()))

    excluded = [p.replace("*", ".*").replace("[", r"\[").replace("]", r"\]") for p in settings["SCAN_EXCLUDE"]]
    left = [n for n, c in components.items() if c["master"] in plain_to_scan and not any(re.fullmatch(p, n) for p in excluded)]
    unlisted = [n for n, c in components.items() if c["master"] in scan_masters and seen[n] != 1]
    report.check("every register in exactly one chain, but the excluded ones", not left and not unlisted,
                 f"{len(left)} not swapped, {len(unlisted)} not in one chain" if left or unlisted
                 else f"{sum(seen.values())} registers, {len(chains.get('excluded', []))} excluded")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError, TypeError, RuntimeError, json.JSONDecodeError) as error:
        print(f"FAIL: the check could not run: {error!r}")
        sys.exit(1)
