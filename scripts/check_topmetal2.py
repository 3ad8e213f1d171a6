#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_topmetal2.py    no shape of the block on TopMetal2
# -----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as kdb


def layer_numbers(layer_map, name):
    numbers = set()
    with open(layer_map) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 4 and not fields[0].startswith("#") and fields[0] == name:
                numbers.add(int(fields[2]))
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("layer_map")
    parser.add_argument("--layer", default="TopMetal2")
    options = parser.parse_args()

    numbers = layer_numbers(options.layer_map, options.layer)
    if not numbers:
        print(f"FAULT: the layer map names no GDS layer for {options.layer}")
        return 1

    layout = kdb.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAULT: {options.gds} has {len(tops)} top cells, expected one")
        return 1
    top = tops[0]

    # Every datatype of the layer, through the whole hierarchy, SRAMs included
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if found < 5:
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                print(f"FAULT: {options.layer} shape {info.layer}/{info.datatype} at {box} in {shapes.cell().name}")
            found += 1
            shapes.next()

    if found:
        print(f"FAULT: {found} shapes on {options.layer} in {top.name}")
        return 1
    print(f"{top.name}: nothing on {options.layer} (GDS layer {', '.join(map(str, sorted(numbers)))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
