#!/usr/bin/env python3
"""Scan shift simulation through every chain"""

import argparse
import concurrent.futures
import glob
import os
import random
import re
import subprocess
import sys
import time
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
KIT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|SRAM)$")
BIT_PIN = re.compile(r"^(.+)\[(\d+)\]$")
TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|\\(\S+)|([A-Za-z_][\w$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))", re.S)

# constant nets
ZERO, ONE, UNKNOWN, FLOAT = 0, 1, 2, 3
CONSTANT_BITS = {"0": ZERO, "1": ONE, "x": UNKNOWN, "X": UNKNOWN, "z": FLOAT, "Z": FLOAT, "?": FLOAT}
CONSTANT_TEXT = {ZERO: "1'b0", ONE: "1'b1", UNKNOWN: "1'bx", FLOAT: "1'bz"}

# the port driver of a top-level input
PORT = -1


class Failure(Exception):
    pass


def progress(text):
    print(f"scan_flush: {text}", flush=True)


# Cell models

class Cell:
    def __init__(self, name, pins, text, kind):
        self.name = name
        self.pins = pins
        self.text = text
        self.kind = kind
        self.directions = {}
        for pin, direction, width in pins:
            for bit in pin_bits(pin, width):
                self.directions[bit] = direction


def pin_bits(pin, width):
    if width is None:
        return [pin]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


