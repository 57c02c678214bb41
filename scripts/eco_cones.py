#!/usr/bin/env python3
"""Endpoint cone comparison of two flat gate-level netlists."""

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

EXHAUSTIVE_SUPPORT = 16
SAT_SECONDS = 120


class NetlistError(Exception):
    pass


def log(message):
    print(f"eco_cones: {message}", flush=True)


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.widths = {}
        self.sequential = False
        self.black_box = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(direction|function|clock|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = -1
            for line in handle:
                group = LIBERTY_GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    if kind == "cell":
                        cell = Cell(name) if name in wanted and name not in cells else None
                        cell_depth = depth
                    elif cell is not None and kind in ("pin", "bus"):
                        pin = name.strip()
                        pin_depth = depth
                    elif cell is not None and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                elif cell is not None:
                    attribute = LIBERTY_ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "clock_gating_integrated_cell":
                            cell.sequential = True
                        elif pin is not None and key == "direction":
                            cell.directions[pin] = value.strip()
                        elif pin is not None and key == "function":
                            cell.functions[pin] = value.strip()
                        elif pin is not None and key == "clock" and value.strip() == "true":
                            cell.clocks.add(pin)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cells[cell.name] = cell
                    cell = None
    return cells


SV_PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(\[[^\]]+\])?\s*(\w+)")


def read_module_ports(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\w+)(.*?)\);", text, re.S)
    if not header:
        raise NetlistError(f"{path}: no module header")
    cell = Cell(header.group(1))
    for direction, width, name in SV_PORT.findall(header.group(2)):
        cell.directions[name] = direction
        cell.widths[name] = width != ""
    if not cell.directions:
        raise NetlistError(f"{path}: no ports in module {cell.name}")
    return cell


# Liberty function strings

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!'()*+^&|]))")


