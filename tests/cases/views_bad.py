#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_bad.py    faulty copies of the hand-off views
# -----------------------------------------------------------------------------

# views_bad.py KIND SOURCE TARGET [LAYER_MAP] writes a copy of SOURCE with one
# fault:
#   lef_pin          the abstract without the pin tx_valid[3]
#   lef_size         the abstract 10 um narrower than the die
#   lef_supply       the abstract with VDD on Metal5 instead of TopMetal1
#   lef_obstruction  the abstract with TopMetal1 closed over the die
#   lef_order        the abstract with cap_data[0] and cap_data[1] swapped
#   lef_layer        the abstract with cap_data[5] on Metal3
#   gds_supply       the GDS with a TopMetal1 square between the straps
#   gds_macro        the GDS with the SRAM cell emptied
#   netlist_cell     the logical netlist without its first tie cell
#   spef_edit        a SPEF with the first net's capacitance doubled
#   lib_direction    a Liberty view with tx_valid[3] as an input
#   lib_corner       a slow Liberty view named as the TARGET corner's
#   lib_arcs         a Liberty view without its first timing group
#   sdc_source       flat constraints that source the sign-off helper
#   sdc_budget       flat constraints with the capture bus at 3.0 ns
#   sdc_reason       flat constraints without the reason for rst_n's bound
#   activity_pin     the sign-off activity without its first pin

import pathlib
import re
import sys

kind, source, target = sys.argv[1:4]


def replace_once(pattern, replacement, text, flags=0):
    edited, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"{kind}: no match for {pattern} in {source}")
    return edited


def rect_of(text, pin):
    match = re.search(rf"\n  PIN {re.escape(pin)}\n.*?RECT\s+([-\d.\s]+);.*?\n  END {re.escape(pin)}", text, re.S)
    if match is None:
        sys.exit(f"{kind}: {source} has no pin {pin}")
    return match


def edit_gds():
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    if kind == "gds_supply":
        numbers = [int(line.split()[2]) for line in open(sys.argv[4])
                   if line.split()[:2] == ["TopMetal1", "NET,SPNET,PIN,LEFPIN,VIA"]]
        if not numbers:
            sys.exit(f"{kind}: the layer map names no TopMetal1 layer")
        layer = layout.layer(numbers[0], 0)
        top.shapes(layer).insert(kdb.DBox(500, 500, 510, 510).to_itype(layout.dbu))
    else:
        macro = layout.cell("RM_IHPSG13_1P_512x64_c2_bm_bist")
        if macro is None:
            sys.exit(f"{kind}: {source} has no SRAM cell")
        macro.prune_subcells()
        macro.clear_shapes()
    layout.write(target)


if kind.startswith("gds_"):
    edit_gds()
    sys.exit(0)

text = pathlib.Path(source).read_text()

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
elif kind == "lef_obstruction":
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    text = replace_once(r"\n  OBS\n", f"\n  OBS\n    LAYER TopMetal1 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n",
                        text)
elif kind == "lef_order":
    first, second = rect_of(text, "cap_data[0]"), rect_of(text, "cap_data[1]")
    a, b = first.group(1), second.group(1)
    spans = sorted([(first.start(1), first.end(1), b), (second.start(1), second.end(1), a)], reverse=True)
    for start, end, value in spans:
        text = text[:start] + value + text[end:]
elif kind == "lef_layer":
    pin = rect_of(text, "cap_data[5]")
    moved = pin.group(0).replace("LAYER Metal4 ;", "LAYER Metal3 ;")
    if moved == pin.group(0):
        sys.exit(f"{kind}: cap_data[5] is not on Metal4")
    text = text[:pin.start()] + moved + text[pin.end():]
elif kind == "netlist_cell":
    text = replace_once(r"\n\s*sg13g2_tie(hi|lo) \S+ \(.*?\);", "", text, re.S)
elif kind == "spef_edit":
    net = re.search(r"\n\*D_NET (\S+) ([\d.eE+-]+)", text)
    if net is None:
        sys.exit(f"{kind}: {source} has no D_NET")
    text = text[:net.start(2)] + f"{2 * float(net.group(2)):g}" + text[net.end(2):]
elif kind == "lib_direction":
    text = replace_once(r'(pin\("tx_valid\[3\]"\) \{\s*direction :) output', r"\1 input", text)
elif kind == "lib_corner":
    library = pathlib.Path(target).stem
    text = replace_once(r"library \(\S+\)", f"library ({library})", text)
elif kind == "lib_arcs":
    start = text.find("timing() {")
    if start < 0:
        sys.exit(f"{kind}: {source} has no timing group")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    text = text[:start] + text[end + 1:]
elif kind == "sdc_source":
    text = replace_once(r"\n# =+\n# Clocks\n", "\nsource /opt/signoff/sdc.tcl\n\\g<0>", text)
elif kind == "sdc_budget":
    # The writer may break the line between -max and its value
    text = replace_once(r"(set_input_delay -clock clk .*?-max(?: \\\n\s*| ))3\.3 ", r"\g<1>3.0 ", text, re.S)
elif kind == "sdc_reason":
    text = replace_once(r"\n(#[^\n]*\n)+(?=set_max_delay [0-9.]+ -ignore_clock_latency -from \[get_ports \{rst_n\}\])",
                        "\n", text)
elif kind == "activity_pin":
    text = replace_once(r'\nset "::so::activity\([^)]*\.[^)]*\)" [^\n]*', "", text)
else:
    sys.exit(f"unknown kind {kind}")

pathlib.Path(target).write_text(text)
