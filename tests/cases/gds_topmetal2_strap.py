#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_topmetal2_strap.py    copy of a GDS with one TopMetal2 strap
# -----------------------------------------------------------------------------

# A 5 um strap, 200 um long, across the middle of the top cell. The TopMetal2
# check must fail on the copy.

import sys

import klayout.db as kdb

source, target, layer_map = sys.argv[1:4]
with open(layer_map) as lines:
    rows = [line.split() for line in lines]
layer = next(int(fields[2]) for fields in rows if len(fields) >= 4 and fields[0] == "TopMetal2")

layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
middle = top.bbox().center()
strap = kdb.Box(middle.x - int(2.5 / layout.dbu), middle.y - int(100 / layout.dbu),
                middle.x + int(2.5 / layout.dbu), middle.y + int(100 / layout.dbu))
top.shapes(layout.layer(layer, 0)).insert(strap)
layout.write(target)
