#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_rc.py    wire figures per routing layer from sign-off's extraction
# -----------------------------------------------------------------------------

"""Fits resistance and capacitance per um of each routing layer to the nets
of a routed DEF and the SPEF that sign-off extracted from it, and writes them
as layer figures for the layout flow."""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def fail(text):
    sys.exit(f"layer_rc: {text}")


# =============================================================================
# Routed wires
# =============================================================================

def read_def(path):
    """Length in um on each layer and vias by cut layer, for every routed net,
    and the names of the nets on a clock tree."""
    units = None
    nets = {}
    clocks = set()
    name = None
    in_nets = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                nets[name] = {"length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(VIAS, 0)}
            if name is None:
                continue
            if "+ USE CLOCK" in stripped:
                clocks.add(name)
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(Metal\d)\s+(.*)", stripped)
            if not match:
                continue
            layer, rest = match.groups()
            points = point.findall(rest)
            if len(points) >= 2 and "RECT" not in rest:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                length = abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                if layer in nets[name]["length"]:
                    nets[name]["length"][layer] += length
            via = re.search(r"\)\s+(Via\d)\w*", rest)
            if via and via.group(1) in nets[name]["vias"]:
                nets[name]["vias"][via.group(1)] += 1
    if units is None or not nets:
        fail(f"no units or no nets in {path}")
    for net in nets.values():
        for layer in LAYERS:
            net["length"][layer] /= units
    return nets, clocks


# =============================================================================
# Extracted nets
# =============================================================================

def read_spef(path):
    """Total capacitance in pF and summed resistance in ohm of every net."""
    names = {}
    totals = {}
    scale = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                if line.split()[2].upper() != "OHM" or float(line.split()[1]) != 1.0:
                    fail(f"unexpected resistance unit: {line.strip()}")
            elif section == "map" or line.startswith("*NAME_MAP"):
                section = "map"
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                elif line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key)
                totals[net] = [float(total) * scale, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                totals[net][1] += float(line.split()[3])
    if scale is None or not totals:
        fail(f"no capacitance unit or no nets in {path}")
    return totals


# =============================================================================
# Fit
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--via-resistance", type=float, required=True, help="ohm a cut on Via1 to Via4")
    parser.add_argument("--minimum-length", type=float, default=50.0)
    parser.add_argument("--output", required=True)
    parser.add_argument("--source", default="", help="what the figures were fitted to, for the header")
    arguments = parser.parse_args()

    nets, clocks = read_def(arguments.def_file)
    totals = read_spef(arguments.spef)

    rows = []
    capacitances = []
    resistances = []
    missing = 0
    for name, net in nets.items():
        lengths = [net["length"][layer] for layer in LAYERS]
        if sum(lengths) < arguments.minimum_length:
            continue
        if name not in totals:
            missing += 1
            continue
        capacitance, resistance = totals[name]
        rows.append(lengths)
        capacitances.append(capacitance)
        resistances.append(resistance - arguments.via_resistance * sum(net["vias"].values()))
    if missing:
        fail(f"{missing} routed nets of {arguments.def_file} are not in {arguments.spef}")
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets of {arguments.minimum_length:.0f} um or more to fit")

    lengths = numpy.array(rows)
    per_um_capacitance, *_ = numpy.linalg.lstsq(lengths, numpy.array(capacitances), rcond=None)
    per_um_resistance, *_ = numpy.linalg.lstsq(lengths, numpy.array(resistances), rcond=None)
    if (per_um_capacitance <= 0).any() or (per_um_resistance <= 0).any():
        fail(f"a fitted figure is not positive: C {per_um_capacitance}, R {per_um_resistance}")

    fitted = lengths @ per_um_capacitance
    spread = numpy.median(numpy.abs(fitted / numpy.array(capacitances) - 1))
    usage = lengths.sum(axis=0) / lengths.sum()
    clock_rows = numpy.array([[nets[name]["length"][layer] for layer in LAYERS] for name in clocks
                              if name in nets and sum(nets[name]["length"].values()) > 0])
    clock_usage = clock_rows.sum(axis=0) / clock_rows.sum() if len(clock_rows) else usage

    print(f"{len(rows)} nets of {arguments.minimum_length:.0f} um or more, median capacitance error "
          f"{100 * spread:.1f} %")
    print(f"{'Layer':8} {'ohm/um':>8} {'fF/um':>8} {'share':>7} {'clock':>7}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {per_um_resistance[index]:8.4f} {1000 * per_um_capacitance[index]:8.4f} "
              f"{100 * usage[index]:6.1f}% {100 * clock_usage[index]:6.1f}%")

    signal_r = float(usage @ per_um_resistance)
    signal_c = float(usage @ per_um_capacitance)
    clock_r = float(clock_usage @ per_um_resistance)
    clock_c = float(clock_usage @ per_um_capacitance)
    with open(arguments.output, "w") as handle:
        handle.write("# Generated by scripts/layer_rc.py (make lpb-layer-rc); do not edit\n")
        if arguments.source:
            handle.write(f"# Fitted to {arguments.source}\n")
        handle.write(f"# {len(rows)} nets, median capacitance error {100 * spread:.1f} %\n")
        handle.write("# Resistance in kohm/um and capacitance in pF/um, the Liberty units. The\n")
        handle.write("# platform's figures stand for the layers and cuts not fitted.\n\n")
        handle.write("source $::env(PLATFORM_DIR)/setRC.tcl\n\n")
        for index, layer in enumerate(LAYERS):
            handle.write(f"set_layer_rc -layer {layer} -resistance {per_um_resistance[index] / 1000:.5E} "
                         f"-capacitance {per_um_capacitance[index]:.5E}\n")
        handle.write(f"set_wire_rc -signal -resistance {signal_r / 1000:.5E} -capacitance {signal_c:.5E}\n")
        handle.write(f"set_wire_rc -clock -resistance {clock_r / 1000:.5E} -capacitance {clock_c:.5E}\n\n")
        for via in VIAS:
            handle.write(f"set_layer_rc -via {via} -resistance {arguments.via_resistance / 1000:.1E}\n")


if __name__ == "__main__":
    main()
