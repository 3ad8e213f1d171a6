#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_patch_full.py    patch that overloads one net of the layout
# -----------------------------------------------------------------------------

# Copies a metal-only patch and adds eight inverters of the patch's own
# inverter master, all reading the first layout net that a gate of the patch
# reads as its only choice. That net already drives at least one load, so it
# would end over the fanout limit of eight, while the layout holds spare
# inverters enough. The count must stop on the room, not on the kinds.

import json
import sys

EXTRA = 8

source, target = sys.argv[1:3]
with open(source) as handle:
    patch = json.load(handle)

logic = [cell for cell in patch["cells_add"] if cell["role"] == "logic"]
inverter = next((cell["master"] for cell in logic if "_inv_" in cell["master"]), None)
if inverter is None:
    sys.exit(f"metal_patch_full: {source} adds no inverter to copy")
single = [ref for cell in logic for ref in cell["pins"].values() if len(ref.get("base", [])) == 1]
if not single:
    sys.exit(f"metal_patch_full: {source} reads no layout net as its only choice")

for index in range(EXTRA):
    net = f"metal_full_n{index}"
    patch["nets_new"].append(net)
    patch["cells_add"].append({"name": f"metal_full_g{index}", "master": inverter, "role": "logic",
                               "pins": {"A": single[0], "Y": {"new": net}}})

with open(target, "w") as handle:
    json.dump(patch, handle, indent=1)
print(f"metal_patch_full: {EXTRA} more {inverter} cells on {single[0]['base'][0]} in {target}")
