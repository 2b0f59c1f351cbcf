#!/usr/bin/env python3
"""Draw the static drop of one supply net as a picture, from a sign-off run's NET.voltage.csv.

Each cell terminal of the file is binned into a square tile of the die (--tile, a few rows high, so that the rows
of a picture do not stripe it), and each tile shows the worst drop of its terminals: the distance of the voltage from the net's ideal value (the supply voltage for a power net, 0 V for a
ground net). The colour runs from dark blue (no drop) through green and yellow to red at the largest drop of the
file, and tiles with no terminal stay black. The scale is printed, for the document that shows the picture.
"""
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

# dark blue, blue, green, yellow, red
STOPS = numpy.array([[10, 10, 80], [30, 80, 220], [40, 190, 80], [240, 220, 40], [220, 30, 30]], dtype=float)


def read_voltages(path):
    xs, ys, volts = [], [], []
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if not header or [h.strip() for h in header[3:6]] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: not a voltage file (header {header})")
        for line, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) < 6:
                raise ValueError(f"{path}:{line}: {len(row)} fields, 6 expected")
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volts.append(float(row[5]))
    if not volts:
        raise ValueError(f"{path}: no terminals")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_die(path):
    """Width and height of the die in um, from the DEF's DIEAREA, which must start at the origin."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text)
    if not units or not area:
        raise ValueError(f"{path}: no UNITS or no DIEAREA from the origin")
    return int(area.group(1)) / int(units.group(1)), int(area.group(2)) / int(units.group(1))


def colour(values):
    """Colours of values in [0, 1] along the stops."""
    place = numpy.clip(values, 0.0, 1.0) * (len(STOPS) - 1)
    low = numpy.floor(place).astype(int).clip(0, len(STOPS) - 2)
    part = (place - low)[..., None]
    return STOPS[low] * (1 - part) + STOPS[low + 1] * part


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage_csv", help="NET.voltage.csv of a sign-off run's ir check")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the analysis, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net, whose ideal voltage is 0")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF, for the die area")
    parser.add_argument("--width", type=int, default=640, help="picture width in pixels")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    args = parser.parse_args()
    try:
        args.die = read_die(args.def_file)
        xs, ys, volts = read_voltages(args.voltage_csv)
        ideal = 0.0 if args.ground else args.supply
        drop = numpy.abs(volts - ideal)
        columns = max(1, int(numpy.ceil(args.die[0] / args.tile)))
        rows = max(1, int(numpy.ceil(args.die[1] / args.tile)))
        column = numpy.clip((xs / args.tile).astype(int), 0, columns - 1)
        row = numpy.clip(rows - 1 - (ys / args.tile).astype(int), 0, rows - 1)
        worst = numpy.full((rows, columns), -1.0)
        numpy.maximum.at(worst, (row, column), drop)
        top = drop.max()
        tiles = numpy.zeros((rows, columns, 3))
        seen = worst >= 0
        tiles[seen] = colour(worst[seen] / top if top > 0 else worst[seen])
        width = args.width
        height = max(1, round(width * args.die[1] / args.die[0]))
        pick_row = numpy.minimum((numpy.arange(height) * rows / height).astype(int), rows - 1)
        pick_column = numpy.minimum((numpy.arange(width) * columns / width).astype(int), columns - 1)
        pixels = tiles[pick_row][:, pick_column]
        write_png(args.output, pixels)
        at = int(drop.argmax())
        print(f"drop_map: {args.output}, {len(volts)} terminals, drop 0 (dark blue) to {1e3 * top:.2f} mV (red), "
              f"{100 * top / args.supply:.3f}% of {args.supply} V, "
              f"worst at ({xs[at]:.1f}, {ys[at]:.1f})")
    except (OSError, ValueError) as error:
        print(f"drop_map: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
