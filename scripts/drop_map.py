#!/usr/bin/env python3
"""Draws the top's static drop map from the pin voltages that sign-off's drop check writes."""

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib

PIXELS_PER_UM = 2
GAP_PIXELS = 6
BAR_PIXELS = 16
EMPTY = (64, 64, 64)
OUTLINE = (255, 255, 255)
FEED = (0, 0, 0)
WORST = (0, 0, 0)

# blue, cyan, green, yellow, red
RAMP = [(0, 0, 160), (0, 200, 255), (0, 200, 0), (255, 230, 0), (220, 0, 0)]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(fraction), len(RAMP) - 2)
    step = fraction - index
    low, high = RAMP[index], RAMP[index + 1]
    return tuple(round(a + (b - a) * step) for a, b in zip(low, high))


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = die = None
    macros = []
    placed = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("END COMPONENTS"):
                break
            else:
                match = placed.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    macros.append((match.group(1), x, y, x + width, y + height))
    if units is None or die is None:
        sys.exit(f"drop_map: no UNITS or DIEAREA in {path}")
    return die, macros


def read_drops(path, kind, volts, macros):
    drops = []
    macro_drops = {}
    with open(path, newline="") as table:
        rows = csv.reader(table)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected header in {path}")
        for row in rows:
            if len(row) != 6:
                sys.exit(f"drop_map: unparsed line in {path}: {row}")
            voltage = float(row[5])
            drop = (volts - voltage if kind == "power" else voltage) * 1e3
            name = row[0].replace("\\", "")
            if name in macros:
                macro_drops[name] = max(drop, macro_drops.get(name, drop))
            else:
                drops.append((float(row[3]), float(row[4]), drop, name))
    if not drops:
        sys.exit(f"drop_map: no cell pins in {path}")
    return drops, macro_drops


def panel(die, drops, macro_drops, limit_mv, macros, feeds):
    # worst pin in each square micron, drawn as a block of pixels
    columns = int(die[0]) + 1
    rows = int(die[1]) + 1
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop, _ in drops:
        column = min(max(int(x), 0), columns - 1)
        row = min(max(rows - 1 - int(y), 0), rows - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    width = columns * PIXELS_PER_UM
    height = rows * PIXELS_PER_UM
    pixels = []
    for line in worst:
        colours = [EMPTY if value is None else colour(value / limit_mv) for value in line]
        expanded = [shade for shade in colours for _ in range(PIXELS_PER_UM)]
        pixels.extend([list(expanded) for _ in range(PIXELS_PER_UM)])

    def point(x, y):
        return int(x * PIXELS_PER_UM), height - 1 - int(y * PIXELS_PER_UM)

    # each macro is filled with the drop at its own supply node
    for name, x0, y0, x1, y1 in macros:
        left, top = point(x0, y1)
        right, bottom = point(x1, y0)
        if name in macro_drops:
            fill = colour(macro_drops[name] / limit_mv)
            for row in range(max(top, 0), min(bottom, height - 1) + 1):
                for column in range(max(left, 0), min(right, width - 1) + 1):
                    pixels[row][column] = fill
        for column in range(max(left, 0), min(right, width - 1) + 1):
            pixels[max(top, 0)][column] = OUTLINE
            pixels[min(bottom, height - 1)][column] = OUTLINE
        for row in range(max(top, 0), min(bottom, height - 1) + 1):
            pixels[row][max(left, 0)] = OUTLINE
            pixels[row][min(right, width - 1)] = OUTLINE
    for x, y in feeds:
        column, row = point(x, y)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[row + dy][column + dx] = FEED
    x, y = worst_point(drops, macro_drops, macros)[:2]
    column, row = point(x, y)
    for step in range(-8, 9):
        for dx, dy in ((step, step), (step, -step)):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                pixels[row + dy][column + dx] = WORST
    return pixels


def worst_point(drops, macro_drops, macros):
    x, y, drop, name = max(drops, key=lambda entry: entry[2])
    for macro, x0, y0, x1, y1 in macros:
        if macro_drops.get(macro, -1.0) > drop:
            x, y, drop, name = (x0 + x1) / 2, (y0 + y1) / 2, macro_drops[macro], macro
    return x, y, drop, name


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder, with NET.voltage.csv")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros to outline")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--limits", required=True, help="limits file with ir_drop_pct")
    parser.add_argument("--volts", type=float, required=True, help="supply of the drop analysis")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    with open(options.config, "rb") as config:
        sources = tomllib.load(config)["power"]["sources"]
    with open(options.limits, "rb") as limits:
        limit_pct = tomllib.load(limits)["limits"]["ir_drop_pct"]
    limit_mv = limit_pct / 100 * options.volts * 1e3
    die, macros = read_def(options.layout, lef_sizes(options.lef))
    macros = [(name.replace("\\", ""), *box) for name, *box in macros]
    names = {name for name, *_ in macros}

    panels = []
    for net, kind in ((options.power, "power"), (options.ground, "ground")):
        drops, macro_drops = read_drops(f"{options.ir}/{net}.voltage.csv", kind, options.volts, names)
        feeds = [(x, y) for _, x, y in sources[net]]
        panels.append(panel(die, drops, macro_drops, limit_mv, macros, feeds))
        x, y, drop, name = worst_point(drops, macro_drops, macros)
        cell = max(drops, key=lambda entry: entry[2])
        print(f"{net}: worst {drop:.2f} mV ({drop / options.volts / 10:.3f}%) at {name} ({x:.3f}, {y:.3f}),"
              f" worst standard cell {cell[2]:.2f} mV at {cell[3]} ({cell[0]:.3f}, {cell[1]:.3f}), scale 0 to {limit_mv:.1f} mV")

    width = len(panels[0][0])
    image = []
    for index, pixels in enumerate(panels):
        if index:
            image.extend([[OUTLINE] * (width + GAP_PIXELS + BAR_PIXELS)] * GAP_PIXELS)
        for row, line in enumerate(pixels):
            bar = colour(1.0 - row / (len(pixels) - 1))
            image.append(line + [OUTLINE] * GAP_PIXELS + [bar] * BAR_PIXELS)
    write_png(options.output, image)


if __name__ == "__main__":
    main()
