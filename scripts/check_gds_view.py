#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_gds_view.py    GDS view against the final layout and abstract
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import sys

import klayout.db as kdb

TEXT_DATATYPE = 25


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def layer_numbers(layer_map, name):
    numbers = set()
    with open(layer_map) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == name:
                numbers.add(int(fields[2]))
    return numbers


def supply_pins(abstract, layer):
    text = open(abstract).read()
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    boxes = []
    for match in re.finditer(r"\n\s*PIN\s+(\S+)\n(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
        body = match.group(2)
        if not re.search(r"\bUSE\s+(POWER|GROUND)\b", body):
            continue
        current = None
        for statement in re.findall(r"(LAYER\s+\S+|RECT\s+[-\d.\s]+)\s*;", body):
            words = statement.split()
            if words[0] == "LAYER":
                current = words[1]
            elif current == layer:
                boxes.append(tuple(map(float, words[1:5])))
    return (float(size.group(1)), float(size.group(2))) if size else None, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--final", required=True, help="GDS of the final layout")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--macro", required=True, help="SRAM cell that must be merged")
    parser.add_argument("--macros", type=int, required=True, help="instances of the SRAM cell")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--supply-layer", default="TopMetal1")
    options = parser.parse_args()
    faults = []

    # Same file as the final layout and as sign-off judged
    digest = sha256(options.gds)
    if digest != sha256(options.final):
        faults.append(("final", f"{options.gds} differs from {options.final}"))
    judged = {path: value for path, value in json.load(open(options.signoff))["inputs"].items()
              if path.endswith("/6_final.gds")}
    if list(judged.values()) != [digest]:
        faults.append(("final", f"sign-off judged another GDS ({', '.join(judged) or 'none'})"))
    print(f"sha256 {digest[:16]}, equal to the final layout and to the GDS that sign-off judged"
          if not faults else f"sha256 {digest[:16]}")

    layout = kdb.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [options.design]:
        faults.append(("cells", f"top cells {[cell.name for cell in tops]}, expected {options.design}"))
        report(faults)
    top = tops[0]

    # Outline within the abstract
    size, pins = supply_pins(options.abstract, options.supply_layer)
    box = top.dbbox()
    print(f"top {top.name}: {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})")
    if size is None:
        faults.append(("outline", f"{options.abstract} has no SIZE"))
    elif box.left < -1e-3 or box.bottom < -1e-3 or box.right > size[0] + 1e-3 or box.top > size[1] + 1e-3:
        faults.append(("outline", f"shapes reach outside the abstract's {size[0]} x {size[1]} um"))

    # SRAM layout merged, not an empty stand-in
    macro = layout.cell(options.macro)
    if macro is None:
        faults.append(("macro", f"{options.macro} is not in the GDS"))
    else:
        shapes = sum(macro.begin_shapes_rec(index).at_end() is False for index in layout.layer_indexes())
        instances = sum(1 for _ in top.each_inst() if _.cell.name == options.macro)
        print(f"{options.macro}: {instances} instances, shapes on {shapes} layers")
        if shapes == 0:
            faults.append(("macro", f"{options.macro} holds no shapes, so its layout was not merged"))
        if instances != options.macros:
            faults.append(("macro", f"{instances} instances of {options.macro}, expected {options.macros}"))

    # Every supply layer shape lies on a supply pin of the abstract
    numbers = layer_numbers(options.layer_map, options.supply_layer)
    drawn = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers and info.datatype != TEXT_DATATYPE:
            drawn.insert(kdb.Region(top.begin_shapes_rec(index)))
    covered = kdb.Region()
    for x0, y0, x1, y1 in pins:
        covered.insert(kdb.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    outside = drawn - covered
    print(f"{options.supply_layer}: {drawn.count()} shapes, {len(pins)} supply pin shapes in the abstract")
    if outside.count():
        first = outside.bbox().to_dtype(layout.dbu)
        faults.append(("supply", f"{outside.count()} {options.supply_layer} shapes lie outside the abstract's "
                                 f"supply pins, within {first}"))
    report(faults)


def report(faults):
    for kind, text in faults:
        print(f"FAULT {kind}: {text}")
    if faults:
        print(f"GDS view check: {len(faults)} faults")
        sys.exit(1)
    print("GDS view check: passed")
    sys.exit(0)


if __name__ == "__main__":
    main()
