#!/usr/bin/env python3
# Spine edge pin table

import argparse
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import doc_section  # noqa: E402

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_pins(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, x, layer = line.split()
            pins.append((name, float(x), layer))
    return pins


def read_lef(path):
    # die size and the centre of every signal pin's first shape
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    if not size:
        sys.exit(f"pin_table.py: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        body = match.group(2)
        if not re.search(r"USE\s+SIGNAL", body):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)
        if not shape:
            sys.exit(f"pin_table.py: pin {match.group(1)} has no shape in {path}")
        layer, x0, y0, x1, y1 = shape.group(1), *map(float, shape.groups()[1:])
        pins[match.group(1)] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def groups(pins):
    # runs of one port's bits in ascending order, or single pins
    runs = []
    for index, (name, x, layer) in enumerate(pins):
        match = BIT.match(name)
        port, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        last = runs[-1] if runs else None
        if last and bit is not None and last["port"] == port and last["bit"] == bit - 1 and last["layer"] == layer:
            last.update(bit=bit, last=name, last_x=x, count=last["count"] + 1, end=index)
        else:
            runs.append(dict(port=port, bit=bit, first=name, last=name, first_x=x, last_x=x,
                             layer=layer, count=1, start=index, end=index))
    return runs


def main():
    parser = argparse.ArgumentParser(description="Write the partition's pin order table from its pin file and LEF.")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    for path in (args.pins, args.lef):
        if not os.path.exists(path):
            sys.exit(f"pin_table.py: {path} is missing")
    pins = read_pins(args.pins)
    width, height, lef_pins = read_lef(args.lef)
    print(f"pin_table.py: {len(pins)} pins in {args.pins}, die {width} x {height} um in {args.lef}")

    # the pin file must be what the abstract carries, on the spine (north) edge
    faults = []
    if set(lef_pins) != {name for name, _, _ in pins}:
        faults.append(f"the pin sets differ: only in the LEF {sorted(set(lef_pins) - {p[0] for p in pins})[:5]}, "
                      f"only in the pin file {sorted({p[0] for p in pins} - set(lef_pins))[:5]}")
    for name, x, layer in pins:
        if name not in lef_pins:
            continue
        lef_layer, lef_x, lef_y = lef_pins[name]
        if lef_layer != layer or abs(lef_x - x) > 0.0015 or abs(lef_y - height) > 0.5:
            faults.append(f"{name}: {layer} at x = {x} in the pin file, {lef_layer} at ({lef_x:.4f}, {lef_y:.4f}) in the LEF")
    if any(b[1] <= a[1] for a, b in zip(pins, pins[1:])):
        faults.append("the pin file is not ordered west to east")
    if faults:
        for fault in faults[:10]:
            print(f"pin_table.py: FAIL {fault}")
        sys.exit(f"pin_table.py: FAIL {len(faults)} differences between {args.pins} and {args.lef}")

    # The north row is placed MX, which mirrors y within the outline and keeps x.
    def placed(x, y, orientation):
        return (x, y) if orientation == "R0" else (x, height - y)

    edge = max(lef_pins[name][2] for name, _, _ in pins)
    edge = height if abs(edge - height) < 0.5 else edge
    south_edge = placed(0.0, edge, "R0")[1]
    north_edge = placed(0.0, edge, "MX")[1]

    summary = (
        f"{len(pins)} signal pins on the spine edge of a {width:g} by {height:g} um partition, "
        f"from x = {pins[0][1]:.3f} to {pins[-1][1]:.3f} um. "
        f"In the south row (R0) they lie on the instance's north edge (y = {south_edge:g} um), "
        f"and in the north row (MX) on its south edge (y = {north_edge:g} um), which faces the spine.")
    lines = textwrap.wrap(summary, 78) + [
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 10 34 8 8 20 20",
        "",
        "   * - Order",
        "     - Pins, west to east",
        "     - Count",
        "     - Layer",
        "     - South row, x (um)",
        "     - North row, x (um)",
    ]
    for run in groups(pins):
        order = f"{run['start'] + 1}" if run["count"] == 1 else f"{run['start'] + 1} to {run['end'] + 1}"
        names = f"``{run['first']}``" if run["count"] == 1 else f"``{run['first']}`` to ``{run['last']}``"
        span = []
        for orientation in ("R0", "MX"):
            first = placed(run["first_x"], edge, orientation)[0]
            last = placed(run["last_x"], edge, orientation)[0]
            span.append(f"{first:.3f}" if run["count"] == 1 else f"{first:.3f} to {last:.3f}")
        lines += [f"   * - {order}", f"     - {names}", f"     - {run['count']}", f"     - {run['layer']}",
                  f"     - {span[0]}", f"     - {span[1]}"]
    doc_section.replace(args.doc, "pin-order", "scripts/pin_table.py", "make pin-table",
                        f"{args.pins} and the partition's LEF", lines)
    print(f"pin_table.py: {len(groups(pins))} rows written to {args.doc}")


if __name__ == "__main__":
    main()
