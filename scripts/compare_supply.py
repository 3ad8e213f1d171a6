#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_supply.py    supply wiring of two DEF files, shape by shape
# -----------------------------------------------------------------------------

# The supply nets are those with USE POWER or USE GROUND in SPECIALNETS.
# Their connections, attributes and every wiring segment must match exactly,
# as must the definitions of the vias that the segments name.

import argparse
import collections
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
SEGMENT_OPTIONS = {"SHAPE", "STYLE", "MASK", "RECT", "POLYGON", "VIA"}


class DefError(Exception):
    pass


# =============================================================================
# Reading
# =============================================================================

def statements(lines, start, end):
    """Statements between a section's start and end, split at semicolons"""
    text = []
    inside = False
    for line in lines:
        stripped = line.strip()
        if not inside and re.match(start, stripped):
            inside = True
            continue
        if inside and re.match(end, stripped):
            break
        if inside:
            text.append(stripped)
    else:
        if inside:
            raise DefError(f"section {start} has no end")
        return None
    return [part.split() for part in " ".join(text).split(";") if part.strip()]


def parse_net(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"special net statement not understood: {' '.join(tokens[:8])}")
    name = tokens[1]
    connections = []
    attributes = []
    segments = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    current = None
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "+" and following in WIRING:
            current = [following]
            segments.append(current)
            index += 2
        elif token == "NEW" and current is not None:
            current = []
            segments.append(current)
            index += 1
        elif token == "+" and following in SEGMENT_OPTIONS and current is not None:
            current.extend([token, following])
            index += 2
        elif token == "+":
            current = None
            attribute = [following]
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                attribute.append(tokens[index])
                index += 1
            attributes.append(" ".join(attribute))
        elif current is not None:
            current.append(token)
            index += 1
        else:
            raise DefError(f"token {token} of special net {name} not understood")
    return name, {
        "connections": sorted(connections),
        "attributes": sorted(attributes),
        "segments": collections.Counter(" ".join(segment) for segment in segments),
    }


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    nets = statements(lines, r"^SPECIALNETS\s+\d+", r"^END\s+SPECIALNETS")
    if nets is None:
        raise DefError(f"{path} has no SPECIALNETS section")
    supplies = {}
    for tokens in nets:
        name, net = parse_net(tokens)
        if any(attribute in ("USE POWER", "USE GROUND") for attribute in net["attributes"]):
            supplies[name] = net
    if not supplies:
        raise DefError(f"{path} has no special net of USE POWER or GROUND")
    for name, net in supplies.items():
        if not net["segments"]:
            raise DefError(f"supply net {name} of {path} has no wiring")
    vias = {}
    via_statements = statements(lines, r"^VIAS\s+\d+", r"^END\s+VIAS") or []
    for tokens in via_statements:
        if len(tokens) < 2 or tokens[0] != "-":
            raise DefError(f"via statement of {path} not understood: {' '.join(tokens[:8])}")
        vias[tokens[1]] = " ".join(tokens[2:])
    units = [line.split() for line in lines[:200] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        raise DefError(f"{path} gives no UNITS DISTANCE MICRONS")
    return {"supplies": supplies, "vias": vias, "units": units[0][3]}


# =============================================================================
# Comparison
# =============================================================================

def compare(base, changed):
    faults = []
    if base["units"] != changed["units"]:
        faults.append(f"units differ: {base['units']} against {changed['units']}")
    for name in sorted(set(base["supplies"]) | set(changed["supplies"])):
        if name not in changed["supplies"]:
            faults.append(f"{name}: missing from the changed DEF")
            continue
        if name not in base["supplies"]:
            faults.append(f"{name}: not a supply net of the base DEF")
            continue
        old, new = base["supplies"][name], changed["supplies"][name]
        for field in ("connections", "attributes"):
            if old[field] != new[field]:
                faults.append(f"{name}: {field} differ")
        lost = old["segments"] - new["segments"]
        added = new["segments"] - old["segments"]
        for segment, count in sorted(lost.items())[:5]:
            faults.append(f"{name}: shape lost ({count}x): {segment}")
        for segment, count in sorted(added.items())[:5]:
            faults.append(f"{name}: shape added ({count}x): {segment}")
        if len(lost) + len(added) > 10:
            faults.append(f"{name}: {sum(lost.values())} shapes lost and {sum(added.values())} added in all")
        used = {token for segment in old["segments"] for token in segment.split() if token in base["vias"]}
        for via in sorted(used):
            if changed["vias"].get(via) != base["vias"][via]:
                faults.append(f"{name}: via {via} is defined otherwise or missing")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the supply wiring of two DEF files")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    try:
        base = read_def(arguments.base)
        changed = read_def(arguments.changed)
    except DefError as error:
        print(f"FAULT: {error}")
        return 1
    faults = compare(base, changed)

    lines = [f"{'net':<8} {'segments':>9} {'changed':>9}"]
    for name, net in sorted(base["supplies"].items()):
        new = changed["supplies"].get(name)
        lines.append(f"{name:<8} {sum(net['segments'].values()):>9} "
                     f"{sum(new['segments'].values()) if new else 0:>9}")
    lines += [f"FAULT: {fault}" for fault in faults]
    lines.append("supply wiring differs" if faults else "supply wiring equal, shape by shape")
    report = "\n".join(lines)
    print(report)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(report + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