def classify(name, text, pins):
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [pin for pin, direction, _ in pins if direction == "output"]
    body = re.sub(r"specify.*?endspecify", "", text, flags=re.S)
    if len(inputs) == 1 and len(outputs) == 1:
        gates = re.findall(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", body, re.M)
        primitives = re.findall(r"^\s*(\w+)\s*\(", body, re.M)
        if len(gates) == 1 and len(primitives) == 1 and gates[0][1:] == (outputs[0], inputs[0]):
            return "buffer" if gates[0][0] == "buf" else "inverter"
    if name.startswith("ICG"):
        return "clock_gate"
    if {"SI", "SE", "QN"} <= set(inputs + outputs):
        return "scan_flop"
    if "altos_dff" in body:
        return "flop"
    if "altos_latch" in body or "always_ff" in body:
        return "sequential"
    return "logic"


def parse_model_file(path, cells, primitives):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+(\w+)\s*(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        pins = []
        # ANSI headers, as in the project's SRAM model
        for direction, msb, lsb, names in re.findall(
                r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*"
                r"(\w+(?:\s*,\s*(?!input|output|inout)\w+)*)", body.split(";")[0]):
            for pin in re.split(r"\s*,\s*", names.strip()):
                pins.append((pin, direction, (int(msb), int(lsb)) if msb else None))
        # declarations after a plain port list, as in the kit's models
        if not pins:
            for direction, msb, lsb, names in re.findall(
                    r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+);", body, re.M):
                for pin in re.split(r"\s*,\s*", names.strip()):
                    pins.append((pin, direction, (int(msb), int(lsb)) if msb else None))
        cells[name] = Cell(name, pins, match.group(0), classify(name, body, pins))


class Library:
    """Kit models of the RVT cells, renamed on demand for the other threshold voltages."""

    def __init__(self, flow_home, model_folders):
        self.cells = {}
        self.primitives = {}
        folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
        for name in KIT_MODELS:
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                raise Failure(f"kit cell model not found: {path}")
            parse_model_file(path, self.cells, self.primitives)
        self.project_files = {}
        for model_folder in model_folders:
            for path in sorted(glob.glob(os.path.join(model_folder, "*.sv")) +
                               glob.glob(os.path.join(model_folder, "*.v"))):
                before = set(self.cells)
                parse_model_file(path, self.cells, self.primitives)
                for name in set(self.cells) - before:
                    self.project_files[name] = path

    def get(self, name):
        cell = self.cells.get(name)
        if cell is not None:
            return cell
        match = KIT_SUFFIX.match(name)
        if match:
            twin = self.cells.get(match.group(1) + "R")
            if twin is not None:
                text = re.sub(r"^module\s+\w+", f"module {name}", twin.text, count=1)
                cell = Cell(name, twin.pins, text, twin.kind)
                self.cells[name] = cell
                return cell
        return None


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        comment, escaped, identifier, based, number, symbol = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            tokens.append(("id", escaped))
        elif identifier is not None:
            tokens.append(("id", identifier))
        elif based is not None:
            tokens.append(("const", based.replace(" ", "")))
        elif number is not None:
            tokens.append(("num", number))
        elif symbol is not None:
            tokens.append(("sym", symbol))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, text=None):
        token = self.peek()
        if token[0] == "end" or (text is not None and token[1] != text):
            raise Failure(f"{self.path}: expected {text or 'a token'} at token {self.position}, found {token[1]!r}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self):
        """An expression as a list of parts, most significant first."""
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            parts = []
            if self.peek()[0] == "num" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return inner * count
            while True:
                parts += self.expression()
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return parts
        if kind == "const":
            self.take()
            return [("const", text)]
        if kind == "num":
            self.take()
            return [("const", f"32'd{text}")]
        if kind != "id":
            raise Failure(f"{self.path}: unexpected {text!r} in an expression")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                return [("range", text, msb, lsb)]
            self.take("]")
            return [("bit", text, msb)]
        return [("net", text)]

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                raise Failure(f"{self.path}: expected module, found {self.peek()[1]!r}")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise Failure(f"{self.path}: ANSI port lists are not read")
                module.ports.append(self.take()[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, text)
            elif text == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "id":
                self.instance(module)
            else:
                raise Failure(f"{self.path}: unexpected {text!r} in module {module.name}")

    def declaration(self, module, keyword):
        self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if width is not None:
                module.widths[name] = width
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append(([("net", name)], self.expression()))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            while True:
                text = self.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
                if text == ")" and depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise Failure(f"{self.path}: positional connections of {name} are not read")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"netlist not found: {path}")
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text), path).modules().items():
            if name in modules:
                raise Failure(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


# Flattening

class Design:
    """Flat bit-level netlist: nets are integers, 0 to 3 are the constants."""

    def __init__(self):
        self.parent = [ZERO, ONE, UNKNOWN, FLOAT]
        self.cells = []
        self.names = []
        self.pins = []
        self.inputs = {}
        self.outputs = {}

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            low, high = min(first, second), max(first, second)
            if high <= FLOAT:
                raise Failure(f"constants {CONSTANT_TEXT[low]} and {CONSTANT_TEXT[high]} are shorted")
            self.parent[high] = low


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    size = int(match.group(1)) if match.group(1) else 32
    base, digits = match.group(2).lower(), match.group(3).replace("_", "")
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xXzZ?":
                bits += digit.lower() * per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(per_digit)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits.rjust(size, fill)[-size:]
    return [CONSTANT_BITS[bit] for bit in bits]


class Scope:
    def __init__(self, design, module, prefix, bound):
        self.design = design
        self.module = module
        self.prefix = prefix
        self.nets = dict(bound)

    def bit(self, name, index):
        key = (name, index)
        net = self.nets.get(key)
        if net is None:
            net = self.design.new_net()
            self.nets[key] = net
        return net

    def bits(self, expression):
        result = []
        for part in expression:
            kind = part[0]
            if kind == "const":
                result += constant_bits(part[1])
            elif kind == "bit":
                result.append(self.bit(part[1], part[2]))
            elif kind == "range":
                _, name, msb, lsb = part
                step = -1 if msb >= lsb else 1
                result += [self.bit(name, index) for index in range(msb, lsb + step, step)]
            else:
                name = part[1]
                width = self.module.widths.get(name)
                if width is None:
                    result.append(self.bit(name, None))
                else:
                    msb, lsb = width
                    step = -1 if msb >= lsb else 1
                    result += [self.bit(name, index) for index in range(msb, lsb + step, step)]
        return result


def port_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [(name, None)]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [(name, index) for index in range(msb, lsb + step, step)]


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def elaborate(design, modules, library, module, prefix, bound, missing):
    scope = Scope(design, module, prefix, bound)
    for left, right in module.assigns:
        left_bits, right_bits = scope.bits(left), scope.bits(right)
        if len(right_bits) < len(left_bits):
            right_bits = [ZERO] * (len(left_bits) - len(right_bits)) + right_bits
        for target, source in zip(left_bits, right_bits[-len(left_bits):]):
            design.union(target, source)

    for cell_name, name, connections in module.instances:
        path = prefix + name
        child = modules.get(cell_name)
        if child is not None:
            binding = {}
            for pin, expression in connections.items():
                bit = BIT_PIN.match(pin)
                if pin in child.directions:
                    pin_keys = port_bits(child, pin)
                elif bit and bit.group(1) in child.widths:
                    pin_keys = [(bit.group(1), int(bit.group(2)))]
                else:
                    raise Failure(f"{path}: module {cell_name} has no port {pin}")
                nets = scope.bits(expression)
                if not nets:
                    continue
                if len(nets) != len(pin_keys):
                    raise Failure(f"{path}.{pin}: {len(nets)} bits for a port of {len(pin_keys)}")
                binding.update(zip(pin_keys, nets))
            elaborate(design, modules, library, child, path + "/", binding, missing)
            continue

        cell = library.get(cell_name)
        if cell is None:
            if connections:
                missing.setdefault(cell_name, path)
            continue
        pins = []
        widths = {model_pin: width for model_pin, _, width in cell.pins}
        for pin, expression in connections.items():
            if pin in widths:
                names = pin_bits(pin, widths[pin])
            elif pin in cell.directions:
                names = [pin]
            else:
                raise Failure(f"{path}: cell {cell_name} has no pin {pin}")
            nets = scope.bits(expression)
            if not nets:
                continue
            if len(nets) != len(names):
                raise Failure(f"{path}.{pin}: {len(nets)} bits for a pin of {len(names)}")
            pins += list(zip(names, nets))
        design.cells.append(cell_name)
        design.names.append(path)
        design.pins.append(pins)
    return scope


def flatten(modules, library, top_name):
    if top_name is None:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Failure(f"cannot tell the top module among {sorted(tops)}, give --top")
        top_name = tops[0]
    if top_name not in modules:
        raise Failure(f"no module {top_name} in the netlists")
    top = modules[top_name]
    design = Design()
    bound = {}
    for port in top.ports:
        for key in port_bits(top, port):
            bound[key] = design.new_net()
    missing = {}
    elaborate(design, modules, library, top, "", bound, missing)
    if missing:
        listed = ", ".join(f"{cell} ({path})" for cell, path in sorted(missing.items())[:6])
        raise Failure(f"no simulation model for {len(missing)} cell type(s): {listed}")

    for port in top.ports:
        direction = top.directions.get(port)
        for key in port_bits(top, port):
            net = design.find(bound[key])
            if direction == "input":
                design.inputs[bit_name(*key)] = net
            elif direction == "output":
                design.outputs[bit_name(*key)] = net
    design.pins = [[(pin, design.find(net)) for pin, net in pins] for pins in design.pins]
    design.top = top_name
    return design


# Connectivity

class Graph:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.kinds = [library.get(cell).kind for cell in design.cells]
        self.driver = {}
        self.loads = {}
        self.multiple = []
        for net in design.inputs.values():
            self.driver[net] = (PORT, None)
        for index, pins in enumerate(design.pins):
            directions = library.get(design.cells[index]).directions
            for pin, net in pins:
                direction = directions[pin]
                if direction == "output":
                    if net in self.driver and net > FLOAT:
                        self.multiple.append(index)
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.port_loads = {}
        for name, net in design.outputs.items():
            self.port_loads.setdefault(net, []).append(name)
        self.input_names = {net: name for name, net in design.inputs.items()}

    def pin_net(self, index, pin):
        for name, net in self.design.pins[index]:
            if name == pin:
                return net
        return None

    def output_net(self, index):
        directions = self.library.get(self.design.cells[index]).directions
        for name, net in self.design.pins[index]:
            if directions[name] == "output":
                return net
        return None

    def input_net(self, index):
        directions = self.library.get(self.design.cells[index]).directions
        for name, net in self.design.pins[index]:
            if directions[name] == "input":
                return net
        return None


def trace_source(graph, net, memo):
    """Source of a net through buffers, inverters and the clock path of clock gates."""
    seen = []
    inverted = 0
    result = None
    while result is None:
        if net in memo:
            source, parity = memo[net]
            result = (source, parity ^ inverted)
            break
        seen.append((net, inverted))
        if net <= FLOAT:
            result = (f"constant {CONSTANT_TEXT[net]}", inverted)
            break
        driver = graph.driver.get(net)
        if driver is None:
            result = ("undriven", inverted)
        elif driver[0] == PORT:
            result = (graph.input_names[net], inverted)
        else:
            index = driver[0]
            kind = graph.kinds[index]
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = graph.input_net(index)
            elif kind == "clock_gate":
                net = graph.pin_net(index, "CLK")
            else:
                result = (f"{graph.design.cells[index]} {graph.design.names[index]}", inverted)
            if net is None:
                result = ("undriven", inverted)
    source, parity = result
    for seen_net, seen_inverted in seen:
        memo[seen_net] = (source, parity ^ seen_inverted)
    return result


def next_stages(graph, net, scan_out):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters,
    with the inversion and the number of those cells on the way."""
    found = []
    stack = [(net, 0, 0)]
    visited = set()
    while stack:
        current, parity, cells = stack.pop()
        if current in visited or current <= FLOAT:
            continue
        visited.add(current)
        for port in graph.port_loads.get(current, []):
            if port.startswith(scan_out + "["):
                found.append(("port", port, parity, cells))
        for index, pin in graph.loads.get(current, []):
            kind = graph.kinds[index]
            if kind in ("buffer", "inverter"):
                output = graph.output_net(index)
                if output is not None:
                    stack.append((output, parity ^ (kind == "inverter"), cells + 1))
            elif kind == "scan_flop" and pin == "SI":
                found.append(("flop", index, parity, cells))
    return found


def flop_clock(graph, index, memo):
    net = graph.pin_net(index, "CLK")
    if net is None:
        return "unconnected", 0
    source, inverted = trace_source(graph, net, memo)
    falling = graph.design.cells[index].startswith(("SDFL", "DFFL"))
    return source, inverted ^ falling


def clock_label(source, inverted):
    return f"{source} {'falling' if inverted else 'rising'}"


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.buffers = 0
        self.parity = 0
        self.errors = []
        self.clocks = {}
        self.complete = False
        self.clock = 0


def trace_chains(graph, chains, scan_in, scan_out):
    design = graph.design
    memo = {}
    results = []
    on_chain = set()
    for number in range(chains):
        chain = Chain(number)
        results.append(chain)
        start = f"{scan_in}[{number}]"
        net = design.inputs.get(start)
        if net is None:
            chain.errors.append(f"no input port {start}")
            continue
        where = start
        while True:
            stages = next_stages(graph, net, scan_out)
            if not stages:
                chain.errors.append(f"broken after {where}: reaches no scan input and no {scan_out} port")
                break
            if len(stages) > 1:
                listed = ", ".join(stage[1] if stage[0] == "port" else design.names[stage[1]]
                                   for stage in stages[:4])
                chain.errors.append(f"forks after {where} into {len(stages)} scan inputs or ports: {listed}")
                break
            kind, target, parity, cells = stages[0]
            chain.parity ^= parity
            chain.buffers += cells
            if kind == "port":
                if target != f"{scan_out}[{number}]":
                    chain.errors.append(f"ends at {target} after {where}")
                else:
                    chain.complete = bool(chain.flops)
                break
            if target in on_chain:
                chain.errors.append(f"loops or merges at {design.names[target]} after {where}")
                break
            on_chain.add(target)
            chain.flops.append(target)
            chain.parity ^= 1
            source, inverted = flop_clock(graph, target, memo)
            label = clock_label(source, inverted)
            chain.clocks.setdefault(label, []).append(target)
            where = design.names[target]
            net = graph.pin_net(target, "QN")
            if net is None:
                chain.errors.append(f"broken at {where}: QN is not connected")
                break
        if not chain.flops and not chain.errors:
            chain.errors.append("holds no flip-flop")
    off_chain = [index for index, kind in enumerate(graph.kinds)
                 if kind == "scan_flop" and index not in on_chain]
    return results, off_chain


def segments(design, flops):
    """Runs of consecutive flops in one hierarchy, e.g. one partition instance."""
    runs = []
    for index in flops:
        name = design.names[index]
        owner = name.rsplit("/", 1)[0] if "/" in name else design.top
        if runs and runs[-1][0] == owner:
            runs[-1][1] += 1
        else:
            runs.append([owner, 1])
    return runs


# Simulation

def shift_cone(graph, chains, scan_out):
    """Cells that the shift depends on: the cones of SI, SE and clock pins and of scan_out."""
    keep = set()
    stack = [("cell", index) for chain in chains for index in chain.flops]
    for chain in chains:
        stack.append(("net", graph.design.outputs[f"{scan_out}[{chain.number}]"]))
    while stack:
        kind, item = stack.pop()
        if kind == "net":
            driver = graph.driver.get(item)
            if driver is not None and driver[0] != PORT and driver[0] not in keep:
                stack.append(("cell", driver[0]))
            continue
        if item in keep:
            continue
        keep.add(item)
        cell_kind = graph.kinds[item]
        directions = graph.library.get(graph.design.cells[item]).directions
        for pin, net in graph.design.pins[item]:
            if directions[pin] != "input":
                continue
            # The data input of a scan flop and the enable of a clock gate
            # are left out, so that the shift is shown not to depend on them.
            if cell_kind == "scan_flop" and pin not in ("SI", "SE", "CLK"):
                continue
            if cell_kind == "clock_gate" and pin == "ENA":
                continue
            if cell_kind in ("flop", "sequential") and pin.lower() != "clk":
                continue
            stack.append(("net", net))
    return sorted(keep)


def write_simulation(graph, cells, controls, chains, scan_in, scan_out, folder):
    design = graph.design
    library = graph.library
    clocks, enable, mode = controls
    os.makedirs(folder, exist_ok=True)

    # cell models, kit cells renamed for their threshold voltage
    used = sorted({design.cells[index] for index in cells})
    models = os.path.join(folder, "cells.v")
    project_models = set()
    with open(models, "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py from the kit's RVT cell models\n")
        handle.write("`timescale 1ns/10ps\n")
        for text in library.primitives.values():
            handle.write(text + "\n\n")
        for name in used:
            if name in library.project_files:
                project_models.add(library.project_files[name])
                continue
            handle.write("`celldefine\n" + library.get(name).text + "\n`endcelldefine\n\n")

    # flat netlist of the kept cells
    netlist = os.path.join(folder, "scan_flush_dut.v")
    drives = [(f"{scan_in}[{k}]", f"scan_in[{k}]") for k in range(chains)]
    drives += [(enable, "scan_en"), (mode, "scan_mode")]
    drives += [(name, f"clocks[{position}]") for position, name in enumerate(clocks)]
    drives = [(design.inputs[name], source) for name, source in drives if name in design.inputs]
    nets = {net for net, _ in drives}
    nets.update(design.outputs.get(f"{scan_out}[{k}]", FLOAT) for k in range(chains))
    for index in cells:
        nets.update(net for _, net in design.pins[index])

    def text(net):
        return CONSTANT_TEXT[net] if net <= FLOAT else f"n{net}"

    with open(netlist, "w") as handle:
        handle.write("// Generated by scripts/scan_flush.py: the cells that the scan shift depends on\n")
        handle.write("`timescale 1ns/10ps\n")
        handle.write(f"module scan_flush_dut (\n  input [{len(clocks) - 1}:0] clocks,\n"
                     f"  input scan_en,\n  input scan_mode,\n  input [{chains - 1}:0] scan_in,\n"
                     f"  output [{chains - 1}:0] scan_out\n);\n")
        for net in sorted(net for net in nets if net > FLOAT):
            handle.write(f"  wire n{net};\n")
        for net, source in drives:
            handle.write(f"  assign n{net} = {source};\n")
        for k in range(chains):
            net = design.outputs.get(f"{scan_out}[{k}]")
            source = text(net) if net is not None else CONSTANT_TEXT[FLOAT]
            handle.write(f"  assign scan_out[{k}] = {source};\n")
        for index in cells:
            groups = {}
            for pin, net in design.pins[index]:
                groups.setdefault(pin.split("[")[0], []).append(text(net))
            connections = ", ".join(
                f".{pin}({bits[0] if len(bits) == 1 else '{' + ', '.join(bits) + '}'})"
                for pin, bits in groups.items())
            name = design.names[index].replace(" ", "_")
            handle.write(f"  {design.cells[index]} \\{name} ({connections});\n")
        handle.write("endmodule\n")
    return [models, netlist] + sorted(project_models)


def stimulus(chains, members, clock_count, seed):
    """Per clock, its edges and the scan_in bits of every chain.

    A clock shifts twice its longest chain plus 64 edges, so that a pattern
    longer than the chain comes back whole. A clock without a chain here
    still gets 64 edges, in which every other chain must hold."""
    generator = random.Random(seed)
    groups = []
    for clock in range(clock_count):
        lengths = [len(chain.flops) for chain in members if chain.clock == clock]
        edges = 2 * max(lengths) + 64 if lengths else 64
        bits = {k: [generator.randint(0, 1) for _ in range(edges)] for k in range(chains)}
        groups.append((clock, edges, bits))
    return groups


def simulate(files, chains, clock_count, groups, folder, timeout):
    vectors = os.path.join(folder, "stimulus.txt")
    with open(vectors, "w") as handle:
        for clock, edges, bits in groups:
            for edge in range(edges):
                word = "".join(str(bits[k][edge]) for k in reversed(range(chains)))
                handle.write(f"{clock} {word}\n")
    response = os.path.join(folder, "response.txt")
    image = os.path.join(folder, "scan_flush.vvp")
    log = os.path.join(folder, "build.log")
    bench = os.path.join(ROOT, "tb", "scan_flush_tb.sv")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_flush_tb",
               f"-Pscan_flush_tb.CHAINS={chains}", f"-Pscan_flush_tb.CLOCKS={clock_count}",
               bench] + files
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(image):
        raise Failure(f"the simulation does not build, see {log}")
    built = time.time() - start

    start = time.time()
    log = os.path.join(folder, "run.log")
    command = ["vvp", "-n", image, f"+stimulus={vectors}", f"+response={response}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulation timed out after {timeout} s, see {log}")
    with open(log) as handle:
        output = handle.read()
    if result.returncode != 0 or "SCAN_FLUSH DONE" not in output:
        raise Failure(f"the simulation did not finish, see {log}")
    with open(response) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    expected = sum(group[1] for group in groups)
    if len(lines) != expected:
        raise Failure(f"{len(lines)} responses for {expected} edges in {response}")
    return lines, built, time.time() - start


def best_lag(sent, seen):
    """The lag and inversion under which scan_out repeats scan_in, if any."""
    for lag in range(len(sent)):
        for inversion in (0, 1):
            if all(seen[edge] == str(sent[edge - lag] ^ inversion)
                   for edge in range(lag, len(seen))):
                return lag, inversion
    return None


def check_response(chain, groups, lines, chains, clocks):
    """Compare scan_out of one chain after every edge with what was shifted in."""
    errors = []
    offset = 0
    position = chains - 1 - chain.number
    length = len(chain.flops)
    checked = 0
    for clock, edges, bits in groups:
        seen = [lines[offset + edge][position] for edge in range(edges)]
        if clock == chain.clock:
            sent = bits[chain.number]
            # after edge e, counted from 1, scan_out shows the bit sent before edge e - L + 1
            bad = [edge for edge in range(length - 1, edges)
                   if seen[edge] != str(sent[edge - length + 1] ^ chain.parity)]
            checked = edges - length + 1
            if bad:
                edge = bad[0]
                errors.append(f"{len(bad)} of {checked} bits wrong, first after edge {edge + 1}: "
                              f"saw {seen[edge]}, expected {sent[edge - length + 1] ^ chain.parity}")
                fit = best_lag(sent, ["x"] + seen[:-1])
                if fit is not None:
                    errors.append(f"scan_out repeats scan_in after {fit[0]} edges, "
                                  f"{'inverted' if fit[1] else 'not inverted'}")
        else:
            # chains on the other clocks hold
            before = lines[offset - 1][position] if offset else seen[0]
            changed = [edge for edge in range(edges) if seen[edge] != (seen[edge - 1] if edge else before)]
            if changed:
                errors.append(f"moves while only {clocks[clock]} is clocked (after edge {changed[0] + 1})")
        offset += edges
    return errors, checked


def run_job(chain, graph, controls, chains, arguments, folder):
    # Each chain is simulated alone, because Icarus slows down faster than the cone grows.
    cells = shift_cone(graph, [chain], arguments.scan_out)
    job_folder = os.path.join(folder, f"chain{chain.number}")
    clocks = controls[0]
    groups = stimulus(chains, [chain], len(clocks), arguments.seed + chain.number)
    files = write_simulation(graph, cells, controls, chains, arguments.scan_in, arguments.scan_out,
                             job_folder)
    lines, built, ran = simulate(files, chains, len(clocks), groups, job_folder, arguments.timeout)
    progress(f"chain {chain.number}: simulated {len(cells)} cells for "
             + ", ".join(f"{edges} {clocks[clock]} edges" for clock, edges, _ in groups)
             + f" in {built + ran:.0f} s")
    return check_response(chain, groups, lines, chains, clocks)


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlists, the top first, then the partitions it instantiates")
    parser.add_argument("--top", help="top module (default: the module that no other instantiates)")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-mode", default="scan_mode")
    parser.add_argument("--clock", default="dsp_clk", help="clock of every chain unless --chain-clock says otherwise")
    parser.add_argument("--chain-clock", action="append", default=[], metavar="CHAIN=CLOCK")
    parser.add_argument("--avoid-end", default=r"\bfirst_q\b",
                        help="pattern of flip-flops that must not end a chain (synchronizer first stages)")
    parser.add_argument("--models", action="append", default=["tb/models"],
                        help="folder of the project's own simulation models")
    parser.add_argument("--out", default="build/scan_flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3, help="simulations at a time")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds per simulation")
    arguments = parser.parse_args()
    started = time.time()

    try:
        failed = run(arguments)
    except Failure as error:
        progress(f"FAIL {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        progress(f"FAIL could not run: {error!r}")
        return 1
    elapsed = time.time() - started
    if failed:
        progress(f"FAIL {failed} ({elapsed:.0f} s)")
        return 1
    progress(f"PASS ({elapsed:.0f} s)")
    return 0


def run(arguments):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(ROOT, arguments.out) if not os.path.isabs(arguments.out) else arguments.out
    library = Library(flow_home, [os.path.join(ROOT, path) for path in arguments.models])

    # read and flatten the netlists
    start = time.time()
    modules = read_netlists(arguments.netlists)
    design = flatten(modules, library, arguments.top)
    progress(f"read {', '.join(arguments.netlists)}: top {design.top}, {len(design.cells)} cells "
             f"in {time.time() - start:.0f} s")
    graph = Graph(design, library)

    chains = 0
    while f"{arguments.scan_in}[{chains}]" in design.inputs:
        chains += 1
    if chains == 0:
        raise Failure(f"{design.top} has no input port {arguments.scan_in}[0]")
    expected_clock = {k: arguments.clock for k in range(chains)}
    for item in arguments.chain_clock:
        number, clock = item.split("=", 1)
        if int(number) >= chains:
            raise Failure(f"--chain-clock {item}: {design.top} has {chains} chains")
        expected_clock[int(number)] = clock
    clocks = sorted(set(expected_clock.values()))
    for clock in clocks:
        if clock not in design.inputs:
            raise Failure(f"{design.top} has no clock port {clock}")

    # trace every chain
    results, off_chain = trace_chains(graph, chains, arguments.scan_in, arguments.scan_out)
    avoid = re.compile(arguments.avoid_end)
    problems = 0
    for chain in results:
        clock = expected_clock[chain.number]
        if len(chain.clocks) > 1:
            listed = ", ".join(f"{label} ({len(flops)})" for label, flops in chain.clocks.items())
            chain.errors.append(f"mixes clocks: {listed}")
        elif chain.clocks and next(iter(chain.clocks)) != clock_label(clock, 0):
            chain.errors.append(f"is on {next(iter(chain.clocks))}, expected {clock_label(clock, 0)}")
        if chain.flops and avoid.search(design.names[chain.flops[-1]]):
            chain.errors.append(f"ends on a synchronizer's first stage {design.names[chain.flops[-1]]}")
        pieces = segments(design, chain.flops)
        placed = ", ".join(f"{owner} {count}" for owner, count in pieces) if len(pieces) > 1 else ""
        labels = ", ".join(chain.clocks) or "no clock"
        progress(f"chain {chain.number}: {len(chain.flops)} flops, {labels}, "
                 f"{chain.buffers} buffers or inverters between flops, "
                 f"{'inverting' if chain.parity else 'non-inverting'}"
                 + (f" ({placed})" if placed else ""))
        for error in chain.errors:
            progress(f"  FAIL chain {chain.number} {error}")
        problems += bool(chain.errors)
    if off_chain:
        names = ", ".join(design.names[index] for index in off_chain[:4])
        progress(f"  FAIL {len(off_chain)} scan flops on no chain, e.g. {names}")

    # scan enables of the chained flops and of every clock gate
    memo = {}
    wrong = {}
    gates = [index for index, kind in enumerate(graph.kinds) if kind == "clock_gate"]
    for index in [flop for chain in results for flop in chain.flops] + gates:
        net = graph.pin_net(index, "SE")
        source = trace_source(graph, net, memo) if net is not None else ("unconnected", 0)
        if source != (arguments.scan_enable, 0):
            label = source[0] + (" inverted" if source[1] else "")
            wrong.setdefault(label, []).append(index)
    for label, cells in wrong.items():
        progress(f"  FAIL {len(cells)} scan enables from {label} instead of {arguments.scan_enable}, "
                 f"e.g. {design.names[cells[0]]}")
    progress(f"{len(gates)} clock gates, scan enable checked on {len(gates)} gates and "
             f"{sum(len(chain.flops) for chain in results)} flops")

    if graph.multiple:
        progress(f"  FAIL {len(graph.multiple)} nets with a second driver, e.g. at "
                 f"{design.names[graph.multiple[0]]}")
    plain = [index for index, kind in enumerate(graph.kinds) if kind == "flop"]
    if plain:
        names = ", ".join(design.names[index] for index in plain[:4])
        progress(f"  FAIL {len(plain)} flip-flops without scan, e.g. {names}")
    other = sum(1 for kind in graph.kinds if kind == "sequential")
    progress(f"{sum(len(chain.flops) for chain in results)} flops on {chains} chains, "
             f"{len(off_chain)} scan flops on none, {len(plain)} flip-flops without scan, "
             f"{other} other sequential cells (SRAMs, latches)")

    reasons = []
    if problems:
        reasons.append(f"{problems} of {chains} chains fail the trace")
    if off_chain:
        reasons.append(f"{len(off_chain)} scan flops on no chain")
    if graph.multiple:
        reasons.append(f"{len(graph.multiple)} nets with a second driver")
    if plain:
        reasons.append(f"{len(plain)} flip-flops without scan")
    if wrong:
        reasons.append(f"{sum(len(cells) for cells in wrong.values())} scan enables not on {arguments.scan_enable}")

    # simulate the chains that reach their scan_out, in parallel jobs
    traced = [chain for chain in results if chain.complete]
    if not traced:
        reasons.append("no chain to simulate")
        return ", ".join(reasons)
    for chain in results:
        chain.clock = clocks.index(expected_clock[chain.number])
    controls = (clocks, arguments.scan_enable, arguments.scan_mode)
    progress(f"simulating {len(traced)} chains, {arguments.jobs} at a time, "
             f"with {arguments.scan_enable} and {arguments.scan_mode} at 1")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {chain.number: pool.submit(run_job, chain, graph, controls, chains, arguments, folder)
                   for chain in traced}
        outcomes = {number: future.result() for number, future in futures.items()}

    simulated_failures = 0
    for chain in results:
        if not chain.complete:
            progress(f"chain {chain.number}: not simulated, its trace is broken")
            continue
        errors, checked = outcomes[chain.number]
        if errors:
            simulated_failures += 1
            for error in errors:
                progress(f"  FAIL chain {chain.number} shift: {error}")
        else:
            progress(f"chain {chain.number}: shift PASS, scan_out repeats scan_in after {len(chain.flops)} "
                     f"edges, {'inverted' if chain.parity else 'not inverted'} ({checked} bits checked)")

    if simulated_failures:
        reasons.append(f"{simulated_failures} of {len(traced)} simulated chains fail the shift")
    return ", ".join(reasons)


if __name__ == "__main__":
    sys.exit(main())
