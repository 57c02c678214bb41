#!/usr/bin/env python3
# Spine height from track count
import argparse
import math
import os
import re
import sys

COLUMNS = 4
ROWS = 2

# partition inputs that one wire serves along the whole spine
SHARED_INPUTS = ("dsp_clk", "dsp_rst_n", "cfg_forget", "cfg_soft_shift", "scan_en", "scan_mode")
CHAIN_PORTS = ("scan_in", "scan_out")


def fail(message):
    print(f"spine_tracks: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(path):
    ports = {}
    pattern = re.compile(r"^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                direction, _, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
    if not ports:
        fail(f"no ports found in {path}")
    return ports


def read_tracks(path, layers):
    # Each make_tracks line adds one track per y pitch, so M2 has several lines per row.
    per_layer = {layer: [] for layer in layers}
    pattern = re.compile(r"^\s*make_tracks\s+(\w+)\s+.*-y_offset\s+([\d.]+)\s+-y_pitch\s+([\d.]+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in per_layer:
                per_layer[match.group(1)].append((float(match.group(2)), float(match.group(3))))
    for layer, tracks in per_layer.items():
        if not tracks:
            fail(f"no horizontal tracks for {layer} in {path}")
    return per_layer


def read_row_height(path, site):
    text = open(path).read()
    match = re.search(rf"SITE\s+{site}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"site {site} not found in {path}")
    return float(match.group(2))


def cross_sections(ports):
    inputs = {name: width for name, (direction, width) in ports.items() if direction == "input"}
    outputs = {name: width for name, (direction, width) in ports.items() if direction == "output"}
    missing = [name for name in SHARED_INPUTS + CHAIN_PORTS if name not in ports]
    if missing:
        fail(f"the partition has no port {', '.join(missing)}")
    shared = sum(inputs[name] for name in SHARED_INPUTS)
    chains = inputs["scan_in"]
    feed = sum(width for name, width in inputs.items() if name not in SHARED_INPUTS + CHAIN_PORTS)
    drain = sum(width for name, width in outputs.items() if name not in CHAIN_PORTS)

    # Chains enter at the south centre and visit s0 to s3, then n0 to n3.
    # Column c spans c to c + 1 along the spine, and boundary b lies at b.
    centre = COLUMNS / 2
    scan_stops = [centre] + [c + 0.5 for c in range(COLUMNS)] * ROWS + [centre]

    sections = []
    for boundary in range(COLUMNS + 1):
        feed_bits = ROWS * feed * (COLUMNS - boundary)
        drain_bits = ROWS * drain * boundary
        scan_bits = 0
        for start, end in zip(scan_stops, scan_stops[1:]):
            if min(start, end) < boundary < max(start, end):
                scan_bits += chains
        total = feed_bits + drain_bits + shared + scan_bits
        sections.append((boundary, feed_bits, drain_bits, shared, scan_bits, total))
    return sections


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    platform = os.path.join(flow_home, "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Derive the spine height from the wires that cross it.")
    parser.add_argument("--partition", default="rtl/cpr_tributary.sv")
    parser.add_argument("--tracks", default=os.path.join(platform, "openRoad", "make_tracks.tcl"))
    parser.add_argument("--cells", default=os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--allowance", nargs="+", default=["M2=0", "M4=0.5", "M6=0.5"],
                        help="share of each horizontal layer's tracks given to spine wires")
    parser.add_argument("--output", help="Tcl file to write the height into")
    arguments = parser.parse_args()

    allowance = {}
    for item in arguments.allowance:
        layer, _, share = item.partition("=")
        allowance[layer] = float(share)

    print(f"spine_tracks: reading partition ports from {arguments.partition}")
    ports = read_ports(arguments.partition)
    sections = cross_sections(ports)

    print("spine_tracks: bits at each cross-section (0 = west end)")
    print(f"  {'boundary':>8} {'inputs':>7} {'outputs':>8} {'shared':>7} {'scan':>5} {'total':>6}")
    for boundary, feed_bits, drain_bits, shared, scan_bits, total in sections:
        print(f"  {boundary:>8} {feed_bits:>7} {drain_bits:>8} {shared:>7} {scan_bits:>5} {total:>6}")
    busiest = max(sections, key=lambda section: section[-1])
    bits = busiest[-1]
    print(f"spine_tracks: busiest cross-section is boundary {busiest[0]} with {bits} bits")

    row_height = read_row_height(arguments.cells, arguments.site)
    print(f"spine_tracks: reading tracks from {arguments.tracks}, row height {row_height} um")
    tracks = read_tracks(arguments.tracks, list(allowance))

    # The followpin rail sits on the M2 track at the row edge, so that track carries no signal.
    print(f"  {'layer':>5} {'tracks/um':>9} {'rail':>5} {'share':>6} {'usable/um':>9}")
    usable = 0.0
    for layer, entries in tracks.items():
        pitch = entries[0][1]
        per_um = len(entries) / pitch
        rails = sum(1 for offset, _ in entries if math.isclose(math.fmod(offset, row_height), 0.0, abs_tol=1e-6)
                    or math.isclose(offset, row_height, abs_tol=1e-6)) if layer in ("M1", "M2") else 0
        signal_per_um = (len(entries) - rails) / pitch
        layer_usable = signal_per_um * allowance[layer]
        usable += layer_usable
        print(f"  {layer:>5} {per_um:>9.2f} {rails:>5} {allowance[layer]:>6.2f} {layer_usable:>9.2f}")
    if usable <= 0:
        fail("no usable tracks")

    raw = bits / usable
    pair = 2 * row_height
    height = math.ceil(raw / pair - 1e-9) * pair
    print(f"spine_tracks: {bits} bits / {usable:.2f} tracks/um = {raw:.2f} um")
    print(f"spine_tracks: spine height {height:.3f} um ({round(height / row_height)} rows, whole row pairs)")

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("# Generated by scripts/spine_tracks.py\n")
            handle.write(f"set spine_bits {bits}\n")
            handle.write(f"set spine_height {height:.3f}\n")
        print(f"spine_tracks: wrote {arguments.output}")


if __name__ == "__main__":
    main()
