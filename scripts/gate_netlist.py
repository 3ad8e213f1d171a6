# -----------------------------------------------------------------------------
# gate_netlist.py    flat gate netlist reader and net graph
# -----------------------------------------------------------------------------

import os
import re

KIT_VERILOG = [
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


def kit_root():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise NetlistError("PDK_ROOT is not set, so the kit's cell models cannot be read")
    return os.path.join(root, "ihp-sg13g2", "libs.ref")


def cell_outputs():
    """Output pins of every kit cell and macro, from the kit's Verilog models."""
    outputs = {}
    for relative in KIT_VERILOG:
        path = os.path.join(kit_root(), relative)
        if not os.path.isfile(path):
            raise NetlistError(f"kit model {path} not found")
        with open(path) as handle:
            text = COMMENT.sub("", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]", "", declaration.group(1))
                pins.update(name.strip() for name in body.split(",") if name.strip())
            outputs[match.group(1)] = pins
    return outputs


class Pin:
    __slots__ = ("name", "net", "start", "end")

    def __init__(self, name, net, start, end):
        self.name = name
        self.net = net
        self.start = start
        self.end = end


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    """One flat module as the layout tool writes it: ports, wires, cell
    instances with named connections, and plain assigns."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self._parse()
        self._connect()

    # =========================================================================
    # Parsing
    # =========================================================================

    def _tokens(self):
        clean = COMMENT.sub(lambda match: " " * len(match.group(0)), self.text)
        for match in TOKEN.finditer(clean):
            yield match.group(0), match.start(), match.end()

    @staticmethod
    def _net(tokens):
        """Single-bit net named by an expression, or None for a bus or concatenation."""
        words = [token[0] for token in tokens]
        if len(words) == 1:
            return words[0]
        if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
            return f"{words[0]}[{words[2]}]"
        return None

    def _parse(self):
        tokens = list(self._tokens())
        position = 0
        count = len(tokens)

        def statement_end(index):
            while index < count and tokens[index][0] != ";":
                index += 1
            return index

        while position < count:
            word = tokens[position][0]
            if word == "module":
                self.module = tokens[position + 1][0]
                position = statement_end(position) + 1
            elif word in ("input", "output", "inout"):
                end = statement_end(position)
                body = [token[0] for token in tokens[position + 1:end]]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name != ",":
                        self.ports[name] = (word, width)
                position = end + 1
            elif word == "wire":
                position = statement_end(position) + 1
            elif word == "endmodule":
                position += 1
            elif word == "assign":
                end = statement_end(position)
                equal = next(index for index in range(position, end) if tokens[index][0] == "=")
                target = self._net(tokens[position + 1:equal])
                source = self._net(tokens[equal + 1:end])
                if target is None or source is None:
                    raise NetlistError(f"assign at offset {tokens[position][1]} is not bit to bit")
                self.assigns[target] = source
                position = end + 1
            else:
                position = self._instance(tokens, position)

    def _instance(self, tokens, position):
        cell = tokens[position][0]
        name = tokens[position + 1][0]
        if tokens[position + 2][0] != "(":
            raise NetlistError(f"cannot read the statement at offset {tokens[position][1]}")
        instance = Instance(cell, name)
        index = position + 3
        while tokens[index][0] != ")":
            if tokens[index][0] == ",":
                index += 1
                continue
            if tokens[index][0] != "." or tokens[index + 2][0] != "(":
                raise NetlistError(f"{name}: named connection expected at offset {tokens[index][1]}")
            pin = tokens[index + 1][0]
            depth = 0
            first = index + 3
            index = first
            while depth > 0 or tokens[index][0] != ")":
                if tokens[index][0] == "(":
                    depth += 1
                elif tokens[index][0] == ")":
                    depth -= 1
                index += 1
            expression = tokens[first:index]
            start = expression[0][1] if expression else tokens[index][1]
            end = expression[-1][2] if expression else tokens[index][1]
            instance.pins[pin] = Pin(pin, self._net(expression) if expression else None, start, end)
            index += 1
        if tokens[index + 1][0] != ";":
            raise NetlistError(f"{name}: ';' expected after the connections")
        self.instances[name] = instance
        return index + 2

    # =========================================================================
    # Net graph
    # =========================================================================

    def _connect(self):
        outputs = cell_outputs()
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            if instance.cell not in outputs:
                raise NetlistError(f"{instance.name}: cell {instance.cell} has no kit model")
            for pin in instance.pins.values():
                if pin.net is None:
                    continue
                if pin.name in outputs[instance.cell]:
                    self.drivers[pin.net] = (instance, pin.name)
                else:
                    self.loads.setdefault(pin.net, []).append((instance, pin.name))
        for target, source in self.assigns.items():
            self.drivers[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))
        self.output_bits = set()
        for name, (direction, _) in self.ports.items():
            if direction == "output":
                self.output_bits.update(self.port_bits(name))

    def port_bits(self, name):
        _, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]

    # =========================================================================
    # Edits on a copy
    # =========================================================================

    def write_with(self, path, replacements):
        """Writes the netlist text with (instance, pin, new expression) edits."""
        spans = []
        for instance_name, pin_name, expression in replacements:
            pin = self.instances[instance_name].pins[pin_name]
            spans.append((pin.start, pin.end, expression))
        text = self.text
        for start, end, expression in sorted(spans, reverse=True):
            text = text[:start] + expression + text[end:]
        with open(path, "w") as handle:
            handle.write(text)


def is_buffer(cell):
    return re.fullmatch(r"sg13g2_(buf|dlygate\w*)_\d+", cell) is not None


def is_inverter(cell):
    return re.fullmatch(r"sg13g2_inv_\d+", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")
