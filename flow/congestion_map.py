#!/usr/bin/env python3
"""Draw the global-route congestion of a placed level and count the wires across its cut lines."""

import argparse
import csv
import re
import struct
import zlib

HORIZONTAL = {"M2", "M4", "M6", "M8"}


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def colour(ratio):
    # dark blue for empty, through green and yellow, to red at full and white above it
    stops = [(0.0, (20, 20, 60)), (0.5, (40, 160, 60)), (0.8, (230, 220, 40)), (1.0, (220, 40, 30)),
             (1.2, (255, 255, 255))]
    ratio = max(0.0, min(ratio, 1.2))
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for master, x, y, orient in re.findall(r"- \S+ (fakeram\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text):
        macros.append((master, int(x) / units, int(y) / units, orient))
    return units, die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x32": (8.36, 42.0)}

    cells = {}
    xs, ys = set(), set()
    for row in csv.DictReader(open(args.csv)):
        x, y = int(row["x"]) / units, int(row["y"]) / units
        xs.add(x)
        ys.add(y)
        entry = cells.setdefault((x, y), {})
        entry[row["layer"]] = (float(row["capacity"]), float(row["usage"]))
    xs, ys = sorted(xs), sorted(ys)
    step_x = xs[1] - xs[0]
    step_y = ys[1] - ys[0]

    # Over a macro only M5 and M6 are open, so the map shows those there.
    def inside_macro(x, y):
        for master, mx, my, _ in macros:
            w, h = sizes[master]
            if mx <= x <= mx + w and my <= y <= my + h:
                return True
        return False

    width = int(die[2] * args.scale)
    height = int(die[3] * args.scale)
    pixels = bytearray(width * height * 3)
    for (x, y), layers in cells.items():
        over_macro = inside_macro(x + step_x / 2, y + step_y / 2)
        ratio = max([usage / capacity for layer, (capacity, usage) in layers.items()
                     if capacity > 0 and (not over_macro or layer in ("M5", "M6"))] or [0.0])
        red, green, blue = colour(ratio)
        for py in range(int(y * args.scale), min(height, int((y + step_y) * args.scale))):
            row = height - 1 - py
            for px in range(int(x * args.scale), min(width, int((x + step_x) * args.scale))):
                offset = (row * width + px) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))
    for master, mx, my, orient in macros:
        w, h = sizes[master]
        for px in range(int(mx * args.scale), int((mx + w) * args.scale)):
            for py in (int(my * args.scale), int((my + h) * args.scale) - 1):
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
        for py in range(int(my * args.scale), int((my + h) * args.scale)):
            for px in (int(mx * args.scale), int((mx + w) * args.scale) - 1):
                offset = ((height - 1 - py) * width + px) * 3
                pixels[offset:offset + 3] = b"\xff\xff\xff"
    write_png(args.png, pixels, width, height)

    # wires across a vertical cut in the middle of each half, over the macro row and beside it
    row_low = min(my for _, _, my, _ in macros)
    row_high = max(my + sizes[m][1] for m, _, my, _ in macros)
    lines = ["cut_x_um,layer,band,capacity,usage"]
    for cut in (die[2] / 4, 3 * die[2] / 4):
        column = max(x for x in xs if x <= cut)
        totals = {}
        for y in ys:
            band = "macro_row" if row_low <= y + step_y / 2 <= row_high else "strips"
            for layer, (capacity, usage) in cells.get((column, y), {}).items():
                if layer in HORIZONTAL:
                    key = (layer, band)
                    old = totals.get(key, (0.0, 0.0))
                    totals[key] = (old[0] + capacity, old[1] + usage)
        for (layer, band), (capacity, usage) in sorted(totals.items()):
            lines.append(f"{cut:.1f},{layer},{band},{capacity:.0f},{usage:.0f}")

    # nets whose guides cross each cut, by layer and band
    crossings = {}
    net = None
    for line in open(args.guide):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5 and words[4] in HORIZONTAL:
            x0, y0, x1, y1 = (int(v) / units for v in words[:4])
            for cut in (die[2] / 4, 3 * die[2] / 4):
                if x0 < cut < x1:
                    band = "macro_row" if row_low <= (y0 + y1) / 2 <= row_high else "strips"
                    crossings.setdefault((cut, words[4], band), set()).add(net)
    lines.append("")
    lines.append("cut_x_um,layer,band,nets")
    for (cut, layer, band), nets in sorted(crossings.items()):
        lines.append(f"{cut:.1f},{layer},{band},{len(nets)}")
    for cut in (die[2] / 4, 3 * die[2] / 4):
        nets = set().union(*[n for (c, _, _), n in crossings.items() if c == cut] or [set()])
        lines.append(f"{cut:.1f},all,all,{len(nets)}")
    open(args.summary, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
