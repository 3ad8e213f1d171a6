#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_table_bad.py    power tables with a planted fault
# -----------------------------------------------------------------------------

# Writes two copies of a sign-off instance table into a folder:
# unknown_cell.tsv gains one instance of a cell that no Liberty file or
# netlist holds, and column_removed.tsv loses its leakage_w column.

import os
import sys

source, folder = sys.argv[1:3]
with open(source) as handle:
    lines = handle.read().splitlines()
header = lines[0].split("\t")
if "leakage_w" not in header or len(lines) < 2:
    sys.exit(f"power_table_bad: {source} is not an instance table with a leakage_w column")
os.makedirs(folder, exist_ok=True)

# Unknown cell
row = dict(zip(header, lines[1].split("\t")))
row.update(instance="planted_cell_0", cell="sg13g2_planted_1", internal_w="1e-4", switching_w="1e-4",
           leakage_w="1e-9", total_w="2.00001e-4")
with open(os.path.join(folder, "unknown_cell.tsv"), "w") as handle:
    handle.write("\n".join(lines + ["\t".join(row[column] for column in header)]) + "\n")

# Column removed
drop = header.index("leakage_w")
with open(os.path.join(folder, "column_removed.tsv"), "w") as handle:
    for line in lines:
        fields = line.split("\t")
        handle.write("\t".join(fields[:drop] + fields[drop + 1:]) + "\n")
