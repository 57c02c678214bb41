"""Draw the ECO top with the ECO's cells highlighted.

Generated picture: runs/eco1_cells.png (make eco1-picture), from two dumps
of flow/eco1/picture.tcl, one of the released top's final database and one
of the ECO top's. Released cells are grey dots over the die and the
partitions' outlines; a cell that only the ECO top has is drawn as a square
coloured by kind (new flip-flop red, AND2 at a station D input green, other
gate orange, buffer cyan), a cell whose master changed is yellow, and a
released cell that the ECO removed is a white cross at its old place.
"""
import argparse
import csv
import sys

import numpy

from drop_map import write_png

KINDS = {
    "flip-flop": (255, 60, 60),
    "station gate": (60, 220, 90),
    "gate": (255, 160, 0),
    "buffer": (60, 200, 255),
    "resized": (255, 255, 0),
    "removed": (255, 255, 255),
}


def fail(message):
    sys.exit(f"eco_picture: FAIL {message}")


def read_dump(path):
    die = None
    blocks = []
    cells = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if row[0] == "die" and len(row) == 3:
                die = (float(row[1]), float(row[2]))
            elif row[0] == "block" and len(row) == 6:
                blocks.append(tuple(float(value) for value in row[2:6]))
            elif row[0] == "cell" and len(row) == 5:
                cells[row[1]] = (row[2], float(row[3]), float(row[4]))
            else:
                fail(f"{path}: unread line {row}")
    if die is None or not cells:
        fail(f"{path} has no die or no cell")
    return die, blocks, cells


def kind(master):
    if master.startswith(("SDF", "DFF")):
        return "flip-flop"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("AND2"):
        return "station gate"
    return "gate"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="dump of the released top")
    parser.add_argument("--eco", required=True, help="dump of the ECO top")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, blocks, released = read_dump(args.released)
    eco_die, _, eco = read_dump(args.eco)
    if eco_die != die:
        fail(f"the dies differ: {die} and {eco_die}")

    marks = []
    for name, (master, x, y) in eco.items():
        if name not in released:
            marks.append((kind(master), x, y))
        elif released[name][0] != master:
            marks.append(("resized", x, y))
    for name, (master, x, y) in released.items():
        if name not in eco:
            marks.append(("removed", x, y))
    if not marks:
        fail("the two databases have the same cells")

    scale = args.width / die[0]
    height = int(die[1] * scale) + 1
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:] = (20, 20, 30)

    def pixel(x, y):
        col = min(max(int(round(x * scale)), 0), args.width - 1)
        row = min(max(height - 1 - int(round(y * scale)), 0), height - 1)
        return row, col

    for x0, y0, x1, y1 in blocks:
        r0, c0 = pixel(x0, y1)
        r1, c1 = pixel(x1, y0)
        image[r0:r1 + 1, c0:c1 + 1] = (45, 45, 60)
        image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = (110, 110, 110)
        image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = (110, 110, 110)
    for master, x, y in eco.values():
        row, col = pixel(x, y)
        image[row, col] = (90, 90, 90)
    for name in ("buffer", "gate", "station gate", "flip-flop", "resized"):
        for what, x, y in marks:
            if what == name:
                row, col = pixel(x, y)
                image[max(row - 2, 0):row + 3, max(col - 2, 0):col + 3] = KINDS[what]
    for what, x, y in marks:
        if what == "removed":
            row, col = pixel(x, y)
            for step in range(-4, 5):
                for r, c in ((row + step, col + step), (row + step, col - step)):
                    if 0 <= r < height and 0 <= c < args.width:
                        image[r, c] = KINDS["removed"]
    write_png(args.out, image)
    counts = {name: sum(1 for what, _, _ in marks if what == name) for name in KINDS}
    print(f"eco_picture: {args.out}, " + ", ".join(f"{count} {name}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
