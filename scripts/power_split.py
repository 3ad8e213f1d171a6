#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_split.py    workload power by cell category and clock source
# -----------------------------------------------------------------------------

import argparse
import collections
import math
import os
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWERS = ("internal_w", "switching_w", "leakage_w", "total_w")

# repair_timing names each hold buffer that it inserts holdN, and many of them
# are plain buffers chained with the delay cells, so a hold cell is known by
# that name as well as by a delay cell.
HOLD_PREFIX = "hold"
DELAY_CELL = re.compile(r"dlygate")
SPARE_PREFIX = "spare_"
LEVER_REGISTER = "dout_q"


class SplitError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n|/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){};:,"]+)
  | (?P<punct>[(){};:,])
""", re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path, text):
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise SplitError(f"{path}:{line}: unparsable Liberty text {text[position:position + 20]!r}")
        value = match.group()
        if match.lastgroup == "string":
            yield value[1:-1], line
        elif match.lastgroup != "space":
            yield value, line
        line += value.count("\n")
        position = match.end()


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SplitError(f"cannot read Liberty {path}: {error}")
    tokens = list(liberty_tokens(path, text))
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        value, line = tokens[index]
        if value == "}":
            if len(stack) == 1:
                raise SplitError(f"{path}:{line}: unbalanced brace")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise SplitError(f"{path}:{line}: truncated statement")
        following = tokens[index + 1][0]

        # name : value ; where the kit's SRAM views leave out some semicolons,
        # so a line end closes the attribute too
        if following == ":":
            words = []
            index += 2
            while index < len(tokens) and tokens[index][0] != ";" and tokens[index][1] == line:
                if tokens[index][0] in "{}":
                    raise SplitError(f"{path}:{line}: unparsable attribute {value}")
                words.append(tokens[index][0])
                index += 1
            if not words:
                raise SplitError(f"{path}:{line}: attribute {value} without a value")
            stack[-1].attributes[value] = " ".join(words)
            if index < len(tokens) and tokens[index][0] == ";":
                index += 1
            continue

        # name ( arguments ) { ... } or name ( arguments ) ;
        if following == "(":
            arguments = []
            index += 2
            while index < len(tokens) and tokens[index][0] != ")":
                if tokens[index][0] != ",":
                    arguments.append(tokens[index][0])
                index += 1
            index += 1
            ending = tokens[index][0] if index < len(tokens) else ""
            if ending == "{":
                group = Group(value, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(value, arguments)
                if ending == ";":
                    index += 1
            continue
        raise SplitError(f"{path}:{line}: unparsable Liberty statement at {value!r}")
    if len(stack) != 1:
        raise SplitError(f"{path}: unbalanced braces at end of file")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_output = None


def cell_of(group):
    cell = Cell(group.arguments[0])
    pins = []
    for child in group.groups:
        if child.kind == "pin":
            pins.append((child, None))
        elif child.kind == "bus":
            pins.append((child, child.attributes.get("direction")))
            pins.extend((pin, child.attributes.get("direction")) for pin in child.children("pin"))
    for pin, bus_direction in pins:
        direction = pin.attributes.get("direction", bus_direction)
        for name in pin.arguments:
            base = name.split("[")[0]
            cell.directions[name] = direction
            cell.directions.setdefault(base, direction)
            if "function" in pin.attributes:
                cell.functions[name] = pin.attributes["function"]
            if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                cell.clock_pins.add(base)
            if pin.attributes.get("clock_gate_out_pin") == "true":
                cell.gate_output = base

    inputs = [name for name, direction in cell.directions.items() if direction == "input" and "[" not in name]
    outputs = [name for name, direction in cell.directions.items() if direction == "output" and "[" not in name]
    function = re.sub(r"[\s()]", "", cell.functions.get(outputs[0], "")) if len(outputs) == 1 else ""
    if group.children("memory"):
        cell.kind = "macro"
    elif "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "clock_gate"
    elif group.children("ff") or group.children("latch") or group.children("ff_bank"):
        cell.kind = "register"
    elif not outputs:
        cell.kind = "physical"
    elif not inputs and function in ("0", "1"):
        cell.kind = "tie"
    elif len(inputs) == 1 and len(outputs) == 1 and function == inputs[0]:
        cell.kind = "buffer"
    elif len(inputs) == 1 and len(outputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        cell.kind = "inverter"
    elif outputs and all(name in cell.functions for name in outputs) and not group.children("statetable"):
        cell.kind = "logic"
    if cell.kind in ("register", "macro", "clock_gate") and not cell.clock_pins:
        raise SplitError(f"Liberty cell {cell.name} is sequential but has no clock pin")
    if cell.kind == "clock_gate" and not cell.gate_output:
        raise SplitError(f"Liberty cell {cell.name} is a clock gate without a gated output pin")
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        libraries = root.children("library")
        if not libraries:
            raise SplitError(f"{path}: no library group")
        for library in libraries:
            for group in library.children("cell"):
                cell = cell_of(group)
                cells[cell.name] = cell
    if not cells:
        raise SplitError("no cells in the Liberty files")
    return cells


# =============================================================================
# Netlist
# =============================================================================

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.VERBOSE | re.DOTALL)


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = []


def verilog_tokens(path, text):
    position = 0
    line = 1
    tokens = []
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise SplitError(f"{path}:{line}: unparsable netlist text {text[position:position + 30]!r}")
        value = match.group()
        kind = match.lastgroup
        if kind == "space":
            line += value.count("\n")
        else:
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


class TokenStream:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise SplitError(f"{self.path}: netlist ends inside a statement")
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise SplitError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value, line

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][2]


def bus_range(stream):
    stream.take("[")
    _, high, _ = stream.take()
    stream.take(":")
    _, low, _ = stream.take()
    stream.take("]")
    step = -1 if int(high) >= int(low) else 1
    return list(range(int(high), int(low) + step, step))


def expression(stream, netlist):
    """Bits of one connection, most significant first; None for a constant."""
    if stream.peek() == "{":
        stream.take("{")
        bits = []
        while stream.peek() != "}":
            bits.extend(expression(stream, netlist))
            if stream.peek() == ",":
                stream.take(",")
        stream.take("}")
        return bits
    kind, value, line = stream.take()
    if kind in ("constant", "number"):
        width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
        return [None] * width
    if kind not in ("name", "escaped"):
        raise SplitError(f"{stream.path}:{line}: unexpected {value!r} in a connection")
    if kind == "name" and stream.peek() == "[":
        stream.take("[")
        _, high, _ = stream.take()
        if stream.peek() == ":":
            stream.take(":")
            _, low, _ = stream.take()
            stream.take("]")
            step = -1 if int(high) >= int(low) else 1
            return [f"{value}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        stream.take("]")
        return [f"{value}[{high}]"]
    if kind == "name" and value in netlist.buses:
        return [f"{value}[{bit}]" for bit in netlist.buses[value]]
    return [value]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SplitError(f"cannot read netlist {path}: {error}")
    stream = TokenStream(path, verilog_tokens(path, text))
    netlist = Netlist()

    # Module header
    stream.take("module")
    netlist.name = stream.take()[1]
    stream.take("(")
    while stream.peek() != ")":
        stream.take()
    stream.take(")")
    stream.take(";")

    # Declarations, assignments and instances
    while True:
        kind, value, line = stream.take()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            bits = bus_range(stream) if stream.peek() == "[" else None
            while True:
                name = stream.take()[1]
                if bits is not None:
                    netlist.buses[name] = bits
                if value != "wire":
                    netlist.ports[name] = value
                if stream.peek() != ",":
                    break
                stream.take(",")
            stream.take(";")
        elif value == "assign":
            left = expression(stream, netlist)
            stream.take("=")
            right = expression(stream, netlist)
            stream.take(";")
            if len(left) != len(right):
                raise SplitError(f"{path}:{line}: assignment of unequal widths")
            netlist.aliases.extend(zip(left, right))
        elif kind in ("name", "escaped"):
            cell = value
            name = stream.take()[1]
            stream.take("(")
            pins = {}
            while stream.peek() != ")":
                stream.take(".")
                pin = stream.take()[1]
                stream.take("(")
                pins[pin] = [] if stream.peek() == ")" else expression(stream, netlist)
                stream.take(")")
                if stream.peek() == ",":
                    stream.take(",")
            stream.take(")")
            stream.take(";")
            if name in netlist.instances:
                raise SplitError(f"{path}:{line}: instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
        else:
            raise SplitError(f"{path}:{line}: unparsable netlist statement at {value!r}")
    if stream.peek() is not None:
        raise SplitError(f"{path}:{stream.line()}: text after endmodule")
    return netlist


# =============================================================================
# Connectivity
# =============================================================================

class Connectivity:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = netlist.instances
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                parent[find(left)] = find(right)
        self.canonical = find

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                for bit in ([f"{port}[{index}]" for index in netlist.buses[port]] if port in netlist.buses else [port]):
                    self.driver[find(bit)] = ("port", port)
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise SplitError(f"instance {name}: cell {cell_name} has no pin {pin} in the Liberty")
                for bit in bits:
                    if bit is None:
                        continue
                    net = find(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise SplitError(f"net {bit} has two drivers: {self.driver[net]} and {name}/{pin}")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            raise SplitError(f"pin {instance}/{pin} is not connected to one net")
        return None if bits[0] is None else self.canonical(bits[0])

    def kind(self, instance):
        return self.cells[self.instances[instance][0]].kind

    def input_pin(self, instance):
        cell = self.cells[self.instances[instance][0]]
        return next(pin for pin, direction in cell.directions.items() if direction == "input")

    def output_pin(self, instance):
        cell = self.cells[self.instances[instance][0]]
        return next(pin for pin, direction in cell.directions.items() if direction == "output")


# =============================================================================
# Clock network
# =============================================================================

class ClockTree:
    """Clock sources found by tracing clock pins up through buffers and inverters."""

    def __init__(self, connectivity):
        self.connectivity = connectivity
        self.net_source = {}
        self.buffer_source = {}
        self.buffer_level = {}
        self.sink_source = {}
        self.buffer_sinks = collections.defaultdict(list)

        for name, (cell_name, pins) in connectivity.instances.items():
            cell = connectivity.cells[cell_name]
            if cell.kind not in ("register", "macro", "clock_gate"):
                continue
            for pin in sorted(cell.clock_pins):
                net = connectivity.net(name, pin)
                source, _ = self.trace(net, f"{name}/{pin}")
                self.sink_source[name] = source
                driver = connectivity.driver.get(net)
                if driver and driver[0] in self.buffer_source:
                    self.buffer_sinks[driver[0]].append((name, cell.kind))

    def trace(self, net, start):
        """Source of a clock net, as ("port", NAME), ("gate", INSTANCE) or ("constant", ""), and its level."""
        path = []
        while True:
            if net is None:
                source, level = ("constant", ""), 0
                break
            if net in self.net_source:
                source, level = self.net_source[net]
                break
            driver = self.connectivity.driver.get(net)
            if driver is None:
                raise SplitError(f"clock pin {start} reaches net {net}, which has no driver")
            instance, pin = driver
            if instance == "port":
                source, level = ("port", pin), 0
                break
            kind = self.connectivity.kind(instance)
            if kind == "clock_gate" and pin == self.connectivity.cells[self.connectivity.instances[instance][0]].gate_output:
                source, level = ("gate", instance), 0
                break
            if kind == "tie":
                source, level = ("constant", ""), 0
                break
            if kind not in ("buffer", "inverter"):
                raise SplitError(f"clock pin {start} reaches {instance}/{pin}, a {kind} cell, on its way to a source")
            path.append((net, instance))
            net = self.connectivity.net(instance, self.connectivity.input_pin(instance))
            if len(path) > 1000:
                raise SplitError(f"clock pin {start} loops through buffers")
        for net, instance in reversed(path):
            level += 1
            self.net_source[net] = (source, level)
            self.buffer_source[instance] = source
            self.buffer_level[instance] = level
        return source, level


# =============================================================================
# Power table
# =============================================================================

def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise SplitError(f"cannot read power table {path}: {error}")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise SplitError(f"{path}: column {', '.join(missing)} missing from the header {header}")
    position = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SplitError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        instance = fields[position["instance"]]
        try:
            power = tuple(float(fields[position[column]]) for column in POWERS)
        except ValueError:
            raise SplitError(f"{path}:{number}: unparsable power figure in {line!r}")
        if not all(math.isfinite(value) for value in power):
            raise SplitError(f"{path}:{number}: power figure is not finite")
        if instance in rows:
            raise SplitError(f"{path}:{number}: instance {instance} listed twice")
        rows[instance] = (fields[position["cell"]], power)
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


# =============================================================================
# Categories
# =============================================================================

class Tally:
    def __init__(self):
        self.count = 0
        self.power = [0.0] * len(POWERS)

    def add(self, power):
        self.count += 1
        for index, value in enumerate(power):
            self.power[index] += value

    def merge(self, other):
        self.count += other.count
        self.power = [mine + theirs for mine, theirs in zip(self.power, other.power)]


def source_key(source):
    kind, name = source
    return {"gate": "gated", "port": name, "constant": "tied"}[kind]


def in_use(connectivity, instance):
    cell_name, pins = connectivity.instances[instance]
    outputs = [pin for pin, direction in connectivity.cells[cell_name].directions.items() if direction == "output"]
    for pin in outputs:
        for bit in pins.get(pin, []):
            if bit is not None and connectivity.loads.get(connectivity.canonical(bit)):
                return True
    return False


def categorize(table, connectivity, clocks):
    tallies = collections.defaultdict(Tally)
    gate_rows = collections.defaultdict(lambda: collections.defaultdict(Tally))
    category_of = {}

    def add(keys, instance, power):
        for key in keys:
            tallies[key].add(power)
        category_of[instance] = keys[0]

    for instance, (cell_name, power) in table.items():
        kind = connectivity.cells[cell_name].kind

        # Physical-only cells and spare clusters
        if kind == "physical":
            add(["physical"], instance, power)
            continue
        if instance.startswith(SPARE_PREFIX):
            if kind == "register":
                source = clocks.sink_source[instance]
                add(["spares", "spares/flops", f"spares/flops/{source_key(source)}"], instance, power)
                if source[0] == "gate":
                    gate_rows[source[1]]["spare flops"].add(power)
            elif kind == "tie":
                add(["spares", "spares/ties"], instance, power)
            elif instance in clocks.buffer_source:
                add(["spares", "spares/clock buffers"], instance, power)
            else:
                add(["spares", "spares/in use" if in_use(connectivity, instance) else "spares/unused"],
                    instance, power)
            continue

        # Sequential cells and ties
        if kind == "macro":
            add(["sram"], instance, power)
            continue
        if kind == "clock_gate":
            add(["clock gates"], instance, power)
            gate_rows[instance]["gate"].add(power)
            continue
        if kind == "register":
            source = clocks.sink_source[instance]
            add(["flops", f"flops/{source_key(source)}"], instance, power)
            if source[0] == "gate":
                gate_rows[source[1]]["flops"].add(power)
            continue
        if kind == "tie":
            add(["ties"], instance, power)
            continue

        # Buffers and inverters
        if kind in ("buffer", "inverter") and instance in clocks.buffer_source:
            source = clocks.buffer_source[instance]
            sink_kinds = {sink_kind for _, sink_kind in clocks.buffer_sinks[instance]}
            position = "leaf" if "register" in sink_kinds else "above"
            domain = f"clock buffers/{source_key(source)}"
            keys = ["clock buffers", f"clock buffers/{position}", domain, f"{domain}/{position}",
                    f"{domain}/level {clocks.buffer_level[instance]}"]
            if position == "above" and "macro" in sink_kinds:
                keys.append("clock buffers/above/sram")
            elif position == "above" and "clock_gate" in sink_kinds:
                keys.append("clock buffers/above/gate")
            add(keys, instance, power)
            if source[0] == "gate":
                gate_rows[source[1]][f"{position} buffers"].add(power)
            continue
        if kind in ("buffer", "inverter") and (instance.startswith(HOLD_PREFIX) or DELAY_CELL.search(cell_name)):
            add(["hold", "hold/delay cells" if DELAY_CELL.search(cell_name) else "hold/buffers"], instance, power)
            continue
        if kind in ("buffer", "inverter"):
            add(["data buffers", f"data buffers/{kind}s"], instance, power)
            continue
        if kind == "logic":
            add(["logic"], instance, power)
            continue
        raise SplitError(f"instance {instance} of cell {cell_name} fits no category (Liberty kind {kind})")

    return tallies, gate_rows, category_of


def levers(table, connectivity, clocks, tallies):
    rows = collections.OrderedDict()
    rows["lever/dout_q"] = Tally()
    for name in table:
        if LEVER_REGISTER in name and connectivity.kind(name) == "register":
            source_row = f"lever/dout_q/{source_key(clocks.sink_source[name])}"
            rows["lever/dout_q"].add(table[name][1])
            rows.setdefault(source_row, Tally()).add(table[name][1])
    rows["lever/dout_q leaf buffers"] = Tally()
    for buffer, sinks in clocks.buffer_sinks.items():
        if sinks and all(kind == "register" and LEVER_REGISTER in sink for sink, kind in sinks):
            rows["lever/dout_q leaf buffers"].add(table[buffer][1])
    rows["lever/clock tree"] = Tally()
    for key in ("clock buffers", "clock gates", "spares/clock buffers"):
        rows["lever/clock tree"].merge(tallies.get(key, Tally()))
    rows["lever/spare flops"] = Tally()
    rows["lever/spare flops"].merge(tallies.get("spares/flops", Tally()))
    return rows


# =============================================================================
# Report
# =============================================================================

ORDER = ["sram", "flops", "clock buffers", "data buffers", "logic", "hold", "clock gates", "spares", "ties", "physical"]

LABELS = {
    "sram": "SRAM macros",
    "flops": "Flip-flops",
    "clock buffers": "Clock buffers and inverters",
    "clock buffers/leaf": "leaf (drive flip-flop clock pins)",
    "clock buffers/above": "above the leaves",
    "clock buffers/above/sram": "drive SRAM clock pins",
    "clock buffers/above/gate": "drive clock gates only",
    "data buffers": "Data buffers and inverters",
    "logic": "Logic gates",
    "hold": "Hold cells",
    "clock gates": "Clock gates",
    "spares": "Spare cells",
    "spares/flops": "flip-flops",
    "spares/clock buffers": "in the clock tree",
    "spares/in use": "other, in use",
    "spares/unused": "other, unused",
    "spares/ties": "tie cells",
    "ties": "Tie cells",
    "physical": "Physical-only cells",
    "total": "Total",
    "lever/dout_q": "Bank output registers (dout_q)",
    "lever/dout_q leaf buffers": "Leaf buffers with only dout_q loads",
    "lever/clock tree": "Clock tree (buffers and gates)",
    "lever/spare flops": "Spare flip-flops",
}

RANKS = {"leaf": 0, "above": 1, "sram": 2, "gate": 3, "delay cells": 0, "buffers": 0, "inverters": 1,
         "flops": 0, "clock buffers": 1, "in use": 2, "unused": 3, "ties": 4, "gated": 10, "tied": 12}


def rank(key):
    last = key.split("/")[-1]
    if last.startswith("level "):
        return (20 + int(last.split()[1]), last)
    return (RANKS.get(last, 11), last)


def label(key):
    if key in LABELS:
        return LABELS[key]
    parent, _, last = key.rpartition("/")
    if last == "gated":
        return "behind a clock gate"
    if last == "tied":
        return "clock tied off"
    if last in RANKS or last.startswith("level "):
        return last
    if parent == "clock buffers":
        return f"{last} root, ungated"
    return f"ungated {last}"


def depth(key):
    return key.count("/") - 1 if key.startswith("lever/") else key.count("/")


def ordered_keys(tallies):
    children = collections.defaultdict(list)
    for key in tallies:
        if "/" in key:
            children[key.rsplit("/", 1)[0]].append(key)
    keys = []

    def walk(parent):
        keys.append(parent)
        for child in sorted(children[parent], key=rank):
            walk(child)

    for top in ORDER:
        if top in tallies:
            walk(top)
    return keys


def milliwatts(tally):
    return [value * 1e3 for value in tally.power]


def table_lines(rows):
    lines = [f"{'':44s} {'instances':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}",
             f"{'':44s} {'':>9s} {'mW':>9s} {'mW':>9s} {'mW':>9s} {'mW':>9s}"]
    for key, tally in rows:
        internal, switching, leakage, total = milliwatts(tally)
        lines.append(f"{'  ' * depth(key) + label(key):44s} {tally.count:9d} {internal:9.3f} {switching:9.3f} "
                     f"{leakage:9.4f} {total:9.3f}")
    return lines


GATE_PARTS = ("flops", "leaf buffers", "above buffers", "spare flops", "gate")


def gate_lines(gate_rows):
    lines = [f"{'clock gate':64s} {'flops':>6s} {'mW':>7s} {'leaf':>5s} {'above':>5s} {'mW':>7s} "
             f"{'spare':>5s} {'gate mW':>8s}"]
    for gate in sorted(gate_rows, key=lambda gate: (-sum(tally.power[3] for tally in gate_rows[gate].values()), gate)):
        parts = gate_rows[gate]
        buffers = (parts["leaf buffers"].power[3] + parts["above buffers"].power[3]) * 1e3
        lines.append(f"{gate:64s} {parts['flops'].count:6d} {parts['flops'].power[3] * 1e3:7.3f} "
                     f"{parts['leaf buffers'].count:5d} {parts['above buffers'].count:5d} {buffers:7.3f} "
                     f"{parts['spare flops'].count:5d} {parts['gate'].power[3] * 1e3:8.3f}")
    return lines


def tsv_rows(tallies, gate_rows, lever_rows, total):
    rows = [(key, tallies[key]) for key in ordered_keys(tallies)]
    rows.append(("total", total))
    rows.extend(lever_rows.items())
    for gate in sorted(gate_rows):
        for part in GATE_PARTS:
            if gate_rows[gate][part].count:
                rows.append((f"gate/{gate}/{part}", gate_rows[gate][part]))
    return rows


def write_tsv(path, rows):
    with open(path, "w") as handle:
        handle.write("category\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for key, tally in rows:
            internal, switching, leakage, total = milliwatts(tally)
            handle.write(f"{key}\t{tally.count}\t{internal:.6f}\t{switching:.6f}\t{leakage:.6f}\t{total:.6f}\n")


def read_tsv(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise SplitError(f"cannot read {path}: {error}")
    header = lines[0].split("\t")
    if header[:2] != ["category", "instances"] or "total_mw" not in header:
        raise SplitError(f"{path}: not a power split table (header {header})")
    rows = collections.OrderedDict()
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise SplitError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        try:
            rows[fields[0]] = (int(fields[1]), float(fields[header.index("total_mw")]))
        except ValueError:
            raise SplitError(f"{path}:{number}: unparsable figure in {line!r}")
    if "total" not in rows:
        raise SplitError(f"{path}: no total row")
    return rows


def compare_lines(rows, other_path, name, other_name):
    other = read_tsv(other_path)
    ours = collections.OrderedDict((key, (tally.count, tally.power[3] * 1e3)) for key, tally in rows)
    keys = [key for key in ours if not key.startswith("gate/")]
    keys += [key for key in other if key not in ours and not key.startswith("gate/")]
    lines = [f"{'':44s} {other_name:>17s} {name:>17s} {'difference':>17s}",
             f"{'':44s}" + f" {'instances':>9s} {'mW':>7s}" * 3]
    for key in keys:
        count, power = ours.get(key, (0, 0.0))
        other_count, other_power = other.get(key, (0, 0.0))
        difference = round(power - other_power, 3) + 0.0
        lines.append(f"{'  ' * depth(key) + label(key):44s} {other_count:9d} {other_power:7.3f} {count:9d} "
                     f"{power:7.3f} {count - other_count:+9d} {difference:+7.3f}")
    return lines


# =============================================================================
# Main
# =============================================================================

def split(options):
    cells = read_cells(options.liberty)
    table = read_table(options.table)
    netlist = read_netlist(options.netlist)

    # Table against netlist and Liberty
    for instance, (cell_name, _) in table.items():
        if cell_name not in cells:
            raise SplitError(f"instance {instance}: cell {cell_name} is in no Liberty file given")
        placed = netlist.instances.get(instance)
        if placed is None and cells[cell_name].kind != "physical":
            raise SplitError(f"instance {instance} ({cell_name}) of the power table is not in the netlist")
        if placed is not None and placed[0] != cell_name:
            raise SplitError(f"instance {instance} is {cell_name} in the power table, {placed[0]} in the netlist")
    for instance, (cell_name, _) in netlist.instances.items():
        if cell_name not in cells:
            raise SplitError(f"netlist instance {instance}: cell {cell_name} is in no Liberty file given")
        if instance not in table and cells[cell_name].kind != "physical":
            raise SplitError(f"netlist instance {instance} ({cell_name}) is not in the power table")

    connectivity = Connectivity(netlist, cells)
    clocks = ClockTree(connectivity)
    tallies, gate_rows, category_of = categorize(table, connectivity, clocks)

    # Every instance once, and the total kept
    total = Tally()
    for _, power in table.values():
        total.add(power)
    counted = sum(tallies[key].count for key in ORDER if key in tallies)
    summed = sum(tallies[key].power[3] for key in ORDER if key in tallies)
    if counted != len(table) or len(category_of) != len(table) or abs(summed - total.power[3]) > 1e-9:
        raise SplitError(f"categories hold {counted} instances and {summed * 1e3:.6f} mW, "
                         f"the table {len(table)} and {total.power[3] * 1e3:.6f} mW")

    lever_rows = levers(table, connectivity, clocks, tallies)
    rows = tsv_rows(tallies, gate_rows, lever_rows, total)

    name = options.name or os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(options.table))))
    gated = sum(1 for source in clocks.sink_source.values() if source[0] == "gate")
    lines = [f"Power of {netlist.name} by category: {name}",
             f"  table    {options.table}",
             f"  netlist  {options.netlist}",
             f"  {len(table)} instances, {len(clocks.sink_source)} clock sinks ({gated} behind "
             f"{sum(1 for key in gate_rows if gate_rows[key]['gate'].count)} clock gates)",
             ""]
    lines += table_lines([(key, tallies[key]) for key in ordered_keys(tallies)] + [("total", total)])
    lines += ["", "Levers"]
    lines += table_lines(list(lever_rows.items()))[2:]
    lines += ["", "By clock gate (total mW of its flip-flops, its clock buffers and the gate itself)"]
    lines += gate_lines(gate_rows)
    if options.compare:
        lines += ["", f"Against {options.compare}"]
        lines += compare_lines(rows, options.compare, name, options.compare_name)
    text = "\n".join(lines) + "\n"

    print(text, end="")
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    if options.tsv:
        write_tsv(options.tsv, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--liberty", required=True, action="append", help="typical Liberty, cells and SRAM")
    parser.add_argument("--name", help="name of this layout in the report")
    parser.add_argument("--output", help="text report")
    parser.add_argument("--tsv", help="table by category, for --compare")
    parser.add_argument("--compare", help="a TSV of another layout, printed beside this one")
    parser.add_argument("--compare-name", default="other")
    options = parser.parse_args()
    try:
        split(options)
    except SplitError as error:
        print(f"FAIL power_split: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
