# Floorplan, threshold voltage and drop targets

import argparse
import csv
import json
import os
import re
import statistics
import sys
import traceback

PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
SUPPLY_NETS = ("VDD", "VSS")


class NotRun(Exception):
    pass


class Result:
    def __init__(self, key, limit):
        self.key = key
        self.limit = limit
        self.measured = "-"
        self.verdict = "NOT RUN"
        self.reason = ""

    def line(self):
        verdict = self.verdict if not self.reason else f"{self.verdict} ({self.reason})"
        return f"{self.key} | {self.limit} | {self.measured} | {verdict}"


# database access

def load_block(path):
    if not os.path.isfile(path):
        raise NotRun(f"no database at {path}")
    try:
        import odb
    except ImportError:
        raise NotRun("the odb module is missing; run under openroad -python")
    print(f"check_targets: reading {path}", flush=True)
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        raise NotRun(f"could not read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise NotRun(f"{path} holds no design")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def is_physical_only(master):
    return master.getType() in PHYSICAL_ONLY


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# partition utilization

def tributary_utilization(args, result):
    block = load_block(args.odb)
    core = box_microns(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0:
        raise NotRun("the database has no core area")

    # sum cells with scan flops and taps, and the macros, as the floorplan does
    cell_area = 0.0
    cells = 0
    macro_area = 0.0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += master_area(block, master)
            macros += 1
        elif master.getType() != "CORE_SPACER":
            cell_area += master_area(block, master)
            cells += 1
    if cells == 0:
        raise NotRun("the database holds no standard cells")

    value = (cell_area + macro_area) / core_area
    result.measured = (f"{value:.1%} ({cells} cells {cell_area:.0f} um2, {macros} macros {macro_area:.0f} um2, "
                       f"core {core_area:.0f} um2)")
    passed = abs(value - args.target) <= args.tolerance
    result.verdict = "PASS" if passed else "FAIL"
    if not passed:
        result.reason = f"{value:.1%} is outside {args.target:.0%} +- {args.tolerance:.0%}"


# partition outline and pin edge

def tributary_aspect(args, result):
    block = load_block(args.odb)
    die = box_microns(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    if width <= 0 or height <= 0:
        raise NotRun("the database has no die area")
    long_edge = max(width, height)
    ratio = long_edge / min(width, height)

    # find every signal pin and the edge that it sits on
    faults = []
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    if not signals:
        raise NotRun("the database has no signal ports")
    north = 0
    for bterm in signals:
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            faults.append(f"{bterm.getName()} is not placed")
            continue
        if all(abs(microns(block, box.yMax()) - die[3]) < 0.001 for box in boxes):
            north += 1
        else:
            faults.append(f"{bterm.getName()} is off the north edge")

    if width < height:
        faults.append("the north edge is the short edge")
    if abs(ratio - args.target) > args.tolerance:
        faults.append(f"aspect {ratio:.2f} is outside {args.target} +- {args.tolerance}")
    result.measured = (f"{width:.2f} x {height:.2f} um, {ratio:.2f}:1, "
                       f"{north} of {len(signals)} signal pins on the north edge")
    result.verdict = "FAIL" if faults else "PASS"
    result.reason = "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")


# channels between partitions

def top_channels(args, result):
    block = load_block(args.odb)
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.master]
    if len(partitions) != args.instances:
        raise NotRun(f"{len(partitions)} instances of {args.master}, expected {args.instances}")
    unplaced = [inst.getName() for inst in partitions if not inst.isPlaced()]
    if unplaced:
        raise NotRun(f"unplaced: {', '.join(unplaced)}")

    # group the instances into rows by their lower edge
    rows = {}
    for inst in partitions:
        box = box_microns(block, inst.getBBox())
        rows.setdefault(round(box[1], 2), []).append((box, inst.getName()))

    # measure each gap between neighbours in a row
    gaps = []
    for row in rows.values():
        row.sort()
        for (left, left_name), (right, right_name) in zip(row, row[1:]):
            gaps.append((right[0] - left[2], left_name, right_name))
    if not gaps:
        raise NotRun("no two partitions share a row")

    faults = [f"{left} to {right} {gap:.2f} um" for gap, left, right in gaps if gap > args.max or gap < 0]
    widest = max(gap for gap, _, _ in gaps)
    narrowest = min(gap for gap, _, _ in gaps)
    result.measured = f"{narrowest:.2f} to {widest:.2f} um over {len(gaps)} channels in {len(rows)} rows"
    result.verdict = "FAIL" if faults else "PASS"
    result.reason = "; ".join(faults[:4])


# threshold voltage share

def slvt_share(args, result):
    block = load_block(args.odb)
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not is_physical_only(inst.getMaster())]
    if not cells:
        raise NotRun("the database holds no standard cells")
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith(args.suffix))
    share = slvt / len(cells)
    result.measured = f"{share:.1%} ({slvt} of {len(cells)} cells)"
    passed = share <= args.max
    result.verdict = "PASS" if passed else "FAIL"
    if not passed:
        result.reason = f"{share:.1%} is above {args.max:.0%}"


