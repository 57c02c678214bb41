#!/usr/bin/env python3
"""Low-confidence counter at all ones"""

import argparse
import os
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = "tests/lowconf/cpr_lowconf_tb.sv"
TOP = "cpr_lowconf_tb"
RTL = "rtl/cpr_lowconf.sv"


def say(text):
    print(f"lowconf_bench: {text}", flush=True)


def build(folder, threads, rtl):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(threads), "--timescale", "1ns/1ps", "--top-module", TOP,
               "-Mdir", os.path.join(folder, "obj"), rtl, BENCH]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "obj", "V" + TOP)
    if result.returncode != 0 or not os.path.exists(binary):
        say(f"FAIL the bench does not build, see {log}")
        return None
    return binary


def run(binary, folder, name, plusargs, timeout):
    log = os.path.join(folder, f"run.{name}.log")
    start = time.time()
    try:
        result = subprocess.run([binary] + plusargs, cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "BENCH FAIL time-out\n"
    with open(log, "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line and not line.startswith("- ")]
    last = lines[-1] if lines else "no output"
    passed = last == "BENCH PASS" and "BENCH FAIL" not in output
    for line in [line for line in lines if line.startswith("MISMATCH")][:4]:
        say(f"  {line}")
    say(f"{name}: {'PASS' if passed else 'FAIL ' + last} ({time.time() - start:.0f} s), log {log}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", action="store_true",
                        help="count from zero to all ones through the ports (2^28 beats, minutes)")
    parser.add_argument("--rtl", default=RTL, help="the counter's source, or a copy of it")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", default="build/verif/lowconf")
    arguments = parser.parse_args()

    folder = os.path.join(ROOT, arguments.out)
    say(f"building {BENCH} with {arguments.rtl}")
    binary = build(folder, arguments.threads, os.path.abspath(arguments.rtl))
    if binary is None:
        return 1
    if arguments.full:
        passed = run(binary, folder, "full", ["+full"], 3600)
    else:
        passed = run(binary, folder, "saturation", ["+cases=tests/cases/lowconf/saturation"], 120)
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
