#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# metal_patch_short.py    patch that needs more spares than lie in reach
# -----------------------------------------------------------------------------

# Copies a metal-only patch and adds inverters of the patch's own inverter
# master, one on each net that the patch already reads, until it needs 100
# more than the patch did. No cluster layout holds that many spare
# inverters within reach of one patch, so the spare count must stop.

import json
import sys

EXTRA = 100

source, target = sys.argv[1:3]
with open(source) as handle:
    patch = json.load(handle)

masters = [cell["master"] for cell in patch["cells_add"] if cell["role"] == "logic"]
inverter = next((name for name in masters if "_inv_" in name), None)
if inverter is None:
    sys.exit(f"metal_patch_short: {source} adds no inverter to copy")
inputs = [ref for cell in patch["cells_add"] for pin, ref in cell["pins"].items() if "base" in ref]
if not inputs:
    sys.exit(f"metal_patch_short: {source} reads no net of the layout")

for index in range(EXTRA):
    net = f"metal_short_n{index}"
    patch["nets_new"].append(net)
    patch["cells_add"].append({"name": f"metal_short_g{index}", "master": inverter, "role": "logic",
                               "pins": {"A": inputs[index % len(inputs)], "Y": {"new": net}}})

with open(target, "w") as handle:
    json.dump(patch, handle, indent=1)
print(f"metal_patch_short: {EXTRA} more {inverter} cells in {target}")