# static drop of both levels

def figure(report, name):
    # Prefer the ir check's own figures, then the run's.
    check = report.get("checks", {}).get("ir", {})
    for figures in (check.get("figures", {}), report.get("figures", {})):
        if name in figures:
            value = figures[name]
            return float(value["value"] if isinstance(value, dict) else value)
    return None


def net_drop_from_csv(path, supply_mv):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        columns = reader.fieldnames or []
        column = next((c for c in columns if re.search(r"volt", c, re.IGNORECASE)), None)
        if column is None:
            raise NotRun(f"no voltage column in {path} (columns {columns})")
        scale = 1.0 if re.search(r"mv", column, re.IGNORECASE) else 1000.0
        values = [float(row[column]) * scale for row in reader if row.get(column, "").strip()]
    if not values:
        raise NotRun(f"{path} has no voltages")

    # A net that sits near the supply drops from it; a ground net rises from zero.
    nominal = supply_mv if statistics.median(values) > supply_mv / 2 else 0.0
    return 100.0 * max(abs(v - nominal) for v in values) / supply_mv


def level_drops(path, name):
    if not os.path.isfile(path):
        raise NotRun(f"no sign-off report at {path}")
    print(f"check_targets: reading {path}", flush=True)
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise NotRun(f"could not read {path}: {error}")
    if report.get("name") != name:
        raise NotRun(f"{path} is the report of {report.get('name')}, not {name}")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise NotRun(f"the ir check did not run in {path}")
    worst = figure(report, "ir_drop_pct")
    worst_mv = figure(report, "ir_drop_mv")
    if worst is None or worst_mv is None:
        raise NotRun(f"{path} gives no ir_drop_pct and ir_drop_mv")

    # take each net's drop from its voltage file, checked against the worst figure
    folder = os.path.join(os.path.dirname(path), "ir")
    drops = {}
    for net in SUPPLY_NETS:
        voltages = os.path.join(folder, f"{net}.voltage.csv")
        if os.path.isfile(voltages) and worst > 0:
            drops[net] = net_drop_from_csv(voltages, worst_mv * 100.0 / worst)
    if drops:
        if abs(max(drops.values()) - worst) > max(0.02, 0.02 * worst):
            raise NotRun(f"the voltage files of {name} give {max(drops.values()):.3f}%, the report {worst:.3f}%")
        source = "per net"
    else:
        source = "worst net"
    for net in SUPPLY_NETS:
        # Without a net's own file the level's worst net stands in, which can only overstate the sum.
        drops.setdefault(net, worst)
    return drops, source


def combined_drop(args, result):
    partition, partition_source = level_drops(args.partition, args.partition_name)
    top, top_source = level_drops(args.top, args.top_name)
    totals = {net: partition[net] + top[net] for net in SUPPLY_NETS}
    result.measured = ", ".join(f"{net} {partition[net]:.2f} + {top[net]:.2f} = {totals[net]:.2f}%" for net in SUPPLY_NETS)
    if "worst net" in (partition_source, top_source):
        result.measured += " (a level without voltage files counts its worst net for both)"
    faults = [f"{net} {totals[net]:.2f}% is above {args.max}%" for net in SUPPLY_NETS if totals[net] > args.max]
    result.verdict = "FAIL" if faults else "PASS"
    result.reason = "; ".join(faults)


# port registers of every instance, from flat timing

def port_registers(args, result):
    if not os.path.isfile(args.flat):
        raise NotRun(f"no flat timing record at {args.flat}")
    with open(args.flat) as handle:
        record = json.load(handle)
    if not record.get("parasitics"):
        raise NotRun(f"{args.flat} was timed without parasitics")
    worst_skew = None
    faults = []
    spreads = []
    for name, corner in record["corners"].items():
        clocks = corner["clock"]
        if sorted(clocks) != sorted(record["instances"]):
            raise NotRun(f"{args.flat} lacks the clock figures of some instance at {name}")
        insertions = {}
        for instance, clock in clocks.items():
            skew = clock["max"] - clock["min"]
            insertions[instance] = clock["mean"] - clock["pin"]
            if worst_skew is None or skew > worst_skew[0]:
                worst_skew = (skew, instance, name)
            if skew > args.max_skew:
                faults.append(f"{instance} skew {skew:.1f} ps at {name}")
        spread = max(insertions.values()) - min(insertions.values())
        spreads.append(f"{name} {min(insertions.values()):.1f} to {max(insertions.values()):.1f}")
        if spread > args.max_spread:
            faults.append(f"insertion spread {spread:.1f} ps at {name}")
    if worst_skew is None:
        raise NotRun(f"{args.flat} holds no corner")
    result.measured = (f"skew at most {worst_skew[0]:.1f} ps ({worst_skew[1]} at {worst_skew[2]}); "
                       f"insertion {', '.join(spreads)} ps in {args.flat}")
    result.verdict = "FAIL" if faults else "PASS"
    result.reason = "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")