def function_to_expression(text, cell_name):
    """Return the function fully parenthesized in ~ & | ^, which Python and Verilog share.

    Liberty binds ^ tighter than AND, unlike both of them.
    """
    tokens = []
    position = 0
    while text[position:].strip():
        token = FUNCTION_TOKEN.match(text, position)
        if not token:
            raise NetlistError(f"{cell_name}: cannot read function '{text}'")
        tokens.append(token.group(token.lastindex))
        position = token.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = either()
            if take() != ")":
                raise NetlistError(f"{cell_name}: unbalanced function '{text}'")
            result = inner
        elif token == "!":
            result = f"(~{primary()})"
        elif token in ("0", "1"):
            result = "(-1)" if token == "1" else "0"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise NetlistError(f"{cell_name}: cannot read function '{text}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and (peek() in ("*", "&", "(", "!", "0", "1") or re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if index != len(tokens):
        raise NetlistError(f"{cell_name}: cannot read function '{text}'")
    return expression


# Verilog netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bB][01xXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.escaped = set()

    def bit_names(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokenize(path):
    text = open(path).read()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment", "attribute"):
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        position = match.end()
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", -1)

    def fail(self, message):
        line = self.peek()[2]
        raise NetlistError(f"{self.path}:{line}: {message} (at '{self.peek()[1]}')")

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            self.fail(f"expected {value or '/'.join(kind)}")
        self.index += 1
        return token

    def identifier(self):
        return self.take(kind=("name", "escaped"))

    def parse(self):
        netlist = Netlist(self.path)
        self.take("module")
        netlist.module = self.identifier()[1]
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take("endmodule")
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif value == "assign":
                self.assignment(netlist)
            elif kind in ("name", "escaped"):
                self.instance(netlist)
            else:
                self.fail("unexpected statement")
        if self.peek()[0] != "end":
            self.fail("text after endmodule")
        return netlist

    def declaration(self, netlist):
        direction = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind=("number",))[1])
            self.take(":")
            low = int(self.take(kind=("number",))[1])
            self.take("]")
            width = (high, low)
        while True:
            kind, name, _ = self.identifier()
            if kind == "escaped":
                netlist.escaped.add(name)
            if width is not None:
                netlist.vectors[name] = width
            if direction != "wire":
                netlist.ports[name] = direction
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self, netlist):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(netlist))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value, _ = self.peek()
        if kind == "constant":
            self.take()
            width_text, digits = value.split("'")
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                self.fail("undefined constant")
            width = int(width_text) if width_text else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        kind, name, _ = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind=("number",))[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind=("number",))[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return netlist.bit_names(name)

    def assignment(self, netlist):
        self.take("assign")
        left = self.expression(netlist)
        self.take("=")
        right = self.expression(netlist)
        self.take(";")
        if len(left) != len(right):
            self.fail("assignment widths differ")
        for target, source in zip(left, right):
            netlist.aliases[target] = source

    def instance(self, netlist):
        master = self.identifier()[1]
        if self.peek()[1] == "#":
            self.fail("parameters on an instance")
        name = self.identifier()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()[1]
            self.take("(")
            bits = self.expression(netlist) if self.peek()[1] != ")" else []
            self.take(")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            self.fail(f"instance {name} twice")
        netlist.instances[name] = (master, connections)


# Connectivity and cone signatures

class Design:
    """Nets, drivers and loads of one netlist, with a signature per net."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = {}
        self.pins = {}
        self.masters = {}
        self.signature = {}
        self.support = {}
        self.build()

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                raise NetlistError(f"{self.netlist.path}: assignment loop on {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def cell(self, master):
        if master not in self.cells:
            raise NetlistError(f"{self.netlist.path}: no Liberty or port list for {master}")
        return self.cells[master]

    def build(self):
        bit_names = set()
        for name in self.netlist.vectors:
            bit_names.update(self.netlist.bit_names(name))
        clash = bit_names & self.netlist.escaped
        if clash:
            raise NetlistError(f"{self.netlist.path}: escaped name {sorted(clash)[0]} matches a vector bit")
        for port, direction in self.netlist.ports.items():
            for bit in self.netlist.bit_names(port):
                if direction == "input":
                    self.set_driver(self.resolve(bit), ("port", bit))
                elif direction == "output":
                    self.loads.setdefault(self.resolve(bit), []).append(("port", bit))
                else:
                    raise NetlistError(f"{self.netlist.path}: inout port {port}")
        for name, (master, connections) in self.netlist.instances.items():
            cell = self.cell(master)
            self.masters[name] = master
            pins = {}
            for pin, bits in connections.items():
                if pin not in cell.directions:
                    raise NetlistError(f"{self.netlist.path}: {master} has no pin {pin} ({name})")
                if len(bits) == 1 and not cell.widths.get(pin, False):
                    pins[pin] = self.resolve(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = self.resolve(bit)
            self.pins[name] = pins
            for pin, net in pins.items():
                direction = cell.directions[pin.split("[")[0]]
                if net.startswith("1'b"):
                    if direction == "output":
                        raise NetlistError(f"{self.netlist.path}: {name}/{pin} drives a constant")
                    continue
                if direction == "output":
                    self.set_driver(net, ("pin", name, pin))
                elif direction == "input":
                    self.loads.setdefault(net, []).append(("pin", name, pin))
                else:
                    raise NetlistError(f"{self.netlist.path}: {name}/{pin} is {direction}")

    def set_driver(self, net, driver):
        if net in self.driver:
            raise NetlistError(f"{self.netlist.path}: {net} has two drivers")
        self.driver[net] = driver

    def is_combinational(self, name):
        cell = self.cells[self.masters[name]]
        return not cell.sequential and bool(cell.functions) and not cell.black_box

    def buffer_input(self, name, pin):
        cell = self.cells[self.masters[name]]
        if not self.is_combinational(name):
            return None
        function = cell.functions.get(pin, "").strip()
        if function in cell.inputs() and len(cell.inputs()) == 1:
            return self.pins[name].get(function)
        return None

    def root(self, net):
        """Follow buffers back to the net that a gate, a startpoint or a constant drives."""
        while not net.startswith("1'b") and net in self.driver and self.driver[net][0] == "pin":
            _, name, pin = self.driver[net]
            source = self.buffer_input(name, pin)
            if source is None:
                break
            net = source
        return net

    def node(self, net):
        """Return ('start', key), ('const', value) or ('gate', instance, pin, function, inputs)."""
        net = self.root(net)
        if net.startswith("1'b"):
            return ("const", net[3])
        driver = self.driver.get(net)
        if driver is None:
            return ("start", f"undriven:{net}")
        if driver[0] == "port":
            return ("start", f"port:{driver[1]}")
        _, name, pin = driver
        cell = self.cells[self.masters[name]]
        if not self.is_combinational(name):
            return ("start", f"pin:{name}/{pin}")
        function = cell.functions.get(pin)
        if function is None:
            raise NetlistError(f"{self.netlist.path}: {self.masters[name]} pin {pin} has no function")
        if function in ("0", "1"):
            return ("const", function)
        inputs = [(input_pin, self.pins[name].get(input_pin)) for input_pin in sorted(cell.inputs())]
        for input_pin, input_net in inputs:
            if input_net is None and re.search(rf"\b{input_pin}\b", function):
                raise NetlistError(f"{self.netlist.path}: {name}/{input_pin} is not connected")
        return ("gate", name, pin, function, inputs)

    def compute(self, net):
        """Signature and support of the cone behind a net, without recursion."""
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.signature:
                continue
            node = self.node(current)
            if node[0] != "gate":
                key = f"{node[0]}:{node[1]}"
                self.signature[current] = hashlib.blake2b(key.encode(), digest_size=16).hexdigest()
                self.support[current] = frozenset([node[1]]) if node[0] == "start" else frozenset()
                continue
            _, name, pin, function, inputs = node
            if not expanded:
                if current in active:
                    raise NetlistError(f"{self.netlist.path}: combinational loop through {name}")
                active.add(current)
                stack.append((current, True))
                for _, input_net in inputs:
                    if input_net is not None and input_net not in self.signature:
                        stack.append((input_net, False))
                continue
            parts = [function] + [f"{input_pin}={self.signature[input_net] if input_net else '-'}" for input_pin, input_net in inputs]
            self.signature[current] = hashlib.blake2b("|".join(parts).encode(), digest_size=16).hexdigest()
            support = frozenset()
            for _, input_net in inputs:
                if input_net is not None:
                    support |= self.support[input_net]
            self.support[current] = support
            active.discard(current)
        return self.signature[net]

    def endpoints(self):
        """Every flip-flop and clock-gate input but the clock, every output port and partition input."""
        found = {}
        for net, loads in self.loads.items():
            for load in loads:
                if load[0] == "port":
                    found[f"port:{load[1]}"] = net
                    continue
                _, name, pin = load
                cell = self.cells[self.masters[name]]
                if cell.sequential and pin not in cell.clocks:
                    found[f"pin:{name}/{pin}"] = net
                elif cell.black_box:
                    found[f"pin:{name}/{pin}"] = net
        for name, pins in self.pins.items():
            cell = self.cells[self.masters[name]]
            for pin, net in pins.items():
                if net.startswith("1'b") and (cell.sequential and pin not in cell.clocks or cell.black_box):
                    found[f"pin:{name}/{pin}"] = net
        return found

    def cone_gates(self, net):
        """Gates between a net and its startpoints, buffers left out, in input-first order."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            current = self.root(current)
            node = self.node(current)
            if node[0] != "gate":
                continue
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            for _, input_net in node[4]:
                if input_net is not None:
                    stack.append((input_net, False))
        return order


# Functional comparison of two cones

def cone_expressions(design, net, prefix, variables):
    """Assignments for a cone, each gate output a variable named after its net."""
    lines = []
    names = {}

    def leaf(current):
        node = design.node(current)
        if node[0] == "const":
            return "(-1)" if node[1] == "1" else "0"
        if node[0] == "start":
            return variables[node[1]]
        return names[design.root(current)]

    for index, gate_net in enumerate(design.cone_gates(net)):
        _, name, pin, function, inputs = design.node(gate_net)
        expression = function_to_expression(function, design.masters[name])
        mapping = {input_pin: leaf(input_net) for input_pin, input_net in inputs if input_net is not None}
        text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: mapping.get(match.group(1), match.group(1)), expression)
        names[gate_net] = f"{prefix}{index}"
        lines.append((names[gate_net], text))
    return lines, leaf(net)


PATTERNS = {}


def exhaustive_patterns(count):
    """Bit p of word i is bit i of p, so the words together hold every input pattern."""
    if count not in PATTERNS:
        patterns = 1 << count
        words = []
        for index in range(count):
            period = 1 << (index + 1)
            unit = ((1 << (1 << index)) - 1) << (1 << index)
            word = unit
            length = period
            while length < patterns:
                word |= word << length
                length *= 2
            words.append(word)
        PATTERNS[count] = ((1 << patterns) - 1, words)
    return PATTERNS[count]


def simulate(design_a, net_a, design_b, net_b, support):
    variables = {key: f"v{index}" for index, key in enumerate(sorted(support))}
    mask, words = exhaustive_patterns(len(variables))
    values = dict(zip(variables.values(), words))
    results = []
    for design, net, prefix in ((design_a, net_a, "a"), (design_b, net_b, "b")):
        lines, output = cone_expressions(design, net, prefix, variables)
        scope = dict(values)
        for target, text in lines:
            scope[target] = eval(text, {"__builtins__": {}}, scope) & mask
        results.append(eval(output, {"__builtins__": {}}, scope) & mask)
    return results[0] == results[1]


def prove_with_sat(jobs, yosys, work):
    """Prove pairs of cones equal with Yosys SAT; returns a verdict per job."""
    source = os.path.join(work, "cones.v")
    with open(source, "w") as handle:
        for number, (design_a, net_a, design_b, net_b, support) in enumerate(jobs):
            variables = {key: f"v{index}" for index, key in enumerate(sorted(support))}
            handle.write(f"module cone_{number}(")
            handle.write(", ".join(list(variables.values()) + ["differ"]))
            handle.write(");\n")
            for name in variables.values():
                handle.write(f"  input {name};\n")
            handle.write("  output differ;\n")
            outputs = []
            for design, net, prefix in ((design_a, net_a, "a"), (design_b, net_b, "b")):
                lines, output = cone_expressions(design, net, prefix, variables)
                for target, text in lines:
                    handle.write(f"  wire {target} = {text.replace('(-1)', '1' + chr(39) + 'b1')};\n")
                outputs.append(output.replace("(-1)", "1'b1"))
            handle.write(f"  assign differ = ({outputs[0]}) ^ ({outputs[1]});\nendmodule\n")
    script = os.path.join(work, "cones.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog {source}\nproc\n")
        for number in range(len(jobs)):
            handle.write(f"log CONE {number}\nsat -timeout {SAT_SECONDS} -prove differ 0 cone_{number}\n")
    result = subprocess.run([yosys, "-q", "-l", os.path.join(work, "cones.log"), "-s", script],
                            capture_output=True, text=True)
    verdicts = [None] * len(jobs)
    if result.returncode != 0:
        log(f"yosys failed: {result.stderr.strip()[-400:]}")
        return verdicts
    current = None
    timed_out = set()
    for line in open(os.path.join(work, "cones.log")):
        match = re.match(r"CONE (\d+)", line.strip())
        if match:
            current = int(match.group(1))
        elif current is not None and "timeout" in line.lower():
            timed_out.add(current)
        elif current is not None and line.startswith("SAT proof finished"):
            if line.rstrip().endswith("SUCCESS!"):
                verdicts[current] = True
            elif line.rstrip().endswith("FAIL!"):
                verdicts[current] = False
    for number in timed_out:
        verdicts[number] = None
    return verdicts


# Change list

def released_reference(design, net):
    node = design.node(net)
    root = design.root(net)
    if node[0] == "const":
        return {"kind": "constant", "value": int(node[1])}
    key = node[1] if node[0] == "start" else None
    if key and key.startswith("port:"):
        return {"kind": "port", "name": key[5:], "net": root}
    if key and key.startswith("undriven:"):
        raise NetlistError(f"frontier net {root} has no driver in the released netlist")
    kind, name, pin = design.driver[root]
    return {"kind": "driver", "instance": name, "pin": pin, "master": design.masters[name], "net": root}


def split_key(key):
    kind, rest = key.split(":", 1)
    if kind == "port":
        return {"kind": "port", "name": rest}
    name, pin = rest.rsplit("/", 1)
    return {"kind": "pin", "instance": name, "pin": pin}


def common_prefix(left, right):
    length = 0
    for a, b in zip(left, right):
        if a != b:
            break
        length += 1
    return length


def clock_references(patched, released, patched_endpoints, flop, clock_net):
    """Released flops on the same clock net, those in the flop's own fan-in or fan-out first."""
    same_clock = []
    for name, pins in patched.pins.items():
        cell = patched.cells[patched.masters[name]]
        if name == flop or name not in released.masters or not cell.sequential:
            continue
        if any(pins.get(pin) == clock_net for pin in cell.clocks):
            same_clock.append(name)
    related = set()
    for pin, net in patched.pins[flop].items():
        cell = patched.cells[patched.masters[flop]]
        direction = cell.directions.get(pin.split("[")[0])
        if direction == "input" and pin not in cell.clocks:
            patched.compute(net)
            for key in patched.support[net]:
                if key.startswith("pin:"):
                    related.add(key[4:].rsplit("/", 1)[0])
    outputs = {f"pin:{flop}/{pin}" for pin in patched.cells[patched.masters[flop]].outputs()}
    for key, net in patched_endpoints.items():
        if key.startswith("pin:") and outputs & patched.support.get(net, frozenset()):
            related.add(key[4:].rsplit("/", 1)[0])
    ranked = sorted(same_clock, key=lambda name: (name not in related, -common_prefix(name, flop), name))
    return ranked[:64], sum(1 for name in same_clock if name in related)


def main():
    parser = argparse.ArgumentParser(description="Compare the fan-in cone of every endpoint of two flat netlists.")
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
    parser.add_argument("--black-box", action="append", default=[], help="Verilog or SystemVerilog file of a partition or macro")
    parser.add_argument("--changes", required=True, help="JSON change list to write")
    parser.add_argument("--table", help="text table of counts to write")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    arguments = parser.parse_args()

    try:
        return compare(arguments)
    except NetlistError as error:
        print(f"eco_cones: error: {error}", file=sys.stderr)
        return 2


def compare(arguments):
    log(f"reading {arguments.released} and {arguments.patched}")
    released_netlist = Parser(arguments.released).parse()
    patched_netlist = Parser(arguments.patched).parse()
    if released_netlist.module != patched_netlist.module:
        raise NetlistError(f"top modules differ: {released_netlist.module} and {patched_netlist.module}")

    masters = {master for netlist in (released_netlist, patched_netlist) for master, _ in netlist.instances.values()}
    cells = {}
    for path in arguments.black_box:
        cell = read_module_ports(path)
        cell.black_box = True
        cells[cell.name] = cell
    paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not paths:
        raise NetlistError(f"no Liberty file matches {arguments.liberty}")
    cells.update(read_liberty(paths, masters - set(cells)))
    missing = sorted(masters - set(cells))
    if missing:
        raise NetlistError(f"no Liberty or port list for {', '.join(missing[:5])}")
    for cell in cells.values():
        for text in cell.functions.values():
            function_to_expression(text, cell.name)
    log(f"{len(paths)} Liberty files, {len(masters)} masters")

    released = Design(released_netlist, cells, "released")
    patched = Design(patched_netlist, cells, "patched")
    released_endpoints = released.endpoints()
    patched_endpoints = patched.endpoints()
    log(f"released: {len(released_netlist.instances)} cells, {len(released_endpoints)} endpoints; "
        f"patched: {len(patched_netlist.instances)} cells, {len(patched_endpoints)} endpoints")

    # sort endpoints by signature
    same, differ = [], []
    for key in sorted(set(released_endpoints) & set(patched_endpoints)):
        if released.compute(released_endpoints[key]) == patched.compute(patched_endpoints[key]):
            same.append(key)
        else:
            differ.append(key)
    new = sorted(set(patched_endpoints) - set(released_endpoints))
    removed = sorted(set(released_endpoints) - set(patched_endpoints))
    log(f"{len(same)} endpoints alike, {len(differ)} differ in structure, {len(new)} new, {len(removed)} removed")

    # decide the structural differences by function
    changed, restructured, undecided = [], [], []
    sat_jobs = []
    simulated = 0
    for key in differ:
        net_a = released_endpoints[key]
        net_b = patched_endpoints[key]
        support = released.support[net_a] | patched.support[net_b]
        if len(support) <= EXHAUSTIVE_SUPPORT:
            (restructured if simulate(released, net_a, patched, net_b, support) else changed).append(key)
            simulated += 1
        else:
            sat_jobs.append((key, support))
    if sat_jobs:
        log(f"{len(sat_jobs)} cones with more than {EXHAUSTIVE_SUPPORT} startpoints go to SAT")
        with tempfile.TemporaryDirectory(prefix="eco_cones_") as work:
            verdicts = prove_with_sat([(released, released_endpoints[key], patched, patched_endpoints[key], support)
                                       for key, support in sat_jobs], arguments.yosys, work)
        for (key, _), verdict in zip(sat_jobs, verdicts):
            if verdict is True:
                restructured.append(key)
            elif verdict is False:
                changed.append(key)
            else:
                undecided.append(key)
    changed.sort()
    restructured.sort()
    log(f"{len(changed)} changed, {len(restructured)} restructured with the same function, {len(undecided)} undecided "
        f"({simulated} decided by exhaustive simulation, {len(sat_jobs)} by SAT)")

    # released nets by signature, startpoints and gate outputs ahead of buffered copies
    by_signature = {}
    for net in list(released.driver):
        if net.startswith("1'b"):
            continue
        root = released.root(net)
        signature = released.compute(root)
        current = by_signature.get(signature)
        if current is None or (released.node(root)[0] != "gate" and released.node(current)[0] == "gate"):
            by_signature[signature] = root
    constant_signatures = {}
    for value in "01":
        constant_signatures[hashlib.blake2b(f"const:{value}".encode(), digest_size=16).hexdigest()] = value

    # copy the patched cone of each changed and new endpoint down to released signals
    gates = {}
    flops = {}
    frontier = {}
    internal = set()
    endpoint_records = []
    for key in changed + new:
        net = patched.root(patched_endpoints[key])
        owner = split_key(key)
        if owner["kind"] == "pin" and owner["instance"] not in released.masters:
            flop = owner["instance"]
            if not patched.cells[patched.masters[flop]].sequential:
                raise NetlistError(f"new endpoint {key} is not on a flip-flop or clock gate")
            flops[flop] = True
        cone = []
        stack = [net]
        seen = set()
        while stack:
            current = patched.root(stack.pop())
            if current in seen:
                continue
            seen.add(current)
            signature = patched.compute(current)
            if signature in by_signature or signature in constant_signatures:
                if signature in constant_signatures:
                    frontier[current] = {"kind": "constant", "value": int(constant_signatures[signature])}
                else:
                    frontier[current] = released_reference(released, by_signature[signature])
                continue
            node = patched.node(current)
            if node[0] == "const":
                frontier[current] = {"kind": "constant", "value": int(node[1])}
                continue
            if node[0] == "start":
                start = node[1]
                if start.startswith("pin:"):
                    name = start[4:].rsplit("/", 1)[0]
                    if name not in released.masters and patched.cells[patched.masters[name]].sequential:
                        flops[name] = True
                        internal.add(current)
                        continue
                raise NetlistError(f"startpoint {start} of {key} is neither released nor a new flip-flop")
            _, name, pin, function, inputs = node
            internal.add(current)
            cone.append(name)
            if name not in gates:
                connections = {}
                for input_pin, input_net in inputs:
                    if input_net is not None:
                        connections[input_pin] = patched.root(input_net)
                        stack.append(input_net)
                for output_pin in patched.cells[patched.masters[name]].outputs():
                    output_net = patched.pins[name].get(output_pin)
                    if output_net is not None:
                        connections[output_pin] = patched.root(output_net)
                gates[name] = {"instance": name, "master": patched.masters[name], "connections": connections}
            else:
                for _, input_net in inputs:
                    if input_net is not None:
                        stack.append(input_net)
        record = dict(owner)
        record["key"] = key
        record["status"] = "changed" if key in changed else "new"
        record["net"] = net
        record["gates"] = [gates[name] for name in sorted(set(cone))]
        reached = {net} | {input_net for gate in record["gates"] for input_net in gate["connections"].values()}
        record["frontier"] = {name: frontier[name] for name in sorted(reached) if name in frontier}
        if key in released_endpoints:
            record["released"] = released_reference(released, released.root(released_endpoints[key]))
        endpoint_records.append(record)

    # new flip-flops, with released flops that share their clock net
    flop_records = []
    for name in sorted(flops):
        cell = patched.cells[patched.masters[name]]
        connections = {pin: patched.root(net) for pin, net in patched.pins[name].items()}
        clock_pins = sorted(cell.clocks)
        if len(clock_pins) != 1:
            raise NetlistError(f"new flip-flop {name} has {len(clock_pins)} clock pins")
        clock_net = connections.get(clock_pins[0])
        references, related = clock_references(patched, released, patched_endpoints, name, clock_net)
        if not references:
            raise NetlistError(f"no released flip-flop shares the clock net {clock_net} of {name}")
        for pin, net in connections.items():
            if cell.directions[pin] == "input" and pin not in cell.clocks:
                if net not in frontier and net not in internal:
                    raise NetlistError(f"input {pin} of new flip-flop {name} is not in any copied cone")
        flop_records.append({"instance": name, "master": patched.masters[name], "clock_pin": clock_pins[0],
                             "clock_net": clock_net, "connections": connections,
                             "clock_references": references, "related_references": related})

    # gate connections to nets that nothing in the copy reads, such as a second output
    for gate in gates.values():
        for pin, net in gate["connections"].items():
            if net not in frontier:
                internal.add(net)

    removed_records = [split_key(key) | {"key": key} for key in removed]
    undecided_records = [split_key(key) | {"key": key} for key in sorted(undecided)]
    counts = {
        "endpoints_released": len(released_endpoints),
        "endpoints_patched": len(patched_endpoints),
        "same": len(same),
        "restructured_same_function": len(restructured),
        "changed": len(changed),
        "new": len(new),
        "removed": len(removed),
        "undecided": len(undecided),
        "gates_copied": len(gates),
        "flops_added": len(flop_records),
        "frontier_nets": len(frontier),
    }
    changes = {
        "released": os.path.abspath(arguments.released),
        "patched": os.path.abspath(arguments.patched),
        "counts": counts,
        "endpoints": endpoint_records,
        "removed": removed_records,
        "restructured": [split_key(key) | {"key": key} for key in restructured],
        "undecided": undecided_records,
        "flops": flop_records,
        "gates": [gates[name] for name in sorted(gates)],
        "nets": sorted(internal - set(frontier)),
        "frontier": {net: frontier[net] for net in sorted(frontier)},
    }
    with open(arguments.changes, "w") as handle:
        json.dump(changes, handle, indent=1, sort_keys=True)
        handle.write("\n")

    # count table
    rows = [("endpoints in the released netlist", len(released_endpoints)),
            ("endpoints in the patched netlist", len(patched_endpoints)),
            ("same structure", len(same)),
            ("restructured, same function", len(restructured)),
            ("changed", len(changed)),
            ("new", len(new)),
            ("removed", len(removed)),
            ("undecided", len(undecided)),
            ("gates to copy", len(gates)),
            ("flip-flops to add", len(flop_records)),
            ("frontier nets", len(frontier))]
    width = max(len(label) for label, _ in rows)
    table = "\n".join(f"{label:<{width}}  {value:>7}" for label, value in rows) + "\n"
    for label, keys in (("changed", changed), ("new", new), ("removed", removed), ("undecided", undecided)):
        groups = {}
        for key in keys:
            group = re.sub(r"\[\d+\]", "[*]", key)
            groups[group] = groups.get(group, 0) + 1
        for group, count in sorted(groups.items()):
            table += f"{label:<10} {count:>5}  {group}\n"
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(table)
    sys.stdout.write(table)
    if undecided:
        log(f"{len(undecided)} endpoints could not be decided, first {undecided[0]}")
        return 1
    log(f"wrote {arguments.changes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
