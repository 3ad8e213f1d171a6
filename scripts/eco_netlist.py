#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_netlist.py    functional ECO patch between two gate netlists
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import random
import re
import sys
import time


class EcoError(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================

LIBERTY_KEPT = {"library", "cell", "pin", "bus", "ff", "latch", "statetable", "type", "test_cell", "memory"}

LIBERTY_STATEMENT = re.compile(r'''
    \s*(?:
        (?P<close>\}) |
        (?P<name>[A-Za-z_][\w.]*)\s*
        (?: \((?P<args>(?:"[^"]*"|[^)"])*)\)\s*(?P<open>\{)?\s*;? |
            :\s*(?P<value>"[^"]*"|[^;{}\n]*?)\s*(?:;|\n) )
    )''', re.X | re.S)

LIBERTY_BRACE = re.compile(r'"[^"]*"|[{}]')


def liberty_tree(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\r?\n', ' ', text)

    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    length = len(text)
    while True:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise EcoError(f"{path}:{line}: Liberty statement not understood")
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                raise EcoError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        name = match.group("name")
        if match.group("value") is not None:
            stack[-1]["attrs"][name] = match.group("value").strip().strip('"')
            continue
        args = [item.strip().strip('"') for item in match.group("args").split(",")]
        if not match.group("open"):
            stack[-1]["attrs"].setdefault(name, args)
            continue
        if name in LIBERTY_KEPT:
            group = {"type": name, "args": args, "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue

        # Timing, power and noise groups are skipped whole
        depth = 1
        for brace in LIBERTY_BRACE.finditer(text, position):
            token = brace.group()
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
                if depth == 0:
                    position = brace.end()
                    break
        else:
            raise EcoError(f"{path}: group {name} is not closed")
        if position >= length:
            break
    if len(stack) != 1:
        raise EcoError(f"{path}: unbalanced braces at end of file")
    return root


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not (token[0] in ("var", "const") or token in (("op", "("), ("op", "!"))):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise EcoError(f"function '{text}': missing )")
        elif token[0] == "var":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise EcoError(f"function '{text}' not understood")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise EcoError(f"function '{text}' not understood")
    return tree


def fold(tree, values):
    kind = tree[0]
    if kind == "var":
        return ("const", values[tree[1]]) if tree[1] in values else tree
    if kind == "const":
        return tree
    if kind == "not":
        inner = fold(tree[1], values)
        return ("const", 1 - inner[1]) if inner[0] == "const" else ("not", inner)
    left = fold(tree[1], values)
    right = fold(tree[2], values)
    for one, other in ((left, right), (right, left)):
        if one[0] == "const":
            if kind == "and":
                return other if one[1] else ("const", 0)
            if kind == "or":
                return ("const", 1) if one[1] else other
            if other[0] == "const":
                return ("const", one[1] ^ other[1])
            return ("not", other) if one[1] else other
    return (kind, left, right)


def support(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(support(child) for child in tree[1:]))


def python_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"(mask ^ {python_expression(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1], names)} {operator} {python_expression(tree[2], names)})"


def compile_function(tree, inputs):
    names = {pin: f"v{index}" for index, pin in enumerate(inputs)}
    arguments = ", ".join(list(names.values()) + ["mask"])
    return eval(f"lambda {arguments}: {python_expression(tree, names)}")


# -----------------------------------------------------------------------------
# Cell masters
# -----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.area = 0.0
        self.dont_use = False
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.functions = {}
        self.evaluators = {}
        self.clock_pins = set()
        self.endpoint_pins = []
        self.state_outputs = {}
        self.identity = None
        self.inverting = False


def bus_bits(group, types, cell_name):
    width = types.get(group["attrs"].get("bus_type"))
    if width is None:
        raise EcoError(f"cell {cell_name}: bus {group['args'][0]} has no known bus_type")
    start, end = width
    step = -1 if start > end else 1
    return [f"{group['args'][0]}[{index}]" for index in range(start, end + step, step)]


def read_liberty(paths):
    masters = {}
    for path in paths:
        library = liberty_tree(path)
        libraries = [group for group in library["groups"] if group["type"] == "library"]
        if not libraries:
            raise EcoError(f"{path}: no library group")
        for lib in libraries:
            types = {}
            for group in lib["groups"]:
                if group["type"] == "type":
                    types[group["args"][0]] = (int(group["attrs"]["bit_from"]), int(group["attrs"]["bit_to"]))
            for cell in lib["groups"]:
                if cell["type"] == "cell":
                    master = make_master(cell, types)
                    masters[master.name] = master
    return masters


def make_master(cell, types):
    master = Master(cell["args"][0])
    attrs = cell["attrs"]
    master.area = float(attrs.get("area", 0) or 0)
    master.dont_use = attrs.get("dont_use", "false") == "true"
    directions = {}
    pin_attrs = {}

    # Pins and buses
    for group in cell["groups"]:
        if group["type"] == "pin":
            for pin in group["args"]:
                directions[pin] = group["attrs"].get("direction", "").strip('"')
                pin_attrs[pin] = group["attrs"]
        elif group["type"] == "bus":
            bits = bus_bits(group, types, master.name)
            master.buses[group["args"][0]] = bits
            for bit in bits:
                directions[bit] = group["attrs"].get("direction", "").strip('"')
                pin_attrs[bit] = group["attrs"]
            for member in group["groups"]:
                if member["type"] == "pin" and member["attrs"].get("clock") == "true":
                    for bit in bits:
                        pin_attrs[bit] = dict(pin_attrs[bit], clock="true")
    for pin, direction in directions.items():
        if direction == "input":
            master.inputs.append(pin)
        elif direction == "output":
            master.outputs.append(pin)
        if pin_attrs[pin].get("clock") == "true" or pin_attrs[pin].get("clock_gate_clock_pin") == "true":
            master.clock_pins.add(pin)

    # Latches, three-state and bidirectional cells are refused where they are used
    if "inout" in directions.values() or any("three_state" in pin_attrs[pin] for pin in master.outputs):
        master.kind = "unsupported"
        return master

    sequential = {group["type"]: group for group in cell["groups"] if group["type"] in ("ff", "latch", "statetable")}
    test_cell = next((group for group in cell["groups"] if group["type"] == "test_cell"), None)

    # Physical cells
    if not master.outputs:
        master.kind = "physical"
        return master

    # Clock gates
    if "clock_gating_integrated_cell" in attrs:
        master.kind = "clock_gate"
        master.endpoint_pins = [pin for pin in master.inputs if pin not in master.clock_pins]
        return master

    # Flip-flops, with any scan enable held low
    if "ff" in sequential:
        ff = sequential["ff"]
        master.kind = "register"
        state, inverted = ff["args"][0], ff["args"][1] if len(ff["args"]) > 1 else None
        held = {}
        if test_cell:
            for group in test_cell["groups"]:
                if group["type"] == "pin" and group["attrs"].get("signal_type") == "test_scan_enable":
                    held[group["args"][0]] = 0
        next_state = fold(parse_function(ff["attrs"]["next_state"]), held)
        controls = set()
        for key in ("clear", "preset"):
            if key in ff["attrs"]:
                controls |= support(parse_function(ff["attrs"][key]))
        master.clock_pins |= support(parse_function(ff["attrs"]["clocked_on"]))
        data = support(next_state)
        master.endpoint_pins = [pin for pin in master.inputs if pin in data | controls]
        for pin in master.outputs:
            function = pin_attrs[pin].get("function", "").strip('"')
            if function == state:
                master.state_outputs[pin] = False
            elif function in (f"!{state}", f"{state}'", inverted):
                master.state_outputs[pin] = True
            else:
                raise EcoError(f"cell {master.name}: output {pin} is not the flop state")
        return master
    if sequential:
        master.kind = "unsupported"
        return master

    # Combinational cells and ties
    functions = {pin: pin_attrs[pin].get("function") for pin in master.outputs}
    if all(functions.values()):
        master.kind = "logic"
        for pin, text in functions.items():
            tree = parse_function(text.strip('"'))
            unknown = support(tree) - set(master.inputs)
            if unknown:
                raise EcoError(f"cell {master.name}: function of {pin} reads {sorted(unknown)}")
            master.functions[pin] = tree
            master.evaluators[pin] = compile_function(tree, master.inputs)
        if len(master.outputs) == 1 and len(master.inputs) == 1:
            tree = master.functions[master.outputs[0]]
            if tree == ("var", master.inputs[0]):
                master.identity = master.inputs[0]
            elif tree == ("not", ("var", master.inputs[0])):
                master.inverting = True
        if not master.inputs:
            master.kind = "tie"
        return master

    # A cell with outputs and no function is a macro
    master.kind = "macro"
    master.endpoint_pins = [pin for pin in master.inputs if pin not in master.clock_pins]
    return master


# =============================================================================
# Verilog netlist
# =============================================================================

VERILOG_TOKEN = re.compile(r'''
      (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<punct>[()\[\]{}:;,.=#])
    ''', re.X | re.S)

CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.port_assigns = []

    def port_bits(self):
        bits = []
        for name in self.port_order:
            direction, width = self.ports[name]
            for bit in expand(name, width):
                bits.append((bit, direction))
        return bits


def expand(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text, where):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if not match:
        if re.fullmatch(r"\d+", text):
            return decimal_bits(int(text), 32)
        raise EcoError(f"{where}: constant {text} holds x or z")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    return decimal_bits(int(match.group(3).replace("_", ""), base), width)


def decimal_bits(value, width):
    return ["1'b1" if (value >> index) & 1 else "1'b0" for index in range(width - 1, -1, -1)]


def read_verilog(path, masters, top=None):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise EcoError(f"{path}:{line}: unexpected character {text[position]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "ident", value[1:]
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise EcoError(f"{path}:{line}: unexpected character {text[position]!r}")

    index = 0
    modules = []

    def where():
        offset = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise EcoError(f"{path}: unexpected end of file")
        token = tokens[index]
        if expected is not None and token[1] != expected:
            raise EcoError(f"{where()}: expected '{expected}', found '{token[1]}'")
        index += 1
        return token[1]

    def take_name():
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != "ident":
            raise EcoError(f"{where()}: expected a name")
        index += 1
        return tokens[index - 1][1]

    def take_range():
        if peek() != "[":
            return None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return (msb, lsb)

    def declared_width(netlist, name):
        if name in netlist.ports:
            return netlist.ports[name][1]
        return netlist.wires.get(name)

    def bit_name(netlist, name, bit):
        width = declared_width(netlist, name)
        if width is None:
            raise EcoError(f"{where()}: bit select of scalar {name}")
        low, high = sorted(width)
        if not low <= bit <= high:
            raise EcoError(f"{where()}: {name}[{bit}] is out of range")
        return f"{name}[{bit}]"

    def expression(netlist):
        token = peek()
        if token is None:
            raise EcoError(f"{path}: unexpected end of file")
        if token == "{":
            take("{")
            if index + 1 < len(tokens) and tokens[index][0] == "number" and tokens[index + 1][1] == "{":
                count = int(take())
                take("{")
                inner = expression_list(netlist)
                take("}")
                take("}")
                return inner * count
            bits = expression_list(netlist)
            take("}")
            return bits
        if tokens[index][0] == "number":
            return constant_bits(take(), where())
        name = take_name()
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb > lsb else 1
                return [bit_name(netlist, name, bit) for bit in range(msb, lsb + step, step)]
            take("]")
            return [bit_name(netlist, name, msb)]
        width = declared_width(netlist, name)
        if width is None and name not in netlist.ports and name not in netlist.wires:
            netlist.wires[name] = None
        return expand(name, width)

    def expression_list(netlist):
        bits = expression(netlist)
        while peek() == ",":
            take(",")
            bits = bits + expression(netlist)
        return bits

    while index < len(tokens):
        take("module")
        netlist = Netlist(path)
        netlist.top = take_name()
        aliases = []
        if peek() == "#":
            raise EcoError(f"{where()}: module parameters are not read")
        take("(")
        while peek() != ")":
            if peek() in ("input", "output", "inout"):
                raise EcoError(f"{where()}: ANSI port declarations are not read")
            netlist.port_order.append(take_name())
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout"):
                take()
                if keyword == "inout":
                    raise EcoError(f"{where()}: inout ports are not handled")
                if peek() == "wire":
                    take()
                width = take_range()
                while True:
                    name = take_name()
                    if name not in netlist.port_order:
                        raise EcoError(f"{where()}: {name} is not in the port list")
                    netlist.ports[name] = (keyword, width)
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                take()
                width = take_range()
                while True:
                    name = take_name()
                    if name not in netlist.ports:
                        netlist.wires[name] = width
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                take()
                while True:
                    left = expression(netlist)
                    take("=")
                    right = expression(netlist)
                    if len(left) != len(right):
                        raise EcoError(f"{where()}: assign of unequal widths")
                    aliases.extend(zip(left, right))
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            else:
                master_name = take_name()
                if peek() == "#":
                    raise EcoError(f"{where()}: instance parameters are not read")
                name = take_name()
                master = masters.get(master_name)
                if master is None:
                    raise EcoError(f"{where()}: instance {name} of unknown cell {master_name}")
                if name in netlist.instances:
                    raise EcoError(f"{where()}: instance {name} appears twice")
                instance = Instance(name, master)
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take_name()
                    take("(")
                    bits = [] if peek() == ")" else expression_list(netlist)
                    take(")")
                    pin_bits = master.buses.get(pin, [pin])
                    if pin not in master.buses and pin not in master.inputs and pin not in master.outputs:
                        raise EcoError(f"{where()}: cell {master_name} has no pin {pin}")
                    if bits and len(bits) != len(pin_bits):
                        raise EcoError(f"{where()}: {name}/{pin} takes {len(pin_bits)} bits, given {len(bits)}")
                    for pin_bit, net in zip(pin_bits, bits):
                        instance.pins[pin_bit] = net
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                netlist.instances[name] = instance
        take("endmodule")
        for name in netlist.port_order:
            if name not in netlist.ports:
                raise EcoError(f"{path}: port {name} has no direction")
        resolve_aliases(netlist, aliases)
        modules.append(netlist)

    if not modules:
        raise EcoError(f"{path}: no module")
    names = [module.top for module in modules]
    for module in modules:
        for instance in module.instances.values():
            if instance.master.name in names:
                raise EcoError(f"{path}: hierarchical netlists are not read ({instance.name})")
    if top is None:
        if len(modules) > 1:
            raise EcoError(f"{path}: several modules, name the top")
        return modules[0]
    for module in modules:
        if module.top == top:
            return module
    raise EcoError(f"{path}: no module {top}")


def resolve_aliases(netlist, aliases):
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    for left, right in aliases:
        parent[find(left)] = find(right)

    # One name for each class: an input port, a constant, an output port, any
    directions = dict(netlist.port_bits())
    ranks = {"input": 0, "output": 2}

    def rank(net):
        return (1 if net in CONSTANT_NETS else ranks.get(directions.get(net), 3), net)

    groups = {}
    for net in list(parent):
        groups.setdefault(find(net), []).append(net)
    canonical = {}
    for members in groups.values():
        if "1'b0" in members and "1'b1" in members:
            raise EcoError(f"{netlist.path}: an assign joins 0 and 1")
        chosen = min(members, key=rank)
        for net in members:
            canonical[net] = chosen
            if net != chosen and directions.get(net) == "output":
                netlist.port_assigns.append((net, chosen))
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            instance.pins[pin] = canonical.get(net, net)


# =============================================================================
# Connectivity
# =============================================================================

class Design:
    def __init__(self, netlist, ignored_ports):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.port_directions = dict(netlist.port_bits())
        self.ignored_ports = {bit for bit in self.port_directions
                              if any(fnmatch.fnmatchcase(bit, pattern) or
                                     fnmatch.fnmatchcase(bit.split("[")[0], pattern) for pattern in ignored_ports)}
        self.instances = {name: instance for name, instance in netlist.instances.items()
                          if instance.master.kind != "physical"}

        for bit, direction in self.port_directions.items():
            if direction == "input":
                self.set_driver(bit, ("port", bit))
        for net, value in CONSTANT_NETS.items():
            self.driver[net] = ("const", value)
        for instance in self.instances.values():
            if instance.master.kind == "unsupported":
                raise EcoError(f"{netlist.path}: {instance.name} ({instance.master.name}) is a latch, "
                               "three-state or bidirectional cell, which is not handled")
            for pin, net in instance.pins.items():
                if pin in instance.master.outputs:
                    self.set_driver(net, ("cell", instance.name, pin))
                else:
                    self.loads.setdefault(net, []).append(("cell", instance.name, pin))
        for bit, direction in self.port_directions.items():
            if direction == "output":
                self.loads.setdefault(bit, []).append(("port", bit, None))
        for bit, net in netlist.port_assigns:
            self.loads.setdefault(net, []).append(("port", bit, None))

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise EcoError(f"{self.netlist.path}: net {net} has several drivers")
        self.driver[net] = driver

    def port_net(self, bit):
        for port, net in self.netlist.port_assigns:
            if port == bit:
                return net
        return bit

    def kind(self, name):
        return self.instances[name].master.kind

    # -------------------------------------------------------------------------
    # Endpoints
    # -------------------------------------------------------------------------

    def endpoints(self):
        points = {}
        for instance in self.instances.values():
            master = instance.master
            if master.kind in ("register", "clock_gate", "macro"):
                for pin in master.endpoint_pins:
                    points[f"{instance.name}/{pin}"] = (instance.name, pin, instance.pins.get(pin))
        for bit, direction in self.port_directions.items():
            if direction == "output" and bit not in self.ignored_ports:
                points[bit] = (None, bit, self.port_net(bit))
        return points

    # -------------------------------------------------------------------------
    # Clock sources
    # -------------------------------------------------------------------------

    def clock_source(self, net, owner):
        seen = set()
        while True:
            if net is None:
                raise EcoError(f"{self.netlist.path}: clock of {owner} is not connected")
            if net in seen:
                raise EcoError(f"{self.netlist.path}: clock of {owner} runs in a loop")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise EcoError(f"{self.netlist.path}: clock of {owner} has no driver ({net})")
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "const":
                return f"const:{driver[1]}"
            instance = self.instances[driver[1]]
            if instance.master.kind == "tie":
                return f"const:{1 if instance.master.functions[driver[2]] == ('const', 1) else 0}"
            if instance.master.kind == "clock_gate":
                return f"{instance.name}/{driver[2]}"
            if instance.master.identity:
                net = instance.pins.get(instance.master.identity)
                continue
            raise EcoError(f"{self.netlist.path}: clock of {owner} comes from {instance.name} "
                           f"({instance.master.name}), which is neither a buffer nor a clock gate")

    def clock_sources(self, name):
        instance = self.instances[name]
        return {pin: self.clock_source(instance.pins.get(pin), f"{name}/{pin}")
                for pin in sorted(instance.master.clock_pins)}

    def clock_of(self, name):
        sources = self.clock_sources(name)
        if len(sources) != 1:
            raise EcoError(f"{self.netlist.path}: {name} has {len(sources)} clock pins")
        return next(iter(sources.values()))

    def clock_nets(self):
        nets = set()
        for instance in self.instances.values():
            for pin in instance.master.clock_pins:
                net = instance.pins.get(pin)
                while net is not None and net not in nets:
                    nets.add(net)
                    driver = self.driver.get(net)
                    if not driver or driver[0] != "cell":
                        break
                    cell = self.instances[driver[1]]
                    net = cell.pins.get(cell.master.identity) if cell.master.identity else None
        for instance in self.instances.values():
            if instance.master.kind == "clock_gate":
                nets.update(net for pin, net in instance.pins.items() if pin in instance.master.outputs)
        return nets


# =============================================================================
# Signatures
# =============================================================================

# Bits of 0.1 from the most significant: 0.00011001b, about 0.098
LOW_BITS = [0, 0, 0, 1, 1, 0, 0, 1]


# Byte value to bias in mixed words: one, p = 0.5, 0.1, 0.9; the fifth share stays zero
MIXED_MODES = [bytes(0xFF if value * 5 // 256 == mode + 1 else 0 for value in range(256)) for mode in range(4)]


class Stimulus:
    def __init__(self, seed, words, extra=(0, {})):
        self.seed = seed
        self.words = words
        self.random_width = 64 * words
        self.extra_count, self.extra = extra
        self.width = self.random_width + self.extra_count
        self.mask = (1 << self.width) - 1
        self.cache = {}

        # Word groups: all zero, all one, p = 0.5, 0.1 and 0.9, then mixed
        self.mixed_words = max(1, words // 4)
        plain = words - 2 - self.mixed_words
        low = plain // 4
        high = plain // 4
        half = plain - low - high
        self.layout = []
        for kind, count in (("zero", 1), ("one", 1), ("half", half), ("low", low), ("high", high),
                            ("mixed", self.mixed_words)):
            self.layout.extend([kind] * count)
        self.region = {}
        for kind in ("zero", "one", "half", "low", "high", "mixed"):
            self.region[kind] = sum(((1 << 64) - 1) << (64 * word)
                                    for word, name in enumerate(self.layout) if name == kind)
        self.mixed_offset = self.layout.index("mixed")

    def low(self, generator):
        value = 0
        for bit in reversed(LOW_BITS):
            word = generator.getrandbits(self.random_width)
            value = (word | value) if bit else (word & value)
        return value

    def leaf(self, key):
        value = self.cache.get(key)
        if value is not None:
            return value
        generator = random.Random(f"{self.seed}:{key}")
        random_mask = (1 << self.random_width) - 1
        half = generator.getrandbits(self.random_width)
        low = self.low(generator)
        high = random_mask ^ self.low(generator)
        value = (self.region["one"] | (half & self.region["half"]) | (low & self.region["low"]) |
                 (high & self.region["high"]))

        # Each leaf takes its own bias in every byte of the mixed words
        choices = generator.randbytes(8 * self.mixed_words)
        shift = 64 * self.mixed_offset
        for mode, source in enumerate((random_mask, half, low, high)):
            selected = int.from_bytes(choices.translate(MIXED_MODES[mode]), "little") << shift
            value |= source & selected

        # Vectors that told the designs apart in an earlier check
        value |= self.extra.get(key, 0) << self.random_width
        self.cache[key] = value
        return value


def add_counterexamples(extra, stimulus, positions):
    count, bits = extra
    bits = dict(bits)
    for key, value in stimulus.cache.items():
        added = 0
        for index, position in enumerate(positions):
            if (value >> position) & 1:
                added |= 1 << index
        bits[key] = bits.get(key, 0) | (added << count)
    return count + len(positions), bits


# Bit positions of the leaves, shared by both netlists, for structural supports
class Leaves:
    def __init__(self):
        self.index = {}

    def bit(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return 1 << self.index[key]


def simulate(design, stimulus, leaves=None):
    values = {}
    reach = {}
    mask = stimulus.mask

    def leaf(net, key, value):
        values[net] = value
        if leaves is not None:
            reach[net] = leaves.bit(key)

    for net, driver in design.driver.items():
        if driver[0] == "port":
            leaf(net, f"port:{driver[1]}", stimulus.leaf(f"port:{driver[1]}"))
        elif driver[0] == "const":
            values[net] = mask if driver[1] else 0
            reach[net] = 0

    # Register, clock gate and macro outputs are leaves
    logic = []
    for instance in design.instances.values():
        master = instance.master
        if master.kind == "register":
            key = f"reg:{instance.name}"
            state = stimulus.leaf(key)
            for pin, inverted in master.state_outputs.items():
                if pin in instance.pins:
                    leaf(instance.pins[pin], key, (mask ^ state) if inverted else state)
        elif master.kind in ("clock_gate", "macro"):
            for pin in master.outputs:
                if pin in instance.pins:
                    key = f"{master.kind}:{instance.name}/{pin}"
                    leaf(instance.pins[pin], key, stimulus.leaf(key))
        elif master.kind in ("logic", "tie"):
            logic.append(instance)

    # Logic in topological order
    waiting = {}
    consumers = {}
    ready = []
    for instance in logic:
        missing = 0
        for pin in instance.master.inputs:
            net = instance.pins.get(pin)
            if net is None:
                raise EcoError(f"{design.netlist.path}: input {instance.name}/{pin} is not connected")
            if net not in values:
                driver = design.driver.get(net)
                if driver is None:
                    raise EcoError(f"{design.netlist.path}: net {net} at {instance.name}/{pin} has no driver")
                missing += 1
                consumers.setdefault(net, []).append(instance)
        waiting[instance.name] = missing
        if missing == 0:
            ready.append(instance)
    order = []
    while ready:
        instance = ready.pop()
        order.append(instance.name)
        master = instance.master
        arguments = [values[instance.pins[pin]] for pin in master.inputs]
        if leaves is not None:
            inputs_reach = 0
            for pin in master.inputs:
                inputs_reach |= reach[instance.pins[pin]]
        for pin, evaluator in master.evaluators.items():
            net = instance.pins.get(pin)
            if net is None:
                continue
            values[net] = evaluator(*arguments, mask)
            if leaves is not None:
                reach[net] = inputs_reach
            for consumer in consumers.get(net, ()):
                waiting[consumer.name] -= 1
                if waiting[consumer.name] == 0:
                    ready.append(consumer)
    if len(order) != len(logic):
        stuck = sorted(name for name, count in waiting.items() if count)[:5]
        raise EcoError(f"{design.netlist.path}: combinational loop or undriven logic at {', '.join(stuck)}")
    return values, reach, order


# =============================================================================
# Patch
# =============================================================================

class Patch:
    def __init__(self, prefix="eco"):
        self.prefix = prefix
        self.endpoints_changed = []
        self.nets_new = []
        self.cells_add = []
        self.pins_reconnect = []
        self.cells_remove = []
        self.cells_dead = []
        self.joined = []
        self.owners = set()
        self.rewired = []
        self.rounds = 0
        self.check_seed = None
        self.counterexamples = 0
        self.gate_count = 0

    def new_net(self):
        name = f"{self.prefix}_n{len(self.nets_new) + 1}"
        self.nets_new.append(name)
        return name

    def new_gate(self):
        self.gate_count += 1
        return f"{self.prefix}_g{self.gate_count}"


def ports_agree(base, patched):
    if dict(base.netlist.port_bits()) != dict(patched.netlist.port_bits()):
        ours = set(base.netlist.port_bits())
        theirs = set(patched.netlist.port_bits())
        differences = sorted(bit for bit, _ in ours ^ theirs)[:5]
        raise EcoError(f"ports differ between the netlists: {', '.join(differences)}")


def match_instances(base, patched):
    new = []
    for name, instance in patched.instances.items():
        kind = instance.master.kind
        if kind not in ("register", "clock_gate", "macro"):
            continue
        other = base.instances.get(name)
        if other is None:
            if kind == "macro":
                raise EcoError(f"macro {name} is new in the patched netlist; macros are not added")
            new.append(name)
        elif other.master.kind != kind:
            raise EcoError(f"{name} is a {other.master.kind} in the base and a {kind} in the patched netlist")
    # Synthesis names a register after its cell type, so a register that gains
    # an enable comes back under a new name
    stems = {name.split("$")[0]: name for name in new}
    for name, instance in base.instances.items():
        if instance.master.kind in ("register", "clock_gate", "macro") and name not in patched.instances:
            renamed = stems.get(name.split("$")[0])
            if renamed:
                raise EcoError(f"{instance.master.kind} {name} of the base is named {renamed} in the patched "
                               "netlist; a renamed register is not patched")
            raise EcoError(f"{instance.master.kind} {name} of the base is missing from the patched netlist")
    return new


def check_clocks(base, patched, new_names):
    sources = {}
    known = set()
    for name, instance in base.instances.items():
        if instance.master.kind in ("register", "clock_gate", "macro"):
            known.update(base.clock_sources(name).values())
    for name, instance in patched.instances.items():
        if instance.master.kind not in ("register", "clock_gate", "macro"):
            continue
        if name not in new_names:
            before = base.clock_sources(name)
            after = patched.clock_sources(name)
            if before != after:
                raise EcoError(f"clock of {name} moves from {before} to {after}; a clock change is not patched")
            continue
        source = patched.clock_of(name)
        owner = source.split("/")[0]
        if source.startswith("const:") or (source not in known and owner not in new_names):
            raise EcoError(f"new {instance.master.kind} {name} has no clock source in the base ({source})")
        sources[name] = source
    return sources


def domain_of(base, patched, source, new_names):
    seen = set()
    while "/" in source:
        if source in seen:
            raise EcoError(f"clock gates form a loop at {source}")
        seen.add(source)
        owner = source.split("/")[0]
        design = patched if owner in new_names else base
        source = design.clock_of(owner)
    return source


class Cones:
    def __init__(self, design, order):
        self.design = design
        self.position = {name: index for index, name in enumerate(order)}
        self.fanouts = {}

    def driver_cell(self, net):
        driver = self.design.driver.get(net)
        if driver and driver[0] == "cell":
            instance = self.design.instances[driver[1]]
            if instance.master.kind == "logic":
                return instance
        return None

    def fanin(self, nets, stop=None):
        seen = set()
        work = [net for net in nets if net is not None]
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if stop and stop(net):
                continue
            instance = self.driver_cell(net)
            if instance:
                work.extend(instance.pins[pin] for pin in instance.master.inputs)
        return seen

    def fanout(self, net, limit):
        if net in self.fanouts:
            return self.fanouts[net]
        cells = {}
        work = [net]
        seen = {net}
        while work and len(cells) <= limit:
            current = work.pop()
            for load in self.design.loads.get(current, ()):
                if load[0] != "cell" or load[1] in cells:
                    continue
                instance = self.design.instances[load[1]]
                if instance.master.kind != "logic":
                    continue
                cells[instance.name] = instance
                for pin in instance.master.outputs:
                    output = instance.pins.get(pin)
                    if output is not None and output not in seen:
                        seen.add(output)
                        work.append(output)
        result = None
        if len(cells) <= limit:
            result = sorted(cells.values(), key=lambda instance: self.position[instance.name])
        self.fanouts[net] = result
        return result


def resimulate(cells, start, value, bits, values, reach, mask):
    new_values = {start: value}
    new_reach = {start: bits}
    for instance in cells:
        master = instance.master
        arguments = []
        inputs_reach = 0
        for pin in master.inputs:
            net = instance.pins[pin]
            arguments.append(new_values[net] if net in new_values else values[net])
            inputs_reach |= new_reach[net] if net in new_reach else reach[net]
        for pin, evaluator in master.evaluators.items():
            output = instance.pins.get(pin)
            if output is not None:
                new_values[output] = evaluator(*arguments, mask)
                new_reach[output] = inputs_reach
    return new_values, new_reach


class Patcher:
    SUBSTITUTION_CANDIDATES = 3
    FANOUT_LIMIT = 4000

    def __init__(self, base, patched, base_simulation, patched_simulation, mask, new_mask, inverter,
                 new_names, sources, keep_dead=False, prefix="eco", joins=None):
        self.base = base
        self.patched = patched
        self.base_values = dict(base_simulation[0])
        self.base_reach = dict(base_simulation[1])
        self.patched_values, self.patched_reach = patched_simulation[0], patched_simulation[1]
        self.base_cones = Cones(base, base_simulation[2])
        self.patched_cones = Cones(patched, patched_simulation[2])
        self.mask = mask
        self.new_mask = new_mask
        self.inverter = inverter
        self.new_names = new_names
        self.sources = sources
        self.keep_dead = keep_dead
        self.joins = joins or {}
        self.clock_nets = base.clock_nets()
        self.patch = Patch(prefix)
        self.resolved = {}
        self.pool = {}
        self.substituted = set()

    # -------------------------------------------------------------------------
    # Base nets by signature
    # -------------------------------------------------------------------------

    def copy_rank(self, net):
        driver = self.base.driver.get(net)
        if driver and driver[0] == "port":
            return (2, net)
        if driver and driver[0] == "cell" and self.base.instances[driver[1]].master.identity:
            return (1, net)
        return (0, net)

    def build_pool(self, excluded):
        pool = {}
        for net, value in self.base_values.items():
            if net in self.clock_nets or net in CONSTANT_NETS or net in excluded:
                continue
            pool.setdefault(value, []).append(net)
        for nets in pool.values():
            nets.sort(key=self.copy_rank)
        self.pool = pool

    # A base net stands for a patched one only if it also reads the same
    # leaves. Signatures alone took a write merge for its register when the
    # write decode never fired in the vectors.
    def candidates(self, value, bits):
        return [net for net in self.pool.get(value, ()) if self.base_reach[net] == bits]

    def matched(self, net):
        value = self.patched_values[net]
        bits = self.patched_reach[net]
        if bits == 0 and value in (0, self.mask):
            return True
        driver = self.patched.driver.get(net)
        if driver and driver[0] == "cell" and driver[1] in self.new_names:
            return True
        return bool(self.candidates(value, bits))

    # -------------------------------------------------------------------------
    # Endpoints
    # -------------------------------------------------------------------------

    # An endpoint must also read the same new registers. The carry into the
    # upper bits of lines_owed hid a change from the signatures otherwise.
    def agrees(self, key, value, bits):
        net = self.patched_points[key][2]
        same_new = (bits & self.new_mask) == (self.patched_reach[net] & self.new_mask)
        return value == self.patched_values[net] and same_new

    def find_changed(self):
        self.base_points = self.base.endpoints()
        self.patched_points = self.patched.endpoints()
        changed = set()
        for key, (owner, _, net) in sorted(self.patched_points.items()):
            if net is None:
                raise EcoError(f"endpoint {key} of the patched netlist is not connected")
            if self.patched_values.get(net) is None:
                raise EcoError(f"endpoint {key} of the patched netlist reads an undriven net ({net})")
            if owner in self.new_names:
                continue
            if key not in self.base_points:
                raise EcoError(f"endpoint {key} of the patched netlist has no counterpart in the base")
            base_net = self.base_points[key][2]
            if base_net is None or base_net not in self.base_values:
                changed.add(key)
            elif not self.agrees(key, self.base_values[base_net], self.base_reach[base_net]):
                changed.add(key)
        for key in self.base_points:
            if key not in self.patched_points:
                raise EcoError(f"endpoint {key} of the base has no counterpart in the patched netlist")
        return changed

    # -------------------------------------------------------------------------
    # Rectification points
    # -------------------------------------------------------------------------

    def cone_cost(self, net, costs):
        if net in costs:
            return costs[net]
        inside = self.patched_cones.fanin([net], stop=self.matched)
        count = 0
        for item in inside:
            instance = self.patched_cones.driver_cell(item)
            if instance and not instance.master.identity and not self.matched(item):
                count += 1
        costs[net] = count
        return count

    # The loads of a base net move to a copy of a patched net where that fixes
    # endpoints and breaks none, so a change deep in many cones is copied once.
    def substitute(self, changed):
        keys_by_net = {}
        for key, (_, _, net) in self.base_points.items():
            if key in self.patched_points and self.patched_points[key][0] not in self.new_names:
                keys_by_net.setdefault(net, []).append(key)
        substitutions = []
        touched = set()
        while changed:
            self.build_pool(touched)
            costs = {}

            # Base nets that may be rewired, one for each value
            representatives = {}
            for net in self.base_cones.fanin(self.base_points[key][2] for key in changed):
                if net in touched or net in self.clock_nets:
                    continue
                instance = self.base_cones.driver_cell(net)
                if instance is None or instance.master.identity:
                    continue
                if any(load[0] == "port" for load in self.base.loads.get(net, ())):
                    continue
                value = self.base_values[net]
                if value in (0, self.mask):
                    continue
                if value not in representatives or self.copy_rank(net) < self.copy_rank(representatives[value]):
                    representatives[value] = net
            bases = list(representatives.values())

            # Patched nets with no base equal
            targets = []
            for net in self.patched_cones.fanin((self.patched_points[key][2] for key in changed), stop=self.matched):
                instance = self.patched_cones.driver_cell(net)
                if instance and not instance.master.identity and not self.matched(net):
                    targets.append(net)

            best = None
            for target in sorted(targets):
                value = self.patched_values[target]
                bits = self.patched_reach[target]
                ranked = sorted(((value ^ self.base_values[net]).bit_count(), net) for net in bases
                                if self.base_reach[net] & ~bits == 0)
                for distance, net in ranked[:self.SUBSTITUTION_CANDIDATES]:
                    cells = self.base_cones.fanout(net, self.FANOUT_LIMIT)
                    if distance == 0 or cells is None:
                        continue
                    new_values, new_reach = resimulate(cells, net, value, bits, self.base_values,
                                                       self.base_reach, self.mask)
                    fixed = []
                    broken = False
                    for output in new_values:
                        for key in keys_by_net.get(output, ()):
                            agrees = self.agrees(key, new_values[output], new_reach[output])
                            if key in changed and agrees:
                                fixed.append(key)
                            elif key not in changed and not agrees:
                                broken = True
                    if broken or not fixed:
                        continue
                    cost = self.cone_cost(target, costs)
                    saved = sum(self.cone_cost(self.patched_points[key][2], costs) for key in fixed)
                    if cost >= saved:
                        continue
                    score = (len(fixed), -cost, target)
                    if best is None or score > best[0]:
                        best = (score, target, net, new_values, new_reach, fixed)
            if best is None:
                break
            _, target, net, new_values, new_reach, fixed = best
            self.base_values.update(new_values)
            self.base_reach.update(new_reach)
            touched.update(new_values)
            changed.difference_update(fixed)
            substitutions.append((net, target, sorted(fixed)))
        return substitutions, touched

    # -------------------------------------------------------------------------
    # Copies of patched logic
    # -------------------------------------------------------------------------

    def resolve(self, start):
        patch = self.patch
        resolved = self.resolved
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in resolved and not expanded:
                continue
            value = self.patched_values.get(net)
            bits = self.patched_reach.get(net)
            if not expanded:
                if value is None:
                    raise EcoError(f"net {net} of the patched netlist has no value")
                if value in (0, self.mask) and bits == 0:
                    resolved[net] = ("const", 1 if value else 0)
                    continue
                same = self.candidates(value, bits)
                if same:
                    resolved[net] = ("base", same)
                    continue
                opposite = self.candidates(self.mask ^ value, bits) if self.inverter else []
                if opposite:
                    output = patch.new_net()
                    inverter = self.inverter
                    patch.cells_add.append({
                        "name": patch.new_gate(), "master": inverter.name, "role": "logic",
                        "pins": {inverter.inputs[0]: ("base", opposite), inverter.outputs[0]: ("new", output)}})
                    resolved[net] = ("new", output)
                    continue
            driver = self.patched.driver.get(net)
            if driver is None or driver[0] != "cell":
                raise EcoError(f"net {net} of the patched netlist matches nothing in the base "
                               f"and is driven by {driver}")
            instance = self.patched.instances[driver[1]]
            master = instance.master
            if master.kind in ("register", "macro"):
                base_net = self.base.instances[instance.name].pins.get(driver[2])
                if base_net is not None:
                    raise EcoError(f"output {instance.name}/{driver[2]} differs between the netlists")
                output = patch.new_net()
                patch.pins_reconnect.append({"inst": instance.name, "pin": driver[2], "to": ("new", output)})
                resolved[net] = ("new", output)
                continue
            if master.kind != "logic":
                raise EcoError(f"net {net} of the patched netlist is a {master.kind} output used as data")

            # Buffers are left to the layout's repair
            if master.identity:
                source = instance.pins[master.identity]
                if source in resolved:
                    resolved[net] = resolved[source]
                elif expanded:
                    raise EcoError(f"buffer chain at {instance.name} did not resolve")
                else:
                    stack.append((net, True))
                    stack.append((source, False))
                continue
            pending = [instance.pins[pin] for pin in master.inputs if instance.pins[pin] not in resolved]
            if pending:
                if expanded:
                    raise EcoError(f"cone at {instance.name} did not resolve")
                stack.append((net, True))
                stack.extend((source, False) for source in pending)
                continue
            pins = {pin: resolved[instance.pins[pin]] for pin in master.inputs}
            output = patch.new_net()
            pins[driver[2]] = ("new", output)
            patch.cells_add.append({"name": patch.new_gate(), "master": master.name, "role": "logic", "pins": pins})
            resolved[net] = ("new", output)
        return resolved[start]

    # -------------------------------------------------------------------------
    # Old logic kept behind one gate
    # -------------------------------------------------------------------------

    # Gates that a trial resolution adds, after which the patch is as before
    def trial_cost(self, net):
        patch = self.patch
        saved = (len(patch.cells_add), list(patch.nets_new), patch.gate_count, dict(self.resolved),
                 len(patch.pins_reconnect))
        try:
            self.resolve(net)
            cost = len(patch.cells_add) - saved[0]
        except EcoError:
            cost = None
        del patch.cells_add[saved[0]:]
        patch.nets_new[:] = saved[1]
        patch.gate_count = saved[2]
        self.resolved = saved[3]
        del patch.pins_reconnect[saved[4]:]
        return cost

    # Where the new function of an endpoint only adds to the old one, the old
    # net stays and an OR gate adds a function that lies between the added
    # part and the new function; where it only takes away, an AND gate does
    # the same. Of the patched netlist's nets in that interval, the one whose
    # copy is smallest is taken, if it beats a copy of the whole new cone.
    CANDIDATES = 12

    def join_or_resolve(self, key, net):
        base_net = self.base_points[key][2]
        if not self.joins or base_net is None or base_net not in self.base_values or base_net in CONSTANT_NETS:
            return self.resolve(net)
        old = self.base_values[base_net]
        new = self.patched_values[net]
        mask = self.mask
        if old & ~new & mask == 0 and "or" in self.joins:
            kind, low, high = "or", new & ~old & mask, new
        elif new & ~old & mask == 0 and "and" in self.joins:
            kind, low, high = "and", new, (new | ~old) & mask
        else:
            return self.resolve(net)

        costs = {}
        found = []
        for candidate, value in self.patched_values.items():
            if candidate in CONSTANT_NETS or value & ~high & mask or low & ~value & mask:
                continue
            found.append((self.cone_cost(candidate, costs), candidate))
        whole = self.trial_cost(net)
        best = None
        for _, candidate in sorted(found)[:self.CANDIDATES]:
            cost = self.trial_cost(candidate)
            if cost is not None and (best is None or cost < best[0]):
                best = (cost, candidate)
        if best is None or whole is None or best[0] + 1 >= whole:
            return self.resolve(net)

        master = self.joins[kind]
        part = self.resolve(best[1])
        output = self.patch.new_net()
        first, second = master.inputs
        self.patch.cells_add.append({
            "name": self.patch.new_gate(), "master": master.name, "role": "logic",
            "pins": {first: ("base", [base_net]), second: part, master.outputs[0]: ("new", output)}})
        self.patch.joined.append((key, kind, best[1], best[0] + 1, whole))
        return ("new", output)

    # -------------------------------------------------------------------------
    # Whole patch
    # -------------------------------------------------------------------------

    def build(self):
        patch = self.patch
        changed = self.find_changed()
        patch.endpoints_changed = sorted(changed)
        for key in changed:
            owner = self.patched_points[key][0]
            if owner is not None and self.patched.kind(owner) in ("register", "clock_gate"):
                patch.owners.add(owner)

        # Outputs of new registers and clock gates are named first
        for name in sorted(self.new_names):
            instance = self.patched.instances[name]
            for pin in instance.master.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    self.resolved[net] = ("new", patch.new_net())

        # Rewired base nets take copies built from untouched base logic
        substitutions, touched = self.substitute(changed)
        self.build_pool(touched)
        for net, target, fixed in substitutions:
            reference = self.resolve(target)
            for load in self.base.loads.get(net, ()):
                patch.pins_reconnect.append({"inst": load[1], "pin": load[2], "to": reference})
            patch.rewired.append((net, target, fixed))

        # Endpoints that no rewiring fixed
        self.substituted = {net for net, _, _ in substitutions}
        self.build_pool(self.substituted)
        for key in sorted(changed):
            owner, pin, net = self.patched_points[key]
            if owner is None:
                base_owner, base_pin = port_driver(self.base, pin)
            else:
                base_owner, base_pin = owner, pin
            target = self.join_or_resolve(key, net)
            owner, pin = base_owner, base_pin

            # An endpoint pin that a rewired net drives takes its own cone instead
            patch.pins_reconnect = [item for item in patch.pins_reconnect
                                    if (item["inst"], item["pin"]) != (owner, pin)]
            patch.pins_reconnect.append({"inst": owner, "pin": pin, "to": target})

        # New registers and clock gates
        for name in sorted(self.new_names):
            instance = self.patched.instances[name]
            master = instance.master
            pins = {}
            for pin in master.inputs:
                if pin in master.clock_pins:
                    continue
                net = instance.pins.get(pin)
                if net is None:
                    raise EcoError(f"input {name}/{pin} of a new {master.kind} is not connected")
                pins[pin] = self.resolve(net)
            for pin in master.outputs:
                if instance.pins.get(pin) is not None:
                    pins[pin] = self.resolved[instance.pins[pin]]
            patch.cells_add.append({
                "name": name, "master": master.name, "role": master.kind,
                "domain": domain_of(self.base, self.patched, self.sources[name], self.new_names),
                "clock_from": self.sources[name], "pins": pins})
            patch.endpoints_changed.append(name)
            patch.owners.add(name)

        sweep(self.base, patch, self.keep_dead)
        return patch


def port_driver(base, bit):
    net = base.port_net(bit)
    driver = base.driver.get(net)
    if driver and driver[0] == "cell":
        instance = base.instances[driver[1]]
        loads = base.loads.get(net, [])
        if instance.master.identity and all(load[0] == "port" for load in loads) and len(loads) == 1:
            return instance.name, instance.master.identity
    raise EcoError(f"output port {bit} changed, and no buffer drives it alone to reconnect")


def references(patch):
    for cell in patch.cells_add:
        for ref in cell["pins"].values():
            yield ref
    for item in patch.pins_reconnect:
        yield item["to"]


def sweep(base, patch, keep_dead=False):
    # Base logic left with no load goes, keeping one candidate of every base reference
    moved = {(item["inst"], item["pin"]) for item in patch.pins_reconnect}
    protected = set()
    while True:
        loads = {net: len(items) for net, items in base.loads.items()}
        work = []
        for name, pin in moved:
            instance = base.instances[name]
            old = instance.pins.get(pin)
            if old is not None and pin in instance.master.inputs:
                loads[old] -= 1
                work.append(old)
        for net in protected:
            loads[net] = loads.get(net, 0) + 1

        # Only logic that loses its last load here goes, not what the base already left unloaded
        removed = set()
        while work:
            net = work.pop()
            if loads.get(net, 0) != 0:
                continue
            driver = base.driver.get(net)
            if not driver or driver[0] != "cell" or driver[1] in removed:
                continue
            instance = base.instances[driver[1]]
            if instance.master.kind not in ("logic", "tie"):
                continue
            if any(loads.get(other, 0) for pin, other in instance.pins.items() if pin in instance.master.outputs):
                continue
            removed.add(instance.name)
            for pin in instance.master.inputs:
                source = instance.pins.get(pin)
                if source is not None and (instance.name, pin) not in moved:
                    loads[source] -= 1
                    if loads[source] == 0:
                        work.append(source)

        gone = {instance.pins[pin] for name in removed for instance in [base.instances[name]]
                for pin in instance.master.outputs if pin in instance.pins}
        starved = False
        for ref in references(patch):
            if ref[0] == "base" and all(net in gone for net in ref[1]) and ref[1][0] not in protected:
                protected.add(ref[1][0])
                starved = True
        if not starved:
            break

    for ref in references(patch):
        if ref[0] == "base":
            ref[1][:] = [net for net in ref[1] if net not in gone]

    # A removed cell needs no reconnection. Where no cell may be removed, the
    # dead cells keep their inputs and drive nothing.
    patch.pins_reconnect = [item for item in patch.pins_reconnect if item["inst"] not in removed]
    if keep_dead:
        patch.cells_dead = sorted(removed)
    else:
        patch.cells_remove = sorted(removed)


# =============================================================================
# Patched base netlist
# =============================================================================

def apply_patch(base, patch, masters, dropped_ports):
    netlist = base.netlist
    result = Netlist(netlist.path)
    result.top = netlist.top
    result.port_order = [name for name in netlist.port_order if not matches(name, dropped_ports)]
    result.ports = {name: netlist.ports[name] for name in result.port_order}
    result.wires = dict(netlist.wires)
    result.port_assigns = [(bit, net) for bit, net in netlist.port_assigns
                           if not matches(bit.split("[")[0], dropped_ports)]

    def net_of(ref):
        if ref[0] == "new":
            return ref[1]
        if ref[0] == "const":
            return f"1'b{ref[1]}"
        if not ref[1]:
            raise EcoError("a base reference has no net left")
        return ref[1][0]

    removed = set(patch.cells_remove)
    for name, instance in netlist.instances.items():
        if name in removed:
            continue
        copy = Instance(name, instance.master)
        copy.pins = dict(instance.pins)
        result.instances[name] = copy
    for item in patch.pins_reconnect:
        result.instances[item["inst"]].pins[item["pin"]] = net_of(item["to"])

    new_gclk = {}
    for cell in patch.cells_add:
        if cell["role"] == "clock_gate":
            new_gclk[f"{cell['name']}/{masters[cell['master']].outputs[0]}"] = net_of(cell["pins"][
                masters[cell["master"]].outputs[0]])

    def clock_net(source):
        if source in new_gclk:
            return new_gclk[source]
        if "/" not in source:
            return base.port_net(source)
        owner, pin = source.split("/")
        return base.instances[owner].pins[pin]

    for cell in patch.cells_add:
        master = masters[cell["master"]]
        instance = Instance(cell["name"], master)
        for pin, ref in cell["pins"].items():
            instance.pins[pin] = net_of(ref)
        for pin in master.clock_pins:
            instance.pins[pin] = clock_net(cell["clock_from"])
        result.instances[cell["name"]] = instance
    for net in patch.nets_new:
        result.wires[net] = None
    return result


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def write_verilog(netlist, path):
    declared = {}
    widths = [(name, port[1]) for name, port in netlist.ports.items()] + list(netlist.wires.items())
    for name, width in widths:
        if width is not None:
            for bit in expand(name, width):
                declared[bit] = (name, bit[len(name):])

    def net_text(net):
        if net in CONSTANT_NETS:
            return net
        if net in declared:
            name, select = declared[net]
            return f"{verilog_name(name)}{select}"
        return verilog_name(net)

    used = set()
    for instance in netlist.instances.values():
        used.update(instance.pins.values())
    for _, net in netlist.port_assigns:
        used.add(net)

    lines = [f"module {verilog_name(netlist.top)} ({', '.join(verilog_name(name) for name in netlist.port_order)});"]
    for name in netlist.port_order:
        direction, width = netlist.ports[name]
        text = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{text} {verilog_name(name)};")
    buses = set()
    for net in sorted(used):
        if net in CONSTANT_NETS or net in netlist.ports:
            continue
        if net in declared:
            name = declared[net][0]
            if name in netlist.ports or name in buses:
                continue
            buses.add(name)
            width = netlist.wires[name]
            lines.append(f"  wire [{width[0]}:{width[1]}] {verilog_name(name)};")
        else:
            lines.append(f"  wire {verilog_name(net)};")
    for instance in netlist.instances.values():
        master = instance.master
        connections = []
        written = set()
        for pin in master.inputs + master.outputs:
            bus = pin.split("[")[0] if "[" in pin and pin.split("[")[0] in master.buses else None
            if bus:
                if bus in written:
                    continue
                written.add(bus)
                bits = master.buses[bus]
                if not any(bit in instance.pins for bit in bits):
                    continue
                missing = [bit for bit in bits if bit not in instance.pins]
                if missing:
                    raise EcoError(f"{instance.name}: bus {bus} is partly connected")
                connections.append(f".{bus}({{{', '.join(net_text(instance.pins[bit]) for bit in bits)}}})")
            elif pin in instance.pins:
                connections.append(f".{pin}({net_text(instance.pins[pin])})")
        lines.append(f"  {master.name} {verilog_name(instance.name)} ({', '.join(connections)});")
    for bit, net in netlist.port_assigns:
        lines.append(f"  assign {net_text(bit)} = {net_text(net)};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# =============================================================================
# Check and report
# =============================================================================

def check_patch(base_patched, patched, stimulus):
    ours = simulate(base_patched, stimulus)[0]
    theirs = simulate(patched, stimulus)[0]
    ours_points = base_patched.endpoints()
    theirs_points = patched.endpoints()
    failures = []
    positions = []
    for key, (_, _, net) in sorted(theirs_points.items()):
        if key not in ours_points:
            failures.append(f"{key}: missing from the patched base")
            continue
        difference = (ours.get(ours_points[key][2]) or 0) ^ theirs[net]
        if difference:
            failures.append(f"{key}: differs")
            for _ in range(4):
                lowest = difference & -difference
                if not lowest:
                    break
                position = lowest.bit_length() - 1
                if position not in positions and len(positions) < 64:
                    positions.append(position)
                difference ^= lowest
    for key in ours_points:
        if key not in theirs_points:
            failures.append(f"{key}: only in the patched base")
    return failures, len(theirs_points), positions


def endpoint_names(patch):
    # Registers and clock gates go by instance, macro inputs by pin, ports by bit
    names = []
    for key in patch.endpoints_changed:
        name = key
        if "/" in key and key.split("/")[0] in patch.owners:
            name = key.split("/")[0]
        if name not in names:
            names.append(name)
    return names


def json_ref(ref):
    if ref[0] == "new":
        return {"new": ref[1]}
    if ref[0] == "const":
        return {"const": ref[1]}
    return {"base": list(ref[1])}


def patch_json(patch, base_path, patched_path):
    cells = []
    for cell in patch.cells_add:
        item = {"name": cell["name"], "master": cell["master"], "role": cell["role"]}
        if cell["role"] != "logic":
            item["domain"] = cell["domain"]
            item["clock_from"] = cell["clock_from"]
        item["pins"] = {pin: json_ref(ref) for pin, ref in cell["pins"].items()}
        cells.append(item)
    return {
        "base": base_path,
        "patched": patched_path,
        "endpoints_changed": endpoint_names(patch),
        "nets_new": patch.nets_new,
        "cells_add": cells,
        "pins_reconnect": [{"inst": item["inst"], "pin": item["pin"], "to": json_ref(item["to"])}
                           for item in patch.pins_reconnect],
        "cells_remove": patch.cells_remove,
    }


def join_cells(masters, allowed):
    joins = {}
    for kind in ("or", "and"):
        fitting = [master for master in masters.values()
                   if master.kind == "logic" and len(master.inputs) == 2 and len(master.outputs) == 1
                   and master.functions[master.outputs[0]][0] == kind
                   and all(child[0] == "var" for child in master.functions[master.outputs[0]][1:])
                   and (master.name in allowed if allowed else not master.dont_use)]
        if fitting:
            joins[kind] = min(fitting, key=lambda master: (master.area, master.name))
    if not joins:
        raise EcoError("no two-input OR or AND cell may join old and new logic")
    return joins


def check_gate_cells(patch, allowed):
    outside = sorted({cell["master"] for cell in patch.cells_add
                      if cell["role"] == "logic" and cell["master"] not in allowed})
    if outside:
        raise EcoError(f"the patch adds gates outside the allowed cells: {', '.join(outside)}")


def exclude_instances(netlist, patterns):
    excluded = [name for name in netlist.instances if matches(name, patterns)]
    for name in excluded:
        del netlist.instances[name]
    return len(excluded)


def has_scan(design):
    for instance in design.instances.values():
        master = instance.master
        if master.kind == "register" and set(master.inputs) - set(master.endpoint_pins) - master.clock_pins:
            return True
    return False


def write_report(path, arguments, base, patch, synthesized, check, elapsed, excluded=0):
    roles = {}
    masters = {}
    for cell in patch.cells_add:
        roles[cell["role"]] = roles.get(cell["role"], 0) + 1
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    removed = {}
    for name in patch.cells_remove:
        master = base.instances[name].master.name
        removed[master] = removed.get(master, 0) + 1
    dead = {}
    for name in patch.cells_dead:
        master = base.instances[name].master.name
        dead[master] = dead.get(master, 0) + 1

    lines = [
        "ECO netlist patch",
        "",
        f"  base             {arguments.base} ({'synthesized' if synthesized else 'with scan flops'})",
        f"  patched          {arguments.patched}",
        f"  endpoints        {len(patch.endpoints_changed)} changed or new",
        f"  cells added      {len(patch.cells_add)}",
        f"  cells removed    {len(patch.cells_remove)}",
        *([f"  cells left dead  {len(patch.cells_dead)}"] if arguments.keep_dead else []),
        f"  pins reconnected {len(patch.pins_reconnect)}",
        f"  nets rewired     {len(patch.rewired)}",
        f"  nets new         {len(patch.nets_new)}",
    ]
    if arguments.exclude_base:
        lines.append(f"  base cells left out {excluded} ({', '.join(arguments.exclude_base)})")
    if synthesized:
        lines.append(f"  resynthesized delta {len(patch.cells_add)} cells")
    lines += ["", "Cells added by role", ""]
    for role in ("register", "clock_gate", "logic"):
        lines.append(f"  {role:<12} {roles.get(role, 0):>5}")
    lines += ["", "Cells added by master", ""]
    for master, count in sorted(masters.items()):
        lines.append(f"  {master:<24} {count:>5}")
    lines += ["", "Cells removed by master", ""]
    for master, count in sorted(removed.items()):
        lines.append(f"  {master:<24} {count:>5}")
    if patch.cells_dead:
        lines += ["", "Cells left in place without a load, by master", ""]
        for master, count in sorted(dead.items()):
            lines.append(f"  {master:<24} {count:>5}")
        lines += ["", "Cells left in place without a load", ""]
        lines += [f"  {name}" for name in patch.cells_dead]
    if patch.joined:
        lines += ["", "Endpoints that keep their old net behind a gate", ""]
        for key, kind, net, cost, whole in patch.joined:
            lines.append(f"  {key:<40} {kind} with {net}: {cost} gates against {whole}")
    lines += ["", "Rewired base nets", ""]
    for net, target, fixed in patch.rewired:
        lines.append(f"  {net:<24} takes {target} (patched), {len(fixed)} endpoints")
    lines += ["", "Endpoints changed", ""]
    lines += [f"  {name}" for name in patch.endpoints_changed]
    failures, points, _ = check
    lines += ["", "Check", ""]
    lines.append(f"  round {patch.rounds}, with {patch.counterexamples} vectors from earlier checks")
    lines.append(f"  {points} endpoints of the patched base against the patched netlist, "
                 f"on fresh vectors of seed {patch.check_seed}: {'pass' if not failures else 'FAIL'}")
    lines += [f"  {failure}" for failure in failures[:20]]
    lines += ["", f"Run time {elapsed:.1f} s"]
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as handle:
            handle.write(text)
    return text


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch of a base netlist towards a patched one.")
    parser.add_argument("--base", required=True, help="base gate netlist (routed or synthesized)")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file, once each")
    parser.add_argument("--top", help="top module, where a file holds several")
    parser.add_argument("--patch", required=True, help="patch.json to write")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--write-netlist", help="base netlist with the patch applied, for equivalence")
    parser.add_argument("--drop-port", action="append", default=[],
                        help="output port left out of the written netlist (pattern)")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="output port not compared (pattern)")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of each signature")
    parser.add_argument("--check-words", type=int, default=1024, help="64-bit words of the check's vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=4, help="builds, each checked on fresh vectors")
    parser.add_argument("--no-inverters", action="store_true", help="copy logic rather than invert a base net")
    parser.add_argument("--exclude-base", action="append", default=[],
                        help="base instances left out, such as unused spare cells (pattern)")
    parser.add_argument("--gate-cell", action="append", default=[],
                        help="the only masters that the patch may add as logic, the inverter among them")
    parser.add_argument("--prefix", default="eco", help="prefix of new gate and net names")
    parser.add_argument("--join-old", action="store_true",
                        help="keep an endpoint's old net behind an OR or AND gate where that copies less")
    parser.add_argument("--keep-dead", action="store_true",
                        help="remove no base cell; logic left without a load stays, and the report lists it")
    arguments = parser.parse_args()
    if arguments.words < 4 or arguments.check_words < 4:
        parser.error("--words and --check-words take 4 or more")

    start = time.time()
    try:
        masters = read_liberty(arguments.liberty)
        base_netlist = read_verilog(arguments.base, masters, arguments.top)
        excluded = exclude_instances(base_netlist, arguments.exclude_base)
        base = Design(base_netlist, arguments.ignore_port)
        patched = Design(read_verilog(arguments.patched, masters, arguments.top), arguments.ignore_port)
        ports_agree(base, patched)
        new_names = set(match_instances(base, patched))
        sources = check_clocks(base, patched, new_names)

        inverter = None
        if not arguments.no_inverters:
            candidates = [master for master in masters.values()
                          if master.kind == "logic" and master.inverting and not master.dont_use
                          and (not arguments.gate_cell or master.name in arguments.gate_cell)]
            inverter = min(candidates, key=lambda master: (master.area, master.name)) if candidates else None

        joins = join_cells(masters, arguments.gate_cell) if arguments.join_old else {}

        # Each round checks on fresh vectors, and a failed check hands the
        # vectors that told the designs apart to the next round.
        extra = (0, {})
        for round_number in range(1, arguments.rounds + 1):
            stimulus = Stimulus(arguments.seed, arguments.words, extra)
            leaves = Leaves()
            base_simulation = simulate(base, stimulus, leaves)
            patched_simulation = simulate(patched, stimulus, leaves)
            new_mask = 0
            for name in new_names:
                instance = patched.instances[name]
                key = f"reg:{name}" if instance.master.kind == "register" else None
                for pin in instance.master.outputs:
                    if key is None:
                        key = f"{instance.master.kind}:{name}/{pin}"
                    new_mask |= leaves.bit(key)
            patch = Patcher(base, patched, base_simulation, patched_simulation, stimulus.mask, new_mask, inverter,
                            new_names, sources, arguments.keep_dead, arguments.prefix, joins).build()

            check_stimulus = Stimulus(arguments.seed + round_number, arguments.check_words)
            result = apply_patch(base, patch, masters, [])
            check = check_patch(Design(result, arguments.ignore_port), patched, check_stimulus)
            patch.rounds = round_number
            patch.check_seed = check_stimulus.seed
            patch.counterexamples = extra[0]
            if not check[0]:
                break
            extra = add_counterexamples(extra, check_stimulus, check[2])

        if arguments.gate_cell:
            check_gate_cells(patch, arguments.gate_cell)
        with open(arguments.patch, "w") as handle:
            json.dump(patch_json(patch, arguments.base, arguments.patched), handle, indent=1)
            handle.write("\n")
        if arguments.write_netlist:
            write_verilog(apply_patch(base, patch, masters, arguments.drop_port), arguments.write_netlist)
        synthesized = not has_scan(base)
        text = write_report(arguments.report, arguments, base, patch, synthesized, check, time.time() - start,
                            excluded)
        print(text, end="")
        if check[0]:
            print(f"eco_netlist: the patched base differs from the patched netlist at {len(check[0])} endpoints",
                  file=sys.stderr)
            return 1
    except EcoError as error:
        print(f"eco_netlist: {error}", file=sys.stderr)
        return 1
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"eco_netlist: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