# report of all targets

def collect(args):
    lines = []
    failed = 0
    for key in args.keys:
        path = os.path.join(args.dir, f"{key}.txt")
        if os.path.isfile(path) and open(path).read().strip():
            line = open(path).read().strip()
        else:
            line = f"{key} | - | - | NOT RUN (the check left no result, see {args.dir}/{key}.log)"
        if line.split(" | ")[-1] != "PASS":
            failed += 1
        lines.append(line)
    with open(args.output, "w") as handle:
        handle.write("# key | limit | measured | verdict\n")
        handle.write("\n".join(lines) + "\n")
    print(f"check_targets: wrote {args.output}")
    for line in lines:
        print(f"  {line}")
    print(f"check_targets: {'PASS' if not failed else 'FAIL'} {len(lines) - failed} of {len(lines)} targets met")
    return 1 if failed else 0


def write_record(path, result):
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(result.line() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off command does not measure.")
    commands = parser.add_subparsers(dest="command", required=True)

    def add(name, function, limit):
        command = commands.add_parser(name)
        command.add_argument("--key", default=name)
        command.add_argument("--record", help="file for the report line")
        command.set_defaults(function=function, limit=limit)
        return command

    command = add("utilization", tributary_utilization,
                  lambda a: f"starting utilization {a.target:.0%} +- {a.tolerance:.0%}")
    command.add_argument("--odb", required=True)
    command.add_argument("--target", type=float, required=True)
    command.add_argument("--tolerance", type=float, required=True)

    command = add("aspect", tributary_aspect,
                  lambda a: f"{a.target}:1 +- {a.tolerance}, long edge north, every signal pin north")
    command.add_argument("--odb", required=True)
    command.add_argument("--target", type=float, required=True)
    command.add_argument("--tolerance", type=float, required=True)

    command = add("channels", top_channels, lambda a: f"at most {a.max} um between neighbours")
    command.add_argument("--odb", required=True)
    command.add_argument("--master", required=True)
    command.add_argument("--instances", type=int, required=True)
    command.add_argument("--max", type=float, required=True)

    command = add("slvt", slvt_share, lambda a: f"at most {a.max:.0%} of cells {a.suffix}")
    command.add_argument("--odb", required=True)
    command.add_argument("--max", type=float, required=True)
    command.add_argument("--suffix", default="_SL")

    command = add("ports", port_registers,
                  lambda a: f"skew at most {a.max_skew} ps per instance, insertion within {a.max_spread} ps across instances")
    command.add_argument("--flat", required=True, help="flat_timing.json of scripts/flat_timing.py")
    command.add_argument("--max-skew", type=float, required=True)
    command.add_argument("--max-spread", type=float, required=True)
    command = add("drop", combined_drop, lambda a: f"at most {a.max}% per net, both levels")
    command.add_argument("--partition", required=True, help="the partition's report.json")
    command.add_argument("--top", required=True, help="the top's report.json")
    command.add_argument("--partition-name", default="cpr_tributary")
    command.add_argument("--top-name", default="cpr_top")
    command.add_argument("--max", type=float, required=True)

    command = commands.add_parser("report")
    command.add_argument("--dir", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("keys", nargs="+")
    args = parser.parse_args()

    if args.command == "report":
        sys.exit(collect(args))

    result = Result(args.key, args.limit(args))
    print(f"check_targets: {args.key}, {result.limit}", flush=True)

    # Record a miss first, because OpenROAD aborts on a database that it can't read.
    stopped = Result(args.key, result.limit)
    stopped.reason = "the check stopped before its result"
    write_record(args.record, stopped)
    try:
        args.function(args, result)
        if getattr(args, "odb", None):
            result.measured += f" in {args.odb}"
    except NotRun as error:
        result.verdict = "NOT RUN"
        result.reason = str(error)
    except Exception as error:
        traceback.print_exc()
        result.verdict = "NOT RUN"
        result.reason = f"the check crashed: {error!r}"

    write_record(args.record, result)
    print(f"check_targets: {result.line()}")
    print(f"check_targets: {'PASS' if result.verdict == 'PASS' else 'FAIL'} {args.key}", flush=True)
    sys.exit({"PASS": 0, "FAIL": 1}.get(result.verdict, 2))


main()
