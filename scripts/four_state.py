#!/usr/bin/env python3
"""Four-state simulation after reset"""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# bench, design description, runs with the bench's four-state checks on
LEVELS = [
    ("cpr_tributary", "designs/cpr_tributary.json",
     ["+test=reset_mid", "+test=first_block", "+test=reset_sweep"]),
    ("cpr_top", "design.json",
     ["+test=dsp_reset", "+test=both_resets"]),
]


def kit_cells():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell",
                        "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    if not os.path.exists(path):
        sys.exit(f"four_state: FAIL kit cell models not found at {path}")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/verif/four_state")
    arguments = parser.parse_args()
    folder = os.path.join(ROOT, arguments.out)
    os.makedirs(folder, exist_ok=True)

    failures = 0
    for name, description, runs in LEVELS:
        with open(os.path.join(ROOT, description)) as handle:
            design = json.load(handle)
        bench = design["bench"]
        files = design["files"] + bench["files"]

        # build with Icarus; the kit's timing checks are not supported and only warn
        image = os.path.join(folder, f"{name}.vvp")
        log = os.path.join(folder, f"{name}.build.log")
        command = ["iverilog", "-g2012", "-o", image, "-s", bench["top"], kit_cells()] + files
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(image):
            print(f"four_state: {name} does not build, see {log}")
            failures += 1
            continue

        period = design["clocks"][0]["period_ns"]
        for plusarg in runs:
            run = plusarg.split("=", 1)[1]
            print(f"four_state: {name} {run}")
            command = ["vvp", "-n", image, plusarg, "+four_state", f"+period_ns={period}"]
            try:
                result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                        timeout=900)
                output = result.stdout + result.stderr
            except subprocess.TimeoutExpired:
                output = "BENCH FAIL time-out\n"
            with open(os.path.join(folder, f"{name}.{run}.log"), "w") as handle:
                handle.write(output)
            lines = [line for line in output.splitlines()
                     if line.strip() and "$finish called" not in line]
            last = lines[-1] if lines else "no output"
            passed = last == "BENCH PASS" and "BENCH FAIL" not in output
            for line in [line for line in lines if line.startswith("MISMATCH")][:4]:
                print(f"    {line}")
            print(f"  {'PASS' if passed else 'FAIL'}: {last}")
            failures += 0 if passed else 1

    print("four_state: PASS" if failures == 0 else f"four_state: FAIL {failures} run(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
