#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_supply_moved.py    DEF with one supply stripe moved
# -----------------------------------------------------------------------------

# Copies a DEF and moves the first two-point stripe of the first supply net
# by 1.6 um across its run. Every other line stays as it was, so
# the supply comparison must fail on that shape alone.

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()

stripe = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ \d+ \+ SHAPE STRIPE )\( (\d+) (\d+) \) \( (\d+) (\d+) \)(.*)$", re.S)
inside = False
moved = None
for index, line in enumerate(lines):
    if line.startswith("SPECIALNETS"):
        inside = True
    elif line.startswith("END SPECIALNETS"):
        break
    elif inside:
        match = stripe.match(line)
        if match:
            head, x1, y1, x2, y2, tail = match.groups()
            if y1 == y2:
                y1 = y2 = str(int(y1) + 1600)
            else:
                x1 = x2 = str(int(x1) + 1600)
            lines[index] = f"{head}( {x1} {y1} ) ( {x2} {y2} ){tail}"
            moved = index + 1
            break
if moved is None:
    sys.exit(f"def_supply_moved: {source} has no supply stripe to move")

with open(target, "w") as handle:
    handle.writelines(lines)
print(f"def_supply_moved: stripe of line {moved} moved by 1.6 um in {target}")
