#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_base_layer.py    copy of a GDS with one shape on Activ
# -----------------------------------------------------------------------------

# A 2 x 2 um Activ square at the middle of the top cell. The mask list must
# fail on the copy, since Activ is a base layer.

import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

source, target, properties = sys.argv[1:4]
layer = None
for item in ElementTree.parse(properties).getroot().iter("properties"):
    match = re.fullmatch(r"(\d+)/(\d+)", (item.findtext("source") or "").strip())
    if item.findtext("name") == "Activ.drawing" and match:
        layer = (int(match.group(1)), int(match.group(2)))
if layer is None:
    sys.exit(f"gds_base_layer: {properties} names no Activ.drawing layer")

layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
middle = top.bbox().center()
half = int(1 / layout.dbu)
top.shapes(layout.layer(*layer)).insert(kdb.Box(middle.x - half, middle.y - half, middle.x + half, middle.y + half))
layout.write(target)
