#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# port_skew_table.py    registers that set sign-off's port skew
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys

ITEM = re.compile(r"^port_skew/(\w+)/(\w+)/(\w+)$")
TEXT = re.compile(r"^([0-9.]+) ns \(at most ([0-9.]+)\), (\S+)/CLK at ([0-9.]+), mean ([0-9.]+); "
                  r"(\d+) of (\d+) port registers over$")


def fail(text):
    print(f"port skew table: {text}")
    sys.exit(1)


def read_items(path):
    try:
        with open(path) as channel:
            report = json.load(channel)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    try:
        items = report["checks"]["clocks"]["items"]
        figure = report["checks"]["clocks"]["figures"]["port_skew_ns"]["value"]
    except (KeyError, TypeError):
        fail(f"{path} has no clocks check with a port skew figure")
    rows = []
    for item in items:
        match = ITEM.match(item.get("name", ""))
        if not match:
            continue
        found = TEXT.match(item.get("text", ""))
        if not found:
            fail(f"unreadable port skew item {item['name']}: {item.get('text')}")
        mode, corner, clock = match.groups()
        skew, bar, register, arrival, mean, over, counted = found.groups()
        rows.append({"mode": mode, "corner": corner, "clock": clock, "skew": float(skew), "bar": float(bar),
                     "register": register, "arrival": arrival, "mean": mean,
                     "over": int(over), "counted": int(counted)})
    if not rows:
        fail(f"{path} holds no port skew item")
    return rows, figure


def read_ports(path):
    ports = {}
    try:
        with open(path) as channel:
            for line in channel:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    fail(f"unreadable line in {path}: {line.rstrip()}")
                ports[fields[0]] = (fields[1].split(), fields[2].split())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return ports


def bus_names(names):
    # tx_data[3] tx_data[4] -> tx_data[3,4], pins kept apart
    groups = {}
    for name in names:
        port, _, pin = name.partition(">")
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        base, bit = (match.group(1), match.group(2)) if match else (port, None)
        groups.setdefault((base, pin), []).append(bit)
    words = []
    for (base, pin), bits in groups.items():
        bits = [bit for bit in bits if bit is not None]
        name = f"{base}[{','.join(sorted(bits, key=int))}]" if bits else base
        words.append(f"{name} to {pin}" if pin else name)
    return ", ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off report.json")
    parser.add_argument("--registers", help="write the setting registers here, one a line")
    parser.add_argument("--ports", help="ports of each register, from register_ports.tcl")
    arguments = parser.parse_args()

    rows, figure = read_items(arguments.signoff)
    registers = sorted({row["register"] for row in rows})
    if arguments.registers:
        with open(arguments.registers, "w") as channel:
            channel.write("\n".join(registers) + "\n")
        print(f"port skew table: {len(registers)} setting registers written to {arguments.registers}")
        return

    ports = read_ports(arguments.ports) if arguments.ports else {}
    missing = [register for register in registers if arguments.ports and register not in ports]
    if missing:
        fail(f"no ports found for {', '.join(missing)}")

    print(f"Port skew by mode, corner and clock, from {arguments.signoff} (figure {figure:.4f} ns)")
    print(f"{'Mode':<6} {'Corner':<16} {'Clock':<5} {'Skew':>7} {'Arrival':>8} {'Mean':>7} {'Counted':>7}  Register")
    for row in rows:
        print(f"{row['mode']:<6} {row['corner']:<16} {row['clock']:<5} {row['skew']:7.4f} {row['arrival']:>8} "
              f"{row['mean']:>7} {row['counted']:7d}  {row['register']}")
    if ports:
        print("")
        print("Ports on each setting register's paths")
        for register in registers:
            inputs, outputs = ports[register]
            text = []
            if inputs:
                text.append(f"from {bus_names(inputs)}")
            if outputs:
                text.append(f"to {bus_names(outputs)}")
            print(f"  {register}: {'; '.join(text) if text else 'no port path found'}")
    largest = max(rows, key=lambda row: row["skew"])
    print(f"port skew: {largest['skew']:.4f} ns, {largest['register']} at {largest['arrival']} against "
          f"{largest['mean']} ({largest['mode']}, {largest['corner']}, {largest['clock']})")


if __name__ == "__main__":
    main()
