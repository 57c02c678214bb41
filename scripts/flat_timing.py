#!/usr/bin/env python3
# Flat timing of the top with its partitions

import argparse
import concurrent.futures
import itertools
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

FLAT_OWN_LINES = {
    "set_propagated_clock [all_clocks]",
    "set dsp [flat_mean_arrival dsp_clk]",
    "set fab [flat_mean_arrival fab_clk]",
}
FUNCTIONAL_OWN_LINES = {
    "source /opt/signoff/sdc.tcl",
    "set dsp [at_mean_arrival dsp_clk]",
    "set fab [at_mean_arrival fab_clk]",
}
RESULT_FIELDS = {
    "annotation": 3,
    "slack": 5,
    "port": 8,
    "registers": 4,
    "clock_pin": 2,
    "port_register": 4,
    "partition_port": 3,
}


class Failure(Exception):
    pass


def say(message):
    print(f"flat_timing: {message}", flush=True)


def commands(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            lines.append(line)
    return lines


def check_sdc(flat, functional):
    flat_lines = [line for line in commands(flat) if line not in FLAT_OWN_LINES]
    functional_lines = [line for line in commands(functional) if line not in FUNCTIONAL_OWN_LINES]
    for index, (ours, theirs) in enumerate(itertools.zip_longest(flat_lines, functional_lines, fillvalue="")):
        if ours != theirs:
            raise Failure(f"{flat} is out of step with {functional} at command {index + 1}: "
                          f"'{ours}' against '{theirs}'")
    missing = FLAT_OWN_LINES - set(commands(flat))
    if missing:
        raise Failure(f"{flat} lacks {sorted(missing)}")


def liberty_files(libraries_tcl, platform, tag, vts, macros):
    # take the cell libraries that the flow reads, at this corner's tag
    templates = re.findall(r"read_liberty -corner \$corner \$nldm/(\S+)", Path(libraries_tcl).read_text())
    if not templates:
        raise Failure(f"no cell library found in {libraries_tcl}")
    files = []
    for vt in vts:
        for template in templates:
            files.append(platform / "lib" / "NLDM" / template.replace("${vt}", vt).replace("${tag}", tag))
    files += [Path(macro) for macro in macros]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failure(f"Liberty files missing: {missing[:3]}")
    return files


def corner_spef(folder, name):
    path = Path(folder) / f"{name}.spef"
    if not path.is_file():
        found = sorted(p.name for p in Path(folder).glob("*.spef")) if Path(folder).is_dir() else []
        raise Failure(f"SPEF missing: {path} (that folder has {found or 'no SPEF'})")
    return path


def run_corner(args, corner, tag, delays, spef):
    out = Path(args.out) / corner
    out.mkdir(parents=True, exist_ok=True)
    results = out / "results.txt"
    if results.exists():
        results.unlink()
    env = dict(os.environ)
    env.update({
        "FLAT_CORNER": corner,
        "FLAT_OUT": str(out),
        "FLAT_TOP": args.top,
        "FLAT_PARTITION": args.partition,
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty_files(
            args.libraries, Path(args.platform), tag, args.vt.split(), args.macro_lib)),
        "FLAT_NETLISTS": f"{args.partition_netlist} {args.top_netlist}",
        "FLAT_TOP_SPEF": str(spef[0]) if spef else "",
        "FLAT_PARTITION_SPEF": str(spef[1]) if spef else "",
        "FLAT_SDC": args.sdc,
        "FLAT_CHECKS": " ".join(delays),
        "FLAT_PATHS": str(args.paths),
    })
    log_path = out / "sta.log"
    say(f"{corner}: sta on {args.threads} threads, log {log_path}")
    start = time.monotonic()
    errors = []
    spef_warnings = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(
                [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", args.script],
                env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise Failure(f"cannot start {args.sta}: {error}")
        for line in process.stdout:
            log.write(line)
            if line.startswith("flat_timing:"):
                print(f"{corner}: {line}", end="", flush=True)
            elif line.startswith("Error"):
                errors.append(line.strip())
            elif line.startswith("Warning") and re.search(r"spef|parasitic", line, re.IGNORECASE):
                spef_warnings.append(line.strip())
        code = process.wait()
    if code != 0:
        raise Failure(f"{corner}: sta exited with {code}: {errors[-1] if errors else 'see ' + str(log_path)}")
    if spef_warnings:
        raise Failure(f"{corner}: {len(spef_warnings)} parasitics warnings, first: {spef_warnings[0]}")
    say(f"{corner}: session took {(time.monotonic() - start) / 60:.1f} minutes")
    return parse_results(results)


def parse_results(path):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    rows = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields == ["end"]:
            ended = True
            continue
        if fields[0] not in RESULT_FIELDS or len(fields) - 1 != RESULT_FIELDS[fields[0]]:
            raise Failure(f"unparsed line {number} of {path}: {line}")
        rows.append(fields)
    if not ended:
        raise Failure(f"{path} ends early")
    return rows


def number(text):
    return None if text == "-" else float(text)


def collect(rows, instances):
    corner = {"annotation": {}, "slack": {}, "ports": {}, "registers": {}, "clock": {}}
    port_registers = {instance: [] for instance in instances}
    boundary = {instance: set() for instance in instances}
    for fields in rows:
        kind = fields[0]
        if kind == "annotation":
            corner["annotation"][fields[1]] = {"unannotated": int(fields[2]), "partial": int(fields[3])}
        elif kind == "slack":
            check, name = fields[1], fields[2]
            entry = {"inside": number(fields[3])}
            if name != "top":
                entry.update({"inputs": number(fields[4]), "outputs": number(fields[5])})
            corner["slack"].setdefault(check, {})[name] = entry
        elif kind == "port":
            check, instance, direction, port = fields[1:5]
            corner["ports"].setdefault(check, {}).setdefault(instance, {"in": {}, "out": {}})[direction][port] = {
                "slack": float(fields[5]), "arrival": float(fields[6]),
                "startpoint": fields[7], "endpoint": fields[8]}
        elif kind == "registers":
            corner["registers"][fields[1]] = {"count": int(fields[2]),
                                              "early_mean": float(fields[3]), "late_mean": float(fields[4])}
        elif kind == "clock_pin":
            corner["clock"][fields[1]] = {"pin": float(fields[2])}
        elif kind == "port_register":
            port_registers[fields[1]].append((float(fields[3]) + float(fields[4])) / 2)
        elif kind == "partition_port":
            boundary[fields[1]].add(fields[3])
    corner["untimed"] = {}
    for check in corner["slack"]:
        untimed = set()
        for instance in instances:
            directions = corner["ports"].get(check, {}).get(instance, {"in": {}, "out": {}})
            untimed |= boundary[instance] - set(directions["in"]) - set(directions["out"])
        corner["untimed"][check] = sorted(untimed)
    for instance in instances:
        arrivals = port_registers[instance]
        if not arrivals:
            raise Failure(f"no port register found in {instance}")
        clock = corner["clock"].setdefault(instance, {})
        if "pin" not in clock:
            raise Failure(f"no clock pin arrival for {instance}")
        registers = corner["registers"][instance]
        clock.update({
            "port_registers": len(arrivals),
            "min": min(arrivals), "max": max(arrivals), "mean": sum(arrivals) / len(arrivals),
            "registers_mean": (registers["early_mean"] + registers["late_mean"]) / 2,
        })
    return corner


def cell(value):
    if value is None:
        return "-"
    if isinstance(value, float):
        return f"{value:.1f}"
    return str(value)


def columns(header, rows):
    # text columns to the left, figures to the right
    text = [[cell(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(header))]
    numeric = [all(isinstance(row[index], (int, float)) or row[index] is None for row in rows)
               for index in range(len(header))]
    lines = []
    for row in text:
        lines.append("  ".join(value.rjust(width) if right else value.ljust(width)
                               for value, width, right in zip(row, widths, numeric)).rstrip())
    return lines


def write_table(path, record):
    instances = record["instances"]
    lines = [
        f"Flat timing of {record['top']} with {len(instances)} instances of {record['partition']}",
        "",
        f"Netlists: {record['netlists']['partition']}, {record['netlists']['top']}",
    ]
    for name, corner in record["corners"].items():
        spef = corner["spef"]
        lines.append(f"Parasitics at {name}: " + (f"{spef['top']}, and {spef['partition']} on every instance"
                                                   if spef else "none (trial of the script only)"))
    for name, corner in record["corners"].items():
        missing = [f"{region} {counts['unannotated']} and {counts['partial']} in part"
                   for region, counts in corner["annotation"].items() if counts["unannotated"] or counts["partial"]]
        lines.append(f"Loaded nets without parasitics at {name}: {', '.join(missing) if missing else 'none'}")
    lines += [
        f"Constraints: {record['sdc']}, clocks propagated",
        "",
        "Worst slack in ps. Inside: paths that end inside the instance. Inputs and outputs:",
        "paths through the instance's input or output ports.",
        "",
    ]
    rows = []
    for name, corner in record["corners"].items():
        for check, table in corner["slack"].items():
            for instance in instances + ["top"]:
                entry = table[instance]
                rows.append([name, check, instance, entry["inside"], entry.get("inputs"), entry.get("outputs")])
    lines += columns(["corner", "check", "instance", "inside", "inputs", "outputs"], rows)
    lines += [
        "",
        "Clock arrival of dsp_clk in ps, midway between early and late. Pin: at the",
        "instance's clock pin. Port registers: the registers on paths through its",
        "ports. Insertion: their mean less the pin. Offset: their mean less the mean",
        "of all the instance's registers, from which the port budgets count.",
        "",
    ]
    rows = []
    for name, corner in record["corners"].items():
        for instance in instances:
            clock = corner["clock"][instance]
            rows.append([name, instance, clock["pin"], clock["port_registers"], clock["min"], clock["max"],
                         clock["mean"], clock["max"] - clock["min"], clock["mean"] - clock["pin"],
                         clock["mean"] - clock["registers_mean"]])
    lines += columns(["corner", "instance", "pin", "registers", "min", "max", "mean", "skew", "insertion",
                      "offset"], rows)
    lines += ["", "Ports without a timed path (held by case analysis, or unused):"]
    for name, corner in record["corners"].items():
        for check, untimed in corner["untimed"].items():
            lines.append(f"  {name} {check}: {' '.join(untimed) if untimed else 'none'}")
    lines += ["", "Worst ports, slack in ps:", ""]
    rows = []
    for name, corner in record["corners"].items():
        for check, table in corner["ports"].items():
            ranked = sorted(((values["slack"], instance, port, values["endpoint"])
                             for instance, directions in table.items()
                             for ports in directions.values()
                             for port, values in ports.items()), key=lambda item: item[0])
            for slack, instance, port, endpoint in ranked[:10]:
                rows.append([name, check, instance, port, slack, endpoint])
    lines += columns(["corner", "check", "instance", "port", "slack", "endpoint"], rows)
    lines += ["", "Worst paths of each instance: paths/CORNER/INSTANCE_CHECK.txt beside this file."]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Time the top flat with its partitions, one corner per session.")
    parser.add_argument("--partition-netlist", default="build/signoff/cpr_tributary/layout/final.v")
    parser.add_argument("--top-netlist", default="build/signoff/cpr_top/layout/final.v")
    parser.add_argument("--partition-parasitics", default="build/signoff/cpr_tributary/parasitics",
                        help="folder with CORNER.spef")
    parser.add_argument("--top-parasitics", default="build/signoff/cpr_top/parasitics",
                        help="folder with CORNER.spef")
    parser.add_argument("--slow", default="SS", help="slow corner: SPEF name, or NAME=LIBERTY_TAG")
    parser.add_argument("--fast", default="FF", help="fast corner: SPEF name, or NAME=LIBERTY_TAG")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF to try the script; the run then ends with FAIL")
    parser.add_argument("--sdc", default="constraints/cpr_top_flat.sdc")
    parser.add_argument("--functional-sdc", default="constraints/cpr_top_func.sdc")
    parser.add_argument("--top", default="cpr_top")
    parser.add_argument("--partition", default="cpr_tributary")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--libraries", default="flow/common/libraries.tcl")
    parser.add_argument("--vt", default="LVT RVT SLVT")
    parser.add_argument("--macro-lib", action="append")
    parser.add_argument("--script", default=str(Path(__file__).with_name("flat_timing.tcl")))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--paths", type=int, default=5, help="worst paths reported per instance and check")
    parser.add_argument("--out", default="build/flat")
    args = parser.parse_args()
    if not args.macro_lib:
        args.macro_lib = [os.path.join(args.platform, "lib", "NLDM", "fakeram7_256x32.lib")]

    try:
        # check the inputs before any session starts
        for path in (args.partition_netlist, args.top_netlist, args.sdc, args.functional_sdc, args.script):
            if not Path(path).is_file():
                raise Failure(f"missing {path}")
        check_sdc(args.sdc, args.functional_sdc)
        say(f"{args.sdc} matches {args.functional_sdc} apart from the clock arrival reference")
        corners = []
        for role, option, delays in (("slow", args.slow, ["max", "min"]), ("fast", args.fast, ["min"])):
            name, _, tag = option.partition("=")
            spef = None
            if not args.no_parasitics:
                spef = (corner_spef(args.top_parasitics, name), corner_spef(args.partition_parasitics, name))
            corners.append((role, name, tag or name, delays, spef))

        # time each corner in a session of its own
        record = {
            "generator": "scripts/flat_timing.py",
            "top": args.top, "partition": args.partition,
            "netlists": {"partition": args.partition_netlist, "top": args.top_netlist},
            "sdc": args.sdc,
            "parasitics": not args.no_parasitics,
            "corners": {},
        }
        # Both corners run side by side, each in a session of its own on
        # args.threads threads; their results are taken in corner order.
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(corners)) as pool:
            sessions = [pool.submit(run_corner, args, name, tag, delays, spef)
                        for role, name, tag, delays, spef in corners]
            concurrent.futures.wait(sessions)
        for (role, name, tag, delays, spef), session in zip(corners, sessions):
            rows = session.result()
            instances = sorted({fields[1] for fields in rows if fields[0] == "clock_pin"})
            if not instances:
                raise Failure(f"{name}: no partition instance in the results")
            if "instances" in record and record["instances"] != instances:
                raise Failure(f"{name}: instances differ between corners")
            record["instances"] = instances
            corner = collect(rows, instances)
            corner.update({
                "role": role, "liberty_tag": tag,
                "spef": {"top": str(spef[0]), "partition": str(spef[1])} if spef else None,
            })
            record["corners"][name] = corner

        # write the table, the figures and the paths' place
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        paths = out / "paths"
        paths.mkdir(exist_ok=True)
        for name in record["corners"]:
            link = paths / name
            if link.is_symlink() or link.exists():
                link.unlink()
            link.symlink_to(Path("..") / name / "paths")
        write_table(out / "flat_timing.txt", record)
        (out / "flat_timing.json").write_text(json.dumps(record, indent=2) + "\n")
        say(f"wrote {out / 'flat_timing.txt'} and {out / 'flat_timing.json'}")
        print((out / "flat_timing.txt").read_text(), end="")

        # judge the slack
        misses = []
        for name, corner in record["corners"].items():
            for check, table in corner["slack"].items():
                for region, entry in table.items():
                    worst = min((value for value in entry.values() if value is not None), default=None)
                    if worst is None:
                        misses.append(f"{name} {check} {region}: no path")
                    elif worst < 0:
                        misses.append(f"{name} {check} {region}: {worst:.1f} ps")
        if args.no_parasitics:
            misses.insert(0, "timed without parasitics (--no-parasitics)")
        if misses:
            for miss in misses:
                say(f"miss: {miss}")
            raise Failure(f"{len(misses)} misses, first: {misses[0]}")
    except Failure as failure:
        print(f"flat_timing: FAIL {failure}", flush=True)
        return 1
    print("flat_timing: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
