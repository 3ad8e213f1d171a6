#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_patch.py    ECO patch from JSON to Tcl
# -----------------------------------------------------------------------------

"""Check a netlist patch and write it as Tcl lists for the layout ECO steps.

Usage: eco_patch.py PATCH.json OUTPUT.tcl
"""

import json
import sys

TOP_KEYS = {"base", "patched", "endpoints_changed", "nets_new", "cells_add", "pins_reconnect", "cells_remove"}
CELL_KEYS = {"name", "master", "role", "domain", "clock_from", "pins"}
ROLES = {"logic", "register", "clock_gate"}
DOMAINS = {"clk", "hclk"}


class PatchError(Exception):
    pass


def word(text, where):
    """A name as one braced Tcl word; names never hold braces, backslashes or blanks."""
    if not isinstance(text, str) or not text:
        raise PatchError(f"{where}: expected a name, got {text!r}")
    if any(character in text for character in "{}\\ \t\n\"") or text.endswith(" "):
        raise PatchError(f"{where}: name {text!r} holds a brace, backslash, quote or blank")
    return "{" + text + "}"


def reference(ref, nets_new, where):
    if not isinstance(ref, dict) or len(ref) != 1:
        raise PatchError(f"{where}: a reference has exactly one of new, base or const")
    (kind, value), = ref.items()
    if kind == "new":
        if value not in nets_new:
            raise PatchError(f"{where}: net {value!r} is not in nets_new")
        return "{new " + word(value, where) + "}"
    if kind == "base":
        if not isinstance(value, list) or not value:
            raise PatchError(f"{where}: base takes a list of one or more nets")
        return "{base {" + " ".join(word(net, where) for net in value) + "}}"
    if kind == "const":
        if value not in (0, 1) or isinstance(value, bool):
            raise PatchError(f"{where}: const is 0 or 1, not {value!r}")
        return "{const " + str(value) + "}"
    raise PatchError(f"{where}: unknown reference kind {kind!r}")


def convert(patch):
    if not isinstance(patch, dict):
        raise PatchError("the patch is not a JSON object")
    missing = TOP_KEYS - patch.keys()
    unknown = patch.keys() - TOP_KEYS
    if missing or unknown:
        raise PatchError(f"keys missing: {sorted(missing)}, unknown: {sorted(unknown)}")

    nets_new = patch["nets_new"]
    if len(set(nets_new)) != len(nets_new):
        raise PatchError("nets_new names a net twice")
    used = set()

    cells = []
    names = set()
    for index, cell in enumerate(patch["cells_add"]):
        where = f"cells_add[{index}]"
        if not isinstance(cell, dict) or cell.keys() - CELL_KEYS:
            raise PatchError(f"{where}: unknown keys {sorted(set(cell) - CELL_KEYS)}")
        for key in ("name", "master", "role", "pins"):
            if key not in cell:
                raise PatchError(f"{where}: no {key}")
        name = cell["name"]
        if name in names:
            raise PatchError(f"{where}: {name} is added twice")
        names.add(name)
        role = cell["role"]
        if role not in ROLES:
            raise PatchError(f"{where}: role {role!r} is not one of {sorted(ROLES)}")
        clocked = role != "logic"
        if clocked and (cell.get("domain") not in DOMAINS or "clock_from" not in cell):
            raise PatchError(f"{where}: a {role} needs a domain (clk or hclk) and clock_from")
        if not clocked and ("domain" in cell or "clock_from" in cell):
            raise PatchError(f"{where}: a logic cell has no domain or clock_from")
        if not isinstance(cell["pins"], dict) or not cell["pins"]:
            raise PatchError(f"{where}: pins must map pin names to references")
        if clocked and "CLK" in cell["pins"]:
            raise PatchError(f"{where}: the clock pin comes from clock_from, not from pins")
        pins = []
        for pin, ref in sorted(cell["pins"].items()):
            pins.append(word(pin, where) + " " + reference(ref, nets_new, f"{where}.{pin}"))
            if "new" in ref:
                used.add(ref["new"])
        fields = [
            "name " + word(name, where),
            "master " + word(cell["master"], where),
            "role " + role,
            "domain " + (cell["domain"] if clocked else "{}"),
            "clock_from " + (word(cell["clock_from"], where) if clocked else "{}"),
            "pins {" + " ".join(pins) + "}",
        ]
        cells.append("  {" + " ".join(fields) + "}")

    reconnects = []
    for index, change in enumerate(patch["pins_reconnect"]):
        where = f"pins_reconnect[{index}]"
        if not isinstance(change, dict) or set(change) != {"inst", "pin", "to"}:
            raise PatchError(f"{where}: expected exactly inst, pin and to")
        if "new" in change["to"]:
            used.add(change["to"]["new"])
        reconnects.append("  {inst " + word(change["inst"], where) + " pin " + word(change["pin"], where)
                          + " to " + reference(change["to"], nets_new, where) + "}")

    removes = [word(name, f"cells_remove[{index}]") for index, name in enumerate(patch["cells_remove"])]
    if set(patch["cells_remove"]) & names:
        raise PatchError("a cell is both added and removed")
    unused = set(nets_new) - used
    if unused:
        raise PatchError(f"nets_new lists nets that no pin uses: {sorted(unused)}")

    lines = [
        "set patch_nets_new {" + " ".join(word(net, "nets_new") for net in nets_new) + "}",
        "set patch_cells {", *cells, "}",
        "set patch_reconnects {", *reconnects, "}",
        "set patch_removes {" + " ".join(removes) + "}",
    ]
    return "\n".join(lines) + "\n", len(cells)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    source, target = sys.argv[1:]
    try:
        with open(source) as handle:
            text, count = convert(json.load(handle))
    except (OSError, ValueError, PatchError) as error:
        sys.exit(f"eco_patch: {source}: {error}")
    with open(target, "w") as handle:
        handle.write(f"# Written by flow/eco_patch.py from {source}\n")
        handle.write(text)
    print(f"eco_patch: {count} cells to add, written to {target}")


if __name__ == "__main__":
    main()
