#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_bad.py    faulty copies of the hand-off views
# -----------------------------------------------------------------------------

# views_bad.py KIND SOURCE TARGET writes a copy of SOURCE with one fault:
#   lef_pin        the abstract without the pin tx_valid[3]
#   lef_size       the abstract 10 um narrower than the die
#   lef_supply     the abstract with VDD on Metal5 instead of TopMetal1
#   lib_direction  a Liberty view with tx_valid[3] as an input
#   lib_corner     a slow Liberty view named as the TARGET corner's

import pathlib
import re
import sys

kind, source, target = sys.argv[1:4]
text = pathlib.Path(source).read_text()


def replace_once(pattern, replacement, text, flags=0):
    edited, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"{kind}: no match for {pattern} in {source}")
    return edited


if kind == "lef_pin":
    text = replace_once(r"\n  PIN tx_valid\[3\]\n.*?\n  END tx_valid\[3\]", "", text, re.S)
elif kind == "lef_size":
    size = re.search(r"SIZE ([\d.]+) BY", text)
    if size is None:
        sys.exit(f"{kind}: {source} has no SIZE")
    text = replace_once(r"SIZE [\d.]+ BY", f"SIZE {float(size.group(1)) - 10:.3f} BY", text)
elif kind == "lef_supply":
    pin = re.search(r"\n  PIN VDD\n.*?\n  END VDD", text, re.S)
    if pin is None:
        sys.exit(f"{kind}: {source} has no pin VDD")
    moved = pin.group(0).replace("LAYER TopMetal1 ;", "LAYER Metal5 ;")
    text = text[:pin.start()] + moved + text[pin.end():]
elif kind == "lib_direction":
    text = replace_once(r'(pin\("tx_valid\[3\]"\) \{\s*direction :) output', r"\1 input", text)
elif kind == "lib_corner":
    library = pathlib.Path(target).stem
    text = replace_once(r"library \(\S+\)", f"library ({library})", text)
else:
    sys.exit(f"unknown kind {kind}")

pathlib.Path(target).write_text(text)
