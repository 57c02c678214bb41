# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import sys
import traceback

import odb

INPUT_BANK = re.compile(r"u_input_turn.*g_bank\\?\[(\d+)\\?\].*u_bank.*u_macro")
OUTPUT_BANK = re.compile(r"u_output_turn.*g_bank\\?\[(\d+)\\?\].*u_bank.*u_macro")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

results = []
listed = []

# Items whose miss the project lists in signoff/pending, by their key there.
PENDING_KEYS = {"starting utilization": "tributary_utilization"}
pending = {}


def read_pending(path):
    # Rows are KEY REASON; a key without a colon is one of the project's own.
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                pending[key] = reason.strip()


def record(name, passed, detail):
    key = PENDING_KEYS.get(name)
    if not passed and key in pending:
        listed.append(name)
        print(f"check_floorplan: MISS {name}: {detail} (listed in signoff/pending as {key})", flush=True)
        return
    if passed and key in pending:
        results.append(False)
        print(f"check_floorplan: FAIL {name}: {detail}, but signoff/pending still lists {key}", flush=True)
        return
    results.append(passed)
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def check(name):
    # A check that raises or can't find what it reads fails, never passes.
    def wrap(function):
        def run(*args):
            try:
                function(*args)
            except Exception as error:
                record(name, False, f"could not run: {error!r}")
                traceback.print_exc()
        return run
    return wrap


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def is_filler(master):
    return master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL")


def std_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]


def macros(block, sram):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == sram]


def utilization(block):
    core = box_microns(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_filler(master):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return used / core_area


@check("starting utilization")
def check_start_utilization(floorplan, args):
    _, block = floorplan
    value = utilization(block)
    low = args.utilization - args.utilization_tolerance
    high = args.utilization + args.utilization_tolerance
    record("starting utilization", low <= value <= high,
           f"{value:.3f} with scan flops, taps and SRAMs at the floorplan, target {args.utilization:.2f} +- {args.utilization_tolerance:.2f}")


@check("placed utilization")
def check_placed_utilization(placed, args):
    _, block = placed
    value = utilization(block)
    record("placed utilization", value <= args.placed_utilization_max,
           f"{value:.3f}, at most {args.placed_utilization_max:.2f}")


@check("outline")
def check_outline(placed, args):
    _, block = placed
    die = box_microns(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]
    row = block.getRows()[0]
    row_height = microns(block, row.getSite().getHeight())
    pairs = height / (2 * row_height)
    ratio = width / height
    record("outline", abs(pairs - round(pairs)) < 1e-6 and abs(ratio - 1.6) <= args.aspect_tolerance,
           f"{width:.3f} x {height:.3f} um, aspect {ratio:.3f} (1.6 +- {args.aspect_tolerance}), {pairs:.2f} row pairs high")


@check("macros")
def check_macros(placed, args):
    _, block = placed
    die = box_microns(block, block.getDieArea())
    banks = macros(block, args.sram)
    faults = []
    found = {"input": set(), "output": set()}
    for inst in banks:
        name = inst.getName()
        x0, y0, x1, y1 = box_microns(block, inst.getBBox())
        if INPUT_BANK.search(name):
            turn, edge, facing = "input", "west", "east"
            bank = int(INPUT_BANK.search(name).group(1))
        elif OUTPUT_BANK.search(name):
            turn, edge, facing = "output", "east", "west"
            bank = int(OUTPUT_BANK.search(name).group(1))
        else:
            faults.append(f"{name} belongs to neither corner turn")
            continue
        found[turn].add(bank)
        if not inst.isFixed():
            faults.append(f"{name} is not fixed")
        if die[3] - y1 < args.spine_keepout:
            faults.append(f"{name} comes within {die[3] - y1:.2f} um of the spine edge")
        # every signal pin on the side facing the logic
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = box_microns(block, iterm.getBBox())
            on_side = abs(pin[2] - x1) < 0.05 if facing == "east" else abs(pin[0] - x0) < 0.05
            if not on_side:
                faults.append(f"{name}/{iterm.getMTerm().getName()} does not face {facing} ({inst.getOrient()})")
                break
        columns = [box_microns(block, other.getBBox()) for other in banks
                   if (INPUT_BANK if turn == "input" else OUTPUT_BANK).search(other.getName())]
        if edge == "west" and abs(min(c[0] for c in columns) - die[0]) > 0.06:
            faults.append(f"the input banks do not stand against the west edge")
        if edge == "east" and abs(die[2] - max(c[2] for c in columns)) > 0.06:
            faults.append(f"the output banks do not stand against the east edge")
    if found["input"] != set(range(8)) or found["output"] != set(range(4)):
        faults.append(f"banks found: input {sorted(found['input'])}, output {sorted(found['output'])}")
    record("macros", not faults and len(banks) == 12,
           f"{len(banks)} banks; " + ("; ".join(sorted(set(faults))[:6]) if faults else "fixed, on their edges, pins facing the logic, clear of the spine edge"))


@check("keep-outs")
def check_keepouts(placed, args):
    _, block = placed
    banks = macros(block, args.sram)
    soft = [b for b in block.getBlockages() if b.isSoft()]
    faults = []
    if len(soft) < len(banks):
        faults.append(f"{len(soft)} soft blockages for {len(banks)} pin channels")
    # Global placement still overlaps cells with the banks; only a legal placement is held to the halos.
    if args.legal:
        halo = round(args.macro_halo * block.getDbUnitsPerMicron())
        zones = []
        for inst in banks:
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo + 1, box.yMin() - halo + 1, box.xMax() + halo - 1, box.yMax() + halo - 1))
        for inst in std_cells(block):
            box = inst.getBBox()
            for name, x0, y0, x1, y1 in zones:
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    faults.append(f"{inst.getName()} in the halo of {name}")
                    break
    kept = f"no cell within {args.macro_halo} um of a bank" if args.legal else "halos not judged before legalization"
    record("keep-outs", not faults, "; ".join(faults[:6]) if faults else f"{kept}, {len(soft)} pin channels held")


