#!/usr/bin/env python3
# Integration note tables

import argparse
import csv
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import doc_section  # noqa: E402
from check_handoff import liberty_corner  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
GROUPS = [("data_input", "data inputs"), ("output", "outputs"), ("test_input", "test inputs")]
INSTANCES = [f"u_tributary_{row}{column}" for row in "sn" for column in range(4)]
SRAM = "fakeram7_256x32"


def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def ps(value):
    return "" if value is None else f"{value:.1f}"


def budget_rows(record):
    rows = []
    for group, label in GROUPS:
        entry = record["budgets"][group]
        before, after = entry["before"], entry["after"]
        for check, key in (("setup", "max"), ("hold", "min")):
            if key == "max":
                budget = [f"{before['max_ps']:.1f} ({before['max_share']:.3f})",
                          f"{after['max_ps']:.1f} ({after['max_share']:.3f})"]
            else:
                budget = [f"{before['min_ps']:.0f}", f"{after['min_ps']:.0f}"]
            figures = entry[check]
            if "unchanged" in figures:
                rows.append([label, check, "all", *budget, "", "", "", f"unchanged, {figures['unchanged']}"])
                continue
            worst = figures["worst"]
            rows.append([label, check, "worst of all", *budget, ps(worst["inside_before_ps"]), ps(worst["outside_before_ps"]),
                         ps(worst["inside_after_ps"]), ps(worst["outside_after_ps"])])
            missing = [name for name in INSTANCES if name not in figures["instances"]]
            if missing:
                sys.exit(f"integration_tables: {group} {check} has no figures for {', '.join(missing)}")
            for name in INSTANCES:
                instance = figures["instances"][name]
                rows.append(["", "", f"``{name}``", "", "", ps(instance["inside_before_ps"]),
                             ps(instance["outside_before_ps"]), ps(instance["inside_after_ps"]),
                             ps(instance["outside_after_ps"])])
    return rows


def clock_rows(report, views):
    clocks = report["checks"]["clocks"]
    figures = clocks["figures"]
    skew = {}
    for item in clocks["items"]:
        match = re.fullmatch(r"port_skew/func/(\w+)/dsp_clk", item["name"])
        if match:
            value = re.match(r"([\d.]+) ns", item["text"])
            skew[match.group(1)] = float(value.group(1)) * 1000 if value else None

    # insertion that each corner's Liberty view carries at dsp_clk
    insertion = {}
    for file_name in sorted(os.listdir(views)):
        if not re.fullmatch(r"cpr_tributary_\w+\.lib", file_name):
            continue
        path = os.path.join(views, file_name)
        corner = liberty_corner(path)
        with open(path) as handle:
            text = handle.read()
        found = {}
        for kind in ("min", "max"):
            match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*{{\s*"
                              rf"values\(\"([\d.]+)\"\);\s*}}\s*cell_fall\(scalar\)\s*{{\s*values\(\"([\d.]+)\"\);", text)
            if not match:
                sys.exit(f"integration_tables: no {kind}_clock_tree_path in {path}")
            found[kind] = f"{float(match.group(1)):.1f} / {float(match.group(2)):.1f}"
        insertion[corner] = found

    rows = []
    for corner in CORNERS:
        mean = figures.get(f"clock_arrival_dsp_clk_func_{corner}_ns", {}).get("value")
        if mean is None or corner not in insertion or skew.get(corner) is None:
            sys.exit(f"integration_tables: the clock figures at {corner} are incomplete")
        rows.append([corner, insertion[corner]["min"], insertion[corner]["max"], f"{mean * 1000:.1f}",
                     f"{skew[corner]:.1f}"])
    return rows


def power_rows(report, instances):
    srams = []
    with open(instances) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) >= 6 and row[1] == SRAM:
                srams.append(float(row[5]) * 1000)
    if not srams:
        sys.exit(f"integration_tables: no {SRAM} in {instances}")
    figures = report["figures"]
    drop = {item["name"].split("/")[1]: item["text"].split()[0]
            for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/")}
    return [
        ["SRAMs", f"{len(srams)}"],
        ["power of one SRAM, from its Liberty", f"{min(srams):.2f} to {max(srams):.2f} mW"],
        ["all SRAMs", f"{figures['macro_power_mw']:.1f} mW"],
        ["partition, workload at TT", f"{figures['power_mw']:.1f} mW"],
        ["static drop, VDD and VSS", f"{float(drop['VDD']):.2f}% and {float(drop['VSS']):.2f}%"],
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the tables of the integration notes.")
    parser.add_argument("--budgets", required=True, help="record of the rebudget")
    parser.add_argument("--report", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--power", required=True, help="power/instances.tsv of the same run")
    parser.add_argument("--views", required=True, help="folder of the partition's Liberty views")
    parser.add_argument("--runs", default="", help="the runs that the report and views come from")
    parser.add_argument("--flat-run", default="", help="the flat timing run that the rebudget record comes from")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    for path in (args.budgets, args.report, args.power, args.views):
        if not os.path.exists(path):
            sys.exit(f"integration_tables: {path} is missing")
    with open(args.budgets) as handle:
        record = json.load(handle)
    with open(args.report) as handle:
        report = json.load(handle)
    runs = f" ({args.runs})" if args.runs else ""

    caption = []
    if args.flat_run:
        caption = textwrap.wrap(f"Every slack here splits the flat slack of run {args.flat_run}, once at the "
                                "budgets before the rebudget and once at those after it.", 78) + [""]
    lines = caption + table([11, 6, 16, 11, 11, 9, 9, 9, 9],
                  ["Group", "Check", "Instance", "Budget before (ps)", "Budget after (ps)", "Inside before",
                   "Outside before", "Inside after", "Outside after"], budget_rows(record))
    doc_section.replace(args.doc, "budgets", "scripts/integration_tables.py", "make integration-tables",
                        args.budgets, lines)
    print(f"integration_tables: budgets from {args.budgets}")

    caption = [f"These figures come from {args.runs}.", ""] if args.runs else []
    lines = caption + table([10, 20, 20, 25, 25],
                  ["Corner", "View, min clock tree path (ps)", "View, max clock tree path (ps)",
                   "Mean register arrival (ps)", "Farthest port register from the mean (ps)"],
                  clock_rows(report, args.views))
    doc_section.replace(args.doc, "clocks", "scripts/integration_tables.py", "make integration-tables",
                        f"the partition's Liberty views and its sign-off report{runs}", lines)
    print(f"integration_tables: clocks from {args.report} and {args.views}")

    lines = caption + table([50, 50], ["Figure (estimate)", "Value"], power_rows(report, args.power))
    doc_section.replace(args.doc, "sram-power", "scripts/integration_tables.py", "make integration-tables",
                        f"the partition's sign-off report{runs}", lines)
    print(f"integration_tables: SRAM power from {args.power}")


if __name__ == "__main__":
    main()
