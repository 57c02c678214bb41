#!/usr/bin/env python3
"""Partition bench at other lane counts"""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DESIGN = os.path.join(ROOT, "designs", "cpr_tributary.json")
PACKAGE = "rtl/cpr_pkg.sv"
LANES_PATTERN = re.compile(r"(localparam\s+int\s+LANES\s*=\s*)(\d+)(\s*;)")


def kit_cells():
    """Kit cells that the RTL instantiates (the clock gate), read from the PDK."""
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell",
                        "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.exists(path):
        sys.exit(f"bench_lanes: FAIL kit cell models not found at {path}")
    return path


def build(lanes, design, folder, threads):
    with open(os.path.join(ROOT, PACKAGE)) as handle:
        text = handle.read()
    if not LANES_PATTERN.search(text):
        sys.exit("bench_lanes: FAIL no LANES parameter in the package")
    os.makedirs(folder, exist_ok=True)
    package = os.path.join(folder, "cpr_pkg.sv")
    with open(package, "w") as handle:
        handle.write(LANES_PATTERN.sub(lambda m: f"{m.group(1)}{lanes}{m.group(3)}", text))

    files = [package if name == PACKAGE else os.path.join(ROOT, name) for name in design["files"]]
    files += [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-j", str(threads), "--timescale", "1ns/1ps",
               "--top-module", design["bench"]["top"], "-Mdir", os.path.join(folder, "obj"),
               kit_cells()] + files
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "V" + design["bench"]["top"])
    if result.returncode != 0 or not os.path.exists(binary):
        print(f"bench_lanes: build at {lanes} lanes failed, see {log}")
        return None
    return binary


def run_case(binary, lanes, name, period, folder):
    cases = f"tests/cases/lanes{lanes}"
    log = os.path.join(folder, f"run.{name}.log")
    command = [binary, f"+test={name}", f"+cases={cases}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "BENCH FAIL time-out\n"
    with open(log, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
    last = lines[-1] if lines else "no output"
    passed = last == "BENCH PASS" and "BENCH FAIL" not in output
    figures = [line for line in lines if line.startswith("FIGURE")]
    detail = "; ".join(figures) if passed else last
    mismatch = next((line for line in lines if line.startswith("MISMATCH")), "")
    print(f"  {name}: {'PASS' if passed else 'FAIL'} {detail}")
    if mismatch and not passed:
        print(f"    {mismatch}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lanes", nargs="*", type=int,
                        help="lane counts (default: 6 to 8 except the package's own)")
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("--out", default="build/verif/lanes")
    arguments = parser.parse_args()

    with open(DESIGN) as handle:
        design = json.load(handle)
    with open(os.path.join(ROOT, PACKAGE)) as handle:
        found = LANES_PATTERN.search(handle.read())
    own = int(found.group(2)) if found else None
    counts = arguments.lanes or [n for n in (6, 7, 8) if n != own]
    period = design["clocks"][0]["period_ns"]

    failures = 0
    for lanes in counts:
        folder = os.path.join(ROOT, arguments.out, f"lanes{lanes}")
        cases = os.path.join(ROOT, "tests", "cases", f"lanes{lanes}")
        names = sorted(os.listdir(cases)) if os.path.isdir(cases) else []
        print(f"bench_lanes: {lanes} lanes, runs {', '.join(names) or 'none'}")
        if not names:
            print(f"  no cases in tests/cases/lanes{lanes}")
            failures += 1
            continue
        binary = build(lanes, design, folder, arguments.threads)
        if binary is None:
            failures += 1
            continue
        for name in names:
            failures += 0 if run_case(binary, lanes, name, period, folder) else 1

    print("bench_lanes: PASS" if failures == 0 else f"bench_lanes: FAIL {failures} run(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
