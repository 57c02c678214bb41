#!/usr/bin/env python3
# Picture of the top's static drop

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib

import numpy


def fail(message):
    sys.exit(f"drop_map.py: FAIL {message}")


# Die area and the placed partitions (name, x, y, orientation) of a DEF, in um.
def read_def(path, master):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not area:
        fail(f"{path} has no rectangular DIEAREA")
    die = [int(value) / units for value in area.groups()]
    pattern = rf"- (\S+) {master} .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    blocks = [(name, int(x) / units, int(y) / units, orient)
              for name, x, y, orient in re.findall(pattern, text)]
    return die, blocks


def read_size(path, master):
    text = open(path).read()
    found = re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not found:
        fail(f"{path} has no size for {master}")
    return float(found.group(1)), float(found.group(2))


# Drop of every instance pin of a net in mV, from the analysis' voltage file.
def read_drops(path, net, supply):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), 1000 * drop))
    if not drops:
        fail(f"{path} has no pins")
    return drops


# Blue through green and yellow to red from no drop to the limit, magenta above it.
def colour(fraction):
    if fraction > 1:
        return (255, 0, 255)
    stops = [(0.0, (0, 0, 160)), (0.25, (0, 160, 255)), (0.5, (0, 200, 0)), (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of VDD and VSS over the die.")
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the analysed top's DEF")
    parser.add_argument("--lef", required=True, help="abstract of the partition")
    parser.add_argument("--bumps", required=True, help="bump sources of the run")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage (V)")
    parser.add_argument("--limits", required=True, help="limits file whose ir_drop_pct is the full scale")
    parser.add_argument("--master", default="cpr_tributary")
    parser.add_argument("--scale", type=float, default=1.5, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, blocks = read_def(args.def_file, args.master)
    width, height = read_size(args.lef, args.master)
    sources = tomllib.load(open(args.bumps, "rb"))["power"]["sources"]
    limit = tomllib.load(open(args.limits, "rb"))["limits"]["ir_drop_pct"]
    full_scale = 10 * limit * args.supply
    x_low, y_low, x_high, y_high = die
    panel_width = int((x_high - x_low) * args.scale) + 1
    panel_height = int((y_high - y_low) * args.scale) + 1
    gap = 12
    bar = 16
    image = numpy.full((2 * panel_height + 2 * gap + bar, panel_width, 3), 255, dtype=numpy.uint8)
    print(f"drop_map.py: die {x_high - x_low:.3f} x {y_high - y_low:.3f} um, {len(blocks)} partitions, "
          f"full scale {full_scale:.1f} mV ({limit}% of {args.supply} V)")

    for panel, net in enumerate(("VDD", "VSS")):
        top = panel * (panel_height + gap)
        drops = read_drops(f"{args.ir}/{net}.voltage.csv", net, args.supply)

        def pixel(x, y):
            column = min(panel_width - 1, max(0, int((x - x_low) * args.scale)))
            row = min(panel_height - 1, max(0, int((y_high - y) * args.scale)))
            return top + row, column

        # Fill each partition with its own drop, and draw its outline.
        names = {block[0] for block in blocks}
        block_drops = {}
        for name, _x, _y, drop in drops:
            if name in names:
                block_drops[name] = max(drop, block_drops.get(name, 0.0))
        for name, x, y, _orient in blocks:
            if name not in block_drops:
                fail(f"{net} has no drop for {name}")
            row0, column0 = pixel(x, y + height)
            row1, column1 = pixel(x + width, y)
            image[row0:row1 + 1, column0:column1 + 1] = colour(block_drops[name] / full_scale)
            image[row0:row1 + 1, [column0, column1]] = 0
            image[[row0, row1], column0:column1 + 1] = 0

        # Put the worst pin of each pixel of the top's own cells over them.
        worst = {}
        for name, x, y, drop in drops:
            if name in names:
                continue
            place = pixel(x, y)
            worst[place] = max(drop, worst.get(place, 0.0))
        for (row, column), drop in worst.items():
            image[row, column] = colour(drop / full_scale)

        # Mark the bumps black and the worst pin with a cross.
        for _layer, x, y in sources[net]:
            row, column = pixel(x, y)
            image[max(top, row - 1):row + 2, max(0, column - 1):column + 2] = 0
        name, x, y, drop = max(drops, key=lambda item: item[3])
        row, column = pixel(x, y)
        for step in range(-6, 7):
            for dr, dc in ((step, step), (step, -step)):
                if top <= row + dr < top + panel_height and 0 <= column + dc < panel_width:
                    image[row + dr, column + dc] = (255, 255, 255) if abs(step) < 2 else 0
        print(f"drop_map.py: {net} worst {drop:.2f} mV ({100 * drop / 1000 / args.supply:.3f}%) "
              f"at {name} ({x:.3f}, {y:.3f})")

    # Scale bar from no drop to the limit.
    for column in range(panel_width):
        image[-bar:, column] = colour(column / (panel_width - 1))
    write_png(args.out, image)
    print(f"drop_map.py: wrote {args.out}")


if __name__ == "__main__":
    main()