@check("pins")
def check_pins(placed, args):
    _, block = placed
    die = box_microns(block, block.getDieArea())
    order = []
    with open(args.pins) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, x, layer = line.split()
            order.append((name, float(x), layer))
    faults = []
    placed_x = []
    for name, x, layer in order:
        bterm = block.findBTerm(name)
        if bterm is None:
            faults.append(f"{name} is not a port")
            continue
        pins = bterm.getBPins()
        if len(pins) != 1 or not pins[0].getBoxes():
            faults.append(f"{name} has {len(pins)} pins")
            continue
        shape = pins[0].getBoxes()[0]
        box = tuple(microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        centre = (box[0] + box[2]) / 2
        if abs(box[3] - die[3]) > 0.001:
            faults.append(f"{name} is not on the spine (north) edge")
        if abs(centre - x) > 0.001:
            faults.append(f"{name} at x = {centre:.3f}, the order puts it at {x:.3f}")
        if shape.getTechLayer().getName() != layer:
            faults.append(f"{name} on {shape.getTechLayer().getName()}, not {layer}")
        placed_x.append(centre)
    if placed_x != sorted(placed_x):
        faults.append("the pins are out of order along the edge")
    signals = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    if len(signals) != len(order):
        faults.append(f"{len(signals)} signal ports, {len(order)} in the order")
    supply_faults = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {args.supply_pin_layer}:
            supply_faults.append(f"{bterm.getName()} pins on {sorted(layers)}")
    supplies = {b.getName() for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")}
    if not supplies:
        supply_faults.append("no supply pins")
    faults += supply_faults
    record("pins", not faults,
           "; ".join(faults[:6]) if faults else
           f"{len(order)} signal pins on the north edge in order, supplies {sorted(supplies)} on {args.supply_pin_layer}")


@check("routing layers")
def check_layers(placed, args):
    _, block = placed
    limit = LAYER_ORDER.index(args.max_layer)
    faults = []
    if os.environ.get("MAX_ROUTING_LAYER") != args.max_layer:
        faults.append(f"the flow routes to {os.environ.get('MAX_ROUTING_LAYER')}, not {args.max_layer}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                name = box.getTechLayer().getName()
                if name in LAYER_ORDER and LAYER_ORDER.index(name) > limit:
                    faults.append(f"port {bterm.getName()} on {name}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > limit:
                    faults.append(f"{net.getName()} strap on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in LAYER_ORDER and LAYER_ORDER.index(layer.getName()) > limit:
                    faults.append(f"{net.getName()} wired on {layer.getName()}")
                    break
    record("routing layers", not faults, "; ".join(faults[:6]) if faults else f"nothing above {args.max_layer}")


def driver_through_buffers(net):
    # Walk back from a net to the flop output or port that feeds it, through buffers only.
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
                break
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and driver.getMTerm().getName() == "QN":
            return ("flop", inst.getName())
        if master.startswith("BUF"):
            net = inst.findITerm("A").getNet()
            continue
        return ("other", f"{inst.getName()} ({master})")
    return None


@check("scan chains")
def check_chains(placed, args):
    _, block = placed
    faults = []
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("DFFHQN") or master.startswith("DFFHQx"):
            faults.append(f"{inst.getName()} is a {master}, not a scan flop")
        if master.startswith("SDFH"):
            flops[inst.getName()] = inst
    successor = {}
    for name, inst in flops.items():
        enable = driver_through_buffers(inst.findITerm("SE").getNet())
        if enable != ("port", args.scan_enable):
            faults.append(f"{name}/SE is driven by {enable}")
        source = driver_through_buffers(inst.findITerm("SI").getNet())
        if source is None or source[0] == "other":
            faults.append(f"{name}/SI is driven by {source}")
            continue
        if source in successor:
            faults.append(f"{source[1]} feeds two scan inputs")
        successor[source] = ("flop", name)
    lengths = []
    covered = set()
    for chain in range(args.chains):
        out_term = block.findBTerm(f"{args.scan_out}[{chain}]")
        end = driver_through_buffers(out_term.getNet()) if out_term else None
        node = ("port", f"{args.scan_in}[{chain}]")
        length = 0
        last = None
        while node in successor and length <= len(flops):
            node = successor[node]
            covered.add(node[1])
            last = node
            length += 1
        if last is None or end != last:
            faults.append(f"chain {chain} does not run from {args.scan_in}[{chain}] to {args.scan_out}[{chain}]")
        if last is not None and args.synchronizer and fnmatch.fnmatch(last[1], args.synchronizer):
            faults.append(f"chain {chain} ends on the synchronizer stage {last[1]}")
        lengths.append(length)
    if covered != set(flops):
        faults.append(f"{len(set(flops) - covered)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    if not flops:
        faults.append("no scan flops")
    record("scan chains", not faults,
           "; ".join(faults[:6]) if faults else
           f"{len(flops)} SDFH flops in {args.chains} chains of {min(lengths)} to {max(lengths)}, enables on {args.scan_enable}")


@check("threshold voltages")
def check_vt(placed, args):
    _, block = placed
    cells = [inst for inst in std_cells(block) if not inst.getMaster().getName().startswith("TAPCELL")]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = slvt / len(cells)
    record("threshold voltages", share <= args.slvt_max,
           f"{slvt} of {len(cells)} cells SLVT ({share:.1%}), at most {args.slvt_max:.0%}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan targets.")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan", required=True, help="floorplan database, for the starting utilization")
    parser.add_argument("--legal", action="store_true", help="the placement is legalized, so halos are judged")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    parser.add_argument("--placed-utilization-max", type=float, required=True)
    parser.add_argument("--aspect-tolerance", type=float, default=0.1)
    parser.add_argument("--spine-keepout", type=float, required=True, help="um between the north edge and any macro")
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--synchronizer", default="", help="pattern of synchronizer first stages")
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--supply-pin-layer", required=True)
    parser.add_argument("--slvt-max", type=float, required=True)
    parser.add_argument("--pending", help="the project's pending list, whose listed misses are reported and not failed")
    args = parser.parse_args()
    if args.pending:
        read_pending(args.pending)

    print(f"check_floorplan: reading {args.floorplan} and {args.odb}", flush=True)
    try:
        floorplan = load(args.floorplan)
        placed = load(args.odb)
    except Exception as error:
        record("databases", False, f"could not read: {error!r}")
        sys.exit(1)

    check_start_utilization(floorplan, args)
    check_placed_utilization(placed, args)
    check_outline(placed, args)
    check_macros(placed, args)
    check_keepouts(placed, args)
    check_pins(placed, args)
    check_layers(placed, args)
    check_chains(placed, args)
    check_vt(placed, args)

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed, {len(listed)} listed misses", flush=True)
    sys.exit(1 if failed else 0)


main()
