#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_netlist_spef.py    netlist and SPEF views against the final DEF
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def plain(name):
    return name.replace("\\", "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def section(text, name):
    match = re.search(rf"\n{name} \d+ ;\n(.*?)\nEND {name}\n", text, re.S)
    if match is None:
        sys.exit(f"the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M):
        components[plain(match.group(1))] = match.group(2)
    pins = {}
    for statement in section(text, "PINS").split(";\n"):
        match = re.search(r"- (\S+) \+ NET \S+", statement)
        if match:
            use = re.search(r"\+ USE (\w+)", statement)
            pins[plain(match.group(1))] = use.group(1) if use else "SIGNAL"
    nets = {}
    for statement in re.split(r"\n\s*- ", "\n" + section(text, "NETS")):
        if statement.strip():
            name = statement.split()[0]
            nets[plain(name)] = "ROUTED" in statement
    return components, pins, nets


def read_verilog(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    module, ports = header.group(1), [plain(port.strip()) for port in header.group(2).split(",")]
    buses = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*\[(\d+):(\d+)\]\s*(\S+)\s*;",
                                                   text, re.M):
        buses[plain(name)] = (int(high), int(low))
    bits = []
    for port in ports:
        if port in buses:
            high, low = buses[port]
            bits.extend(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            bits.append(port)
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master not in KEYWORDS:
            instances[plain(name)] = master
    return module, set(bits), instances


def lef_classes(paths):
    classes = {}
    for path in paths:
        for name, body in re.findall(r"\nMACRO\s+(\S+)\n(.*?)\nEND\s+\1", open(path).read(), re.S):
            match = re.search(r"\bCLASS\s+([^;]+);", body)
            classes[name] = " ".join(match.group(1).split()) if match else ""
    return classes


def read_spef(path):
    names = {}
    design = None
    nets = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET"):
                nets.append(line.split()[1])
            elif line.startswith("*") and line[1:2].isdigit() and len(line.split()) == 2 and not nets:
                key, name = line.split()
                names[key] = plain(name)
    return design, {names.get(net, plain(net)) for net in nets}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True, help="logical netlist")
    parser.add_argument("--physical-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the classes of physical cells")
    parser.add_argument("--ties", nargs="*", default=[], help="tie cells, which the logical netlist keeps")
    parser.add_argument("--spef", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    options = parser.parse_args()
    faults = []

    components, pins, nets = read_def(options.def_file)
    classes = lef_classes(options.lef)
    physical = {master for master, kind in classes.items()
                if kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")}
    ties = set(options.ties) | {master for master, kind in classes.items() if kind in ("CORE TIEHIGH", "CORE TIELOW")}
    signal_pins = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
    print(f"DEF: {len(components)} instances, {len(pins)} pins ({len(signal_pins)} signal), {len(nets)} nets")

    # =========================================================================
    # Netlists
    # =========================================================================

    logical = {name: master for name, master in components.items() if master not in physical}
    for label, path, expected, ports in (("physical", options.physical_netlist, components, set(pins)),
                                         ("logical", options.netlist, logical, signal_pins)):
        module, bits, instances = read_verilog(path)
        if module != options.design:
            faults.append(("netlist", f"{label} netlist holds module {module}, not {options.design}"))
        if bits != ports:
            faults.append(("netlist", f"{label} netlist ports differ from the DEF: "
                                      f"{sorted(bits ^ ports)[:5]}"))
        missing = sorted(set(expected) - set(instances))
        extra = sorted(set(instances) - set(expected))
        swapped = sorted(name for name in set(expected) & set(instances) if expected[name] != instances[name])
        if missing or extra or swapped:
            faults.append(("netlist", f"{label} netlist: {len(missing)} instances missing {missing[:3]}, "
                                      f"{len(extra)} extra {extra[:3]}, {len(swapped)} of another cell {swapped[:3]}"))
        kept_ties = sum(master in ties for master in instances.values())
        left_out = sum(master in physical for master in instances.values())
        print(f"{label:8s} netlist: {len(instances)} instances ({left_out} physical, {kept_ties} ties), "
              f"{len(bits)} port bits")
        if label == "logical" and left_out:
            faults.append(("netlist", f"logical netlist holds {left_out} fill, tap or antenna cells"))

    # =========================================================================
    # SPEF
    # =========================================================================

    report = json.load(open(f"{options.signoff}/report.json"))
    # An ECO's run also reads the start database of its frozen check, so only
    # the input at the final DEF's own path counts
    judged = [value for path, value in report["inputs"].items()
              if os.path.realpath(path) == os.path.realpath(options.def_file)]
    def_digest = sha256(options.def_file)
    if judged != [def_digest]:
        faults.append(("spef", "the sign-off run judged another DEF than the final one"))
    for item in options.spef:
        corner, path = item.split("=", 1)
        source = f"{options.signoff}/parasitics/{corner}.spef"
        same = sha256(path) == sha256(source)
        design, spef_nets = read_spef(path)
        unknown = sorted(spef_nets - set(nets))
        unextracted = sorted(name for name in set(nets) - spef_nets if nets[name])
        print(f"{corner:16s} SPEF: {len(spef_nets)} nets of {len(nets)}, "
              f"{'equal to' if same else 'DIFFERS from'} the sign-off's {corner}.spef")
        if not same:
            faults.append(("spef", f"{path} is not the sign-off extraction {source}"))
        if design != options.design:
            faults.append(("spef", f"{path} is of design {design}"))
        if unknown:
            faults.append(("spef", f"{path} names {len(unknown)} nets that the DEF lacks: {unknown[:3]}"))
        if unextracted:
            faults.append(("spef", f"{path} leaves out {len(unextracted)} routed nets: {unextracted[:3]}"))

    for kind, text in faults:
        print(f"FAULT {kind}: {text}")
    if faults:
        print(f"netlist and SPEF check: {len(faults)} faults")
        return 1
    print("netlist and SPEF check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
