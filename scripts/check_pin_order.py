#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_pin_order.py    abstract pins against the pin order file
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def read_pin_order(path):
    edges = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            edge, index, port = line.split()
            names = edges.setdefault(edge, [])
            if int(index) != len(names) + 1:
                sys.exit(f"{path}: {port} stands at index {index} of {edge}, expected {len(names) + 1}")
            names.append(port)
    return edges


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    if size is None:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"\n\s*PIN\s+(\S+)\n(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
        name, body = match.groups()
        use = re.search(r"\bUSE\s+(\w+)", body)
        shapes = []
        layer = None
        for statement in re.findall(r"(LAYER\s+\S+|RECT\s+[-\d.\s]+)\s*;", body):
            words = statement.split()
            if words[0] == "LAYER":
                layer = words[1]
            else:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    touched = []
    if abs(y0) < 1e-6:
        touched.append("south")
    if abs(y1 - height) < 1e-6:
        touched.append("north")
    if abs(x0) < 1e-6:
        touched.append("west")
    if abs(x1 - width) < 1e-6:
        touched.append("east")
    return touched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("pin_order")
    parser.add_argument("--layer", action="append", default=[], metavar="EDGE=LAYER",
                        help="routing layer of the pins on an edge")
    options = parser.parse_args()

    layers = dict(item.split("=", 1) for item in options.layer)
    order = read_pin_order(options.pin_order)
    width, height, pins = read_abstract(options.abstract)
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    faults = []

    # Names and counts
    listed = [name for names in order.values() for name in names]
    missing = sorted(set(listed) - set(signals))
    extra = sorted(set(signals) - set(listed))
    if missing:
        faults.append(("pins", f"{len(missing)} ports of the pin order have no pin in the abstract: {missing[:5]}"))
    if extra:
        faults.append(("pins", f"{len(extra)} pins of the abstract are not in the pin order: {extra[:5]}"))

    # Edge and layer of each pin
    placed = {}
    for edge, names in order.items():
        for name in names:
            shapes = signals.get(name)
            if not shapes:
                continue
            if len(shapes) != 1:
                faults.append(("edge", f"{name} has {len(shapes)} shapes, expected one"))
                continue
            shape = shapes[0]
            touched = edge_of(shape, width, height)
            if touched != [edge]:
                faults.append(("edge", f"{name} lies on {touched or 'no edge'}, the pin order puts it {edge}"))
                continue
            if edge in layers and shape[0] != layers[edge]:
                faults.append(("layer", f"{name} is on {shape[0]}, the {edge} edge takes {layers[edge]}"))
            centre = (shape[1] + shape[3]) / 2 if edge in ("south", "north") else (shape[2] + shape[4]) / 2
            placed.setdefault(edge, []).append((centre, name))

    # Order along each edge, west to east or south to north
    for edge, names in order.items():
        found = [name for centre, name in sorted(placed.get(edge, []))]
        expected = [name for name in names if name in found]
        wrong = [index for index, (a, b) in enumerate(zip(found, expected)) if a != b]
        if wrong:
            index = wrong[0]
            faults.append(("order", f"{edge} edge: position {index + 1} holds {found[index]}, "
                                    f"the pin order has {expected[index]} ({len(wrong)} positions differ)"))
        print(f"{edge:6s} {len(found):4d} pins in order" + ("" if not wrong else f", {len(wrong)} out of order"))

    supplies = {name: shapes for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    print(f"abstract {width} x {height} um, {len(signals)} signal pins, supply pins {sorted(supplies)}")

    for kind, text in faults:
        print(f"FAULT {kind}: {text}")
    if faults:
        print(f"pin order check: {len(faults)} faults")
        return 1
    print("pin order check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
