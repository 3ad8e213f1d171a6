#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mask_list.py    GDS layers that differ between two layouts
# -----------------------------------------------------------------------------

"""XOR two GDS files layer by layer, flat, and list every layer that differs.

Passes only when the differing layers are all metal or via layers of the
change (Metal1 to Metal5 and Via1 to Via4 by default, every datatype).
"""

import argparse
import multiprocessing
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

CHANGE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]


def layer_names(properties):
    """GDS layer and datatype to name, from a KLayout layer properties file."""
    names = {}
    for item in ElementTree.parse(properties).getroot().iter("properties"):
        name = item.findtext("name")
        source = item.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise ValueError(f"{properties} names no layer")
    return names


def read_top(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


# Both layouts are read once and shared with the workers by fork
LAYOUTS = []


def compare_layer(key):
    layer, datatype = key
    regions = []
    counts = []
    for layout, top in LAYOUTS:
        index = layout.find_layer(layer, datatype)
        region = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
        region.merged_semantics = True
        counts.append(region.count())
        regions.append(region)
    if counts == [0, 0]:
        return key, counts, 0, 0.0
    difference = regions[0] ^ regions[1]
    dbu = LAYOUTS[0][0].dbu
    return key, counts, difference.count(), difference.area() * dbu * dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("before", help="GDS of the base layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--layer-props", required=True, help="KLayout layer properties (.lyp) of the kit")
    parser.add_argument("--allow", action="append", help="layer name that may differ, every datatype")
    parser.add_argument("--output", help="the list, also printed")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    allowed = set(options.allow or CHANGE_LAYERS)

    try:
        names = layer_names(options.layer_props)
        before, before_top = read_top(options.before)
        after, after_top = read_top(options.after)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"mask_list: {error}")
        return 1
    if before_top.name != after_top.name:
        print(f"mask_list: top cells differ ({before_top.name}, {after_top.name})")
        return 1

    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    LAYOUTS.extend([(before, before_top), (after, after_top)])
    with multiprocessing.get_context("fork").Pool(options.threads) as pool:
        results = pool.map(compare_layer, sorted(keys), chunksize=1)

    rows = []
    faults = []
    for (layer, datatype), counts, xor_count, area in results:
        if xor_count == 0:
            continue
        name = names.get((layer, datatype), "unnamed")
        change = name.split(".")[0] in allowed
        rows.append((layer, datatype, name, counts[0], counts[1], xor_count, area, change))
        if not change:
            faults.append(f"{name} ({layer}/{datatype})")

    lines = [f"GDS layers that differ between {options.before} and {options.after}",
             "",
             f"{'layer':>5} {'type':>4}  {'name':<18} {'shapes before':>13} {'shapes after':>12} "
             f"{'XOR shapes':>10} {'XOR area um2':>13}  verdict"]
    for layer, datatype, name, count_before, count_after, xor_count, area, change in rows:
        lines.append(f"{layer:>5} {datatype:>4}  {name:<18} {count_before:>13} {count_after:>12} "
                     f"{xor_count:>10} {area:>13.3f}  {'metal change' if change else 'BASE LAYER'}")
    if not rows:
        lines.append("  (none)")
    lines.append("")
    if faults:
        lines.append(f"FAIL: base layers differ: {', '.join(faults)}")
    elif not rows:
        lines.append("FAIL: no layer differs, so the change is not in the second GDS")
    else:
        lines.append(f"PASS: only {', '.join(sorted({row[2].split('.')[0] for row in rows}))} differ")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.output:
        with open(options.output, "w") as handle:
            handle.write(text)
    return 1 if faults or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
