#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_bounds.py    ECO goals against the size of the change
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib


def delta_of(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*resynthesized delta\s+(\d+) cells\s*$", line)
            if match:
                return int(match.group(1))
    raise SystemExit(f"eco-bounds: {path} gives no resynthesized delta")


def main():
    parser = argparse.ArgumentParser(description="Checks the ECO configuration's bounds against the netlist patch.")
    parser.add_argument("--config", required=True, help="sign-off configuration of the ECO")
    parser.add_argument("--delta", required=True, help="report of the patch against the 1.0 synthesized netlist")
    parser.add_argument("--patch", required=True, help="patch.json against the routed 1.0 netlist")
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    with open(arguments.patch) as handle:
        patch = json.load(handle)
    delta = delta_of(arguments.delta)

    goals = {goal["figure"]: goal for goal in config.get("goal", [])}
    faults = []

    # Cells added: twice the synthesized size of the change
    added = goals.get("cells_added", {}).get("max")
    if added != 2 * delta:
        faults.append(f"cells_added is bounded by {added}, not twice the resynthesized delta of {delta}")

    # Removed cells: exactly the dead 1.0 logic of the patch
    removed = sorted(patch["cells_remove"])
    excepted = sorted(config.get("frozen", {}).get("except", []))
    if removed != excepted:
        faults.append(f"frozen.except lists {len(excepted)} cells, the patch removes {len(removed)}: "
                      f"{sorted(set(removed) ^ set(excepted))}")
    if goals.get("cells_removed", {}).get("max") != len(removed):
        faults.append(f"cells_removed is bounded by {goals.get('cells_removed', {}).get('max')}, "
                      f"the patch removes {len(removed)}")

    if goals.get("cells_moved", {}).get("max") != 0:
        faults.append("cells_moved is not bounded by 0")

    print(f"eco-bounds: resynthesized delta {delta} cells, cells_added at most {added}, "
          f"{len(removed)} dead cells removed")
    for fault in faults:
        print(f"FAULT: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
