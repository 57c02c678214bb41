#!/usr/bin/env python3
# Hand-off view check

import argparse
import mmap
import os
import re
import struct
import sys

LEVELS = ["cpr_tributary", "cpr_top"]
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
SRAM = "fakeram7_256x32"
SRAM_CORNER = "TT"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(", re.MULTILINE)
SOURCED = re.compile(r"source\s+\[file join \[file dirname \[info script\]\]\s+(\S+?)\]")


def liberty_corner(path):
    with open(path, errors="replace") as handle:
        head = handle.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    if not voltage or not temperature:
        return None
    found = (float(voltage.group(1)), float(temperature.group(1)))
    for corner, nominal in CORNERS.items():
        if abs(found[0] - nominal[0]) < 1e-3 and abs(found[1] - nominal[1]) < 1e-3:
            return corner
    return None


def masters(netlist):
    with open(netlist, errors="replace") as handle:
        text = handle.read()
    return {name for name in INSTANCE.findall(text)
            if name not in ("module", "input", "output", "inout", "wire", "assign") and not STANDARD_CELL.search(name)}


def gds_structure(path, name):
    # The STRNAME record of a cell, and whether the cell ends right after it.
    padded = name.encode() + (b"\0" if len(name) % 2 else b"")
    record = struct.pack(">H", 4 + len(padded)) + b"\x06\x06" + padded
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        index = data.find(record)
        if index < 0:
            return "absent"
        following = data[index + len(record):index + len(record) + 4]
        return "empty" if following == b"\x00\x04\x07\x00" else "present"


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views and fail on a missing or empty one.")
    parser.add_argument("folder")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    args = parser.parse_args()

    failures = []
    rows = []
    print(f"check_handoff: views in {args.folder}")
    print(f"  {'view':<28}  {'kind':<11}  {'bytes':>11}  corner  note")

    def view(name, kind):
        path = os.path.join(args.folder, name)
        if not os.path.exists(path):
            failures.append(f"{name} is missing")
            return None
        size = os.path.getsize(path)
        if size == 0:
            failures.append(f"{name} is empty")
        rows.append([name, kind, size, "", ""])
        return path if size else None

    # find which levels hold the SRAM, directly or through another level
    contents = {}
    for level in args.levels:
        netlist = os.path.join(args.folder, f"{level}.v")
        if os.path.exists(netlist) and os.path.getsize(netlist):
            contents[level] = masters(netlist)
    holds_sram = {level for level, found in contents.items() if SRAM in found}
    for level, found in contents.items():
        if found & holds_sram:
            holds_sram.add(level)

    for level in args.levels:
        first = len(rows)

        # layout, with every lower level merged
        gds = view(f"{level}.gds", "GDS")
        if gds and level in contents:
            notes = []
            for master in sorted(contents[level]):
                state = gds_structure(gds, master)
                if master in args.levels and state != "present":
                    failures.append(f"{level}.gds: {master} is {state}, not merged")
                notes.append(f"{master} merged" if state == "present" else f"{master} referenced, cell {state}")
            rows[-1][4] = ", ".join(notes)

        view(f"{level}.lef", "LEF")
        view(f"{level}.v", "netlist")
        view(f"{level}.spef", "SPEF")

        # one Liberty view per corner, the corner read from the file
        corners = {}
        for file_name in sorted(os.listdir(args.folder)) if os.path.isdir(args.folder) else []:
            if re.fullmatch(rf"{level}_\w+\.lib", file_name):
                path = view(file_name, "Liberty")
                corner = liberty_corner(path) if path else None
                if path and corner is None:
                    failures.append(f"{file_name}: no corner of the kit in its nom_voltage and nom_temperature")
                rows[-1][3] = corner or "?"
                if corner in corners:
                    failures.append(f"{file_name}: a second {corner} view beside {corners[corner]}")
                if corner:
                    corners[corner] = file_name
                if corner and corner != SRAM_CORNER and level in holds_sram:
                    rows[-1][4] = f"estimate: {SRAM} timed with its {SRAM_CORNER}-only view"
        for corner in CORNERS:
            if corner not in corners:
                failures.append(f"{level}: no Liberty view at {corner}")

        # constraints by mode, with the files that they source
        for mode in ("func", "shift"):
            sdc = view(f"{level}_{mode}.sdc", "SDC")
            if sdc:
                with open(sdc) as handle:
                    for sourced in SOURCED.findall(handle.read()):
                        if not any(row[0] == sourced for row in rows):
                            view(sourced, "SDC budgets")

        for name, kind, size, corner, note in rows[first:]:
            print(f"  {name:<28}  {kind:<11}  {size:>11,}  {corner:<6}  {note}".rstrip())

    estimates = sum(1 for row in rows if row[4].startswith("estimate"))
    if failures:
        for failure in failures:
            print(f"check_handoff: FAIL {failure}")
        print(f"check_handoff: FAIL {len(failures)} missing, empty or faulty views in {args.folder}")
        sys.exit(1)
    print(f"check_handoff: PASS {len(rows)} views of {len(args.levels)} levels, {estimates} of them estimates")


if __name__ == "__main__":
    main()
