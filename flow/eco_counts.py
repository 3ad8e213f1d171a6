#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_counts.py    ECO layout counted against its start DEF
# -----------------------------------------------------------------------------

"""Count the cells and nets that the ECO changed, from the two final DEFs.

The release names of the start and the result, such as 1.1 or "1.2 base",
label the counts. Exits 1 if a cell of the start other than fill moved, or a
DEF cannot be read.
"""

import argparse
import re
import sys

KINDS = [
    ("scan flops", r"sg13g2_sdf"),
    ("clock gates", r"sg13g2_.*lgcp"),
    ("ties", r"sg13g2_tie"),
    ("delay cells", r"sg13g2_dlygate"),
    ("buffers and inverters", r"sg13g2_(buf|inv)_"),
    ("antenna diodes", r"sg13g2_antenna"),
    ("fill", r"sg13g2_(fill|decap)"),
    ("logic", r"sg13g2_"),
]


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    return "other"


def statements(lines, section):
    """Statements of a DEF section, each joined into one string."""
    inside = False
    current = []
    for line in lines:
        text = line.strip()
        if not inside:
            inside = text.startswith(section + " ")
            continue
        if text.startswith("END " + section):
            return
        current.append(text)
        if text.endswith(";"):
            yield " ".join(current)
            current = []
    raise ValueError(f"no END {section}")


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    cells = {}
    for statement in statements(lines, "COMPONENTS"):
        fields = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if fields[0] != "-" or not place:
            raise ValueError(f"unplaced or unread component: {statement[:80]}")
        cells[fields[1]] = (fields[2], place.group(2), place.group(3), place.group(4))
    nets = {}
    for statement in statements(lines, "NETS"):
        name = statement.split()[1]
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])))
        wiring = statement.find("+ ROUTED")
        nets[name] = (pins, statement[wiring:] if wiring >= 0 else "")
    if not cells or not nets:
        raise ValueError("no components or no nets")
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, metavar="NAME", help="release of the start layout")
    parser.add_argument("--result", required=True, metavar="NAME", help="release of the ECO layout")
    parser.add_argument("base_path", metavar="BASE.def")
    parser.add_argument("eco_path", metavar="ECO.def")
    parser.add_argument("output", metavar="COUNTS.txt")
    arguments = parser.parse_args()
    start = arguments.start
    base_path, eco_path, output = arguments.base_path, arguments.eco_path, arguments.output
    try:
        base_cells, base_nets = read_def(base_path)
        eco_cells, eco_nets = read_def(eco_path)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_counts: {error}")

    added = {}
    for name in eco_cells.keys() - base_cells.keys():
        kind = kind_of(eco_cells[name][0])
        added[kind] = added.get(kind, 0) + 1

    removed = []
    fill_removed = 0
    moved = []
    resized = []
    for name, (master, x, y, orient) in base_cells.items():
        fill = kind_of(master) == "fill"
        if name not in eco_cells:
            if fill:
                fill_removed += 1
            else:
                removed.append(name)
            continue
        eco_master, eco_x, eco_y, eco_orient = eco_cells[name]
        if fill and (master, x, y, orient) != eco_cells[name]:
            fill_removed += 1
            added["fill"] = added.get("fill", 0) + 1
        elif (x, y, orient) != (eco_x, eco_y, eco_orient):
            moved.append(name)
        elif master != eco_master:
            resized.append(name)

    nets_added = eco_nets.keys() - base_nets.keys()
    nets_removed = base_nets.keys() - eco_nets.keys()
    common = eco_nets.keys() & base_nets.keys()
    reconnected = [name for name in common if eco_nets[name][0] != base_nets[name][0]]
    rerouted = [name for name in common if eco_nets[name][1] != base_nets[name][1]]
    routed_new = [name for name in nets_added if eco_nets[name][1]]
    neighbours = [name for name in rerouted if name not in reconnected]

    rows = [("cells added", sum(count for kind, count in added.items() if kind != "fill"))]
    rows += [(f"  {kind}", added[kind]) for kind, _ in KINDS if kind in added and kind != "fill"]
    rows += [
        (f"{start} cells moved", len(moved)),
        (f"{start} cells resized", len(resized)),
        (f"{start} cells removed", len(removed)),
        ("fill cells removed", fill_removed),
        ("fill cells added", added.get("fill", 0)),
        ("nets added", len(nets_added)),
        ("nets removed", len(nets_removed)),
        (f"{start} nets with changed pins", len(reconnected)),
        ("nets rerouted", len(rerouted) + len(routed_new)),
        ("  new nets", len(routed_new)),
        (f"  {start} nets with changed pins", len(rerouted) - len(neighbours)),
        (f"  {start} nets moved aside", len(neighbours)),
    ]
    width = max(28, max(len(label) for label, _ in rows))
    text = f"release {arguments.result} against release {start}\n"
    text += "".join(f"{label:<{width}} {value:>6}\n" for label, value in rows)
    for title, names in (("removed", removed), ("moved", moved), ("resized", resized),
                         ("moved aside", neighbours)):
        text += "".join(f"{title}: {name}\n" for name in sorted(names))
    with open(output, "w") as handle:
        handle.write(text)
    print(text, end="")
    if moved:
        sys.exit(f"eco_counts: {len(moved)} {start} cells moved, such as {moved[0]}")


if __name__ == "__main__":
    main()
