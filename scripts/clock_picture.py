"""Draw the routed top's clock tree from the dump of flow/top/clock_picture.tcl.

Generated picture: runs/top_clock.png (make top-clock-picture). Each clock
connection is drawn as a straight line from its driver to its load: the
trunk and the taps in white, and each group's tree in its own colour, over
the die and the partitions' outlines.
"""
import argparse
import csv
import sys

import numpy

from drop_map import write_png

COLOURS = {
    "trunk": (255, 255, 255),
    "west_capture": (255, 80, 80),
    "east_align": (255, 160, 0),
    "port_registers": (255, 0, 255),
    "stations_0": (80, 200, 255),
    "stations_1": (80, 255, 120),
    "stations_2": (80, 200, 255),
    "stations_3": (80, 255, 120),
    "registers": (200, 200, 120),
    "partition_0": (255, 255, 0),
    "partition_1": (255, 255, 0),
    "partition_2": (255, 255, 0),
    "partition_3": (255, 255, 0),
}


def fail(message):
    sys.exit(f"clock_picture: FAIL {message}")


def line(image, scale, height, x0, y0, x1, y1, rgb, width=1):
    steps = int(max(abs(x1 - x0), abs(y1 - y0)) * scale) + 1
    xs = numpy.linspace(x0, x1, steps + 1) * scale
    ys = height - 1 - numpy.linspace(y0, y1, steps + 1) * scale
    for dx in range(width):
        for dy in range(width):
            cols = numpy.clip(numpy.round(xs).astype(int) + dx, 0, image.shape[1] - 1)
            rows = numpy.clip(numpy.round(ys).astype(int) + dy, 0, image.shape[0] - 1)
            image[rows, cols] = rgb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = None
    blocks = []
    wires = []
    with open(args.dump) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row[0] == "die":
                die = (float(row[1]), float(row[2]))
            elif row[0] == "block":
                blocks.append(tuple(float(value) for value in row[2:6]))
            elif row[0] == "wire":
                wires.append((row[1], row[2], *(float(value) for value in row[3:7])))
            else:
                fail(f"unknown line {row}")
    if die is None or not wires:
        fail(f"{args.dump} has no die or no clock connection")
    unknown = sorted({wire[0] for wire in wires} - set(COLOURS))
    if unknown:
        fail(f"no colour for the groups {unknown}")

    scale = args.width / die[0]
    height = int(die[1] * scale) + 1
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:] = (20, 20, 30)
    for x0, y0, x1, y1 in blocks:
        for a, b, c, d in ((x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0)):
            line(image, scale, height, a, b, c, d, (110, 110, 110))
    # sinks first, then the tree cells' connections, then the trunk on top
    for kinds, width in ((("sink",), 1), (("cell",), 2)):
        for group, kind, x0, y0, x1, y1 in wires:
            if kind in kinds and group != "trunk":
                line(image, scale, height, x0, y0, x1, y1, COLOURS[group], width)
    for group, kind, x0, y0, x1, y1 in wires:
        if group == "trunk":
            line(image, scale, height, x0, y0, x1, y1, COLOURS[group], 3)
    write_png(args.out, image)
    print(f"clock_picture: {args.out}, {args.width} x {height}, {len(wires)} connections")


if __name__ == "__main__":
    main()
