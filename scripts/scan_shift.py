#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py    scan chain trace and shift simulation
# -----------------------------------------------------------------------------

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import sim_check  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8


# =============================================================================
# Chain trace
# =============================================================================

def scan_loads(netlist, net):
    """SCD pins and output port bits reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.output_bits:
            found.append(("port", current, inverted))
        for instance, pin in netlist.loads.get(current, []):
            if instance == "assign":
                pending.append((pin, inverted))
            elif gate_netlist.is_buffer(instance.cell):
                pending.append((instance.pins["X"].net, inverted))
            elif gate_netlist.is_inverter(instance.cell):
                pending.append((instance.pins["Y"].net, inverted ^ 1))
            elif gate_netlist.is_scan_flop(instance.cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
    return found


def trace_forward(netlist, chain):
    """Flops from scan_in on, as far as each link is unique."""
    net = f"scan_in[{chain}]"
    flops = []
    inverted = 0
    while True:
        loads = scan_loads(netlist, net)
        flop_loads = [load for load in loads if load[0] == "flop"]
        ports = [load for load in loads if load[0] == "port" and load[1].startswith("scan_out")]
        if not flop_loads and len(ports) == 1 and ports[0][1] == f"scan_out[{chain}]":
            return flops, inverted ^ ports[0][2], None
        if len(flop_loads) != 1 or ports:
            where = flops[-1].name if flops else f"scan_in[{chain}]"
            names = [load[1].name if load[0] == "flop" else load[1] for load in flop_loads + ports]
            if not names:
                return flops, inverted, f"{where} drives no scan input and no scan_out"
            return flops, inverted, f"{where} drives {len(names)} scan inputs or ports ({', '.join(names[:4])})"
        _, flop, parity = flop_loads[0]
        if flop in flops:
            return flops, inverted, f"{flop.name} appears twice"
        inverted ^= parity
        flops.append(flop)
        net = flop.pins["Q"].net


def trace_backward(netlist, chain):
    """Flops from scan_out back, as far as each driver is a buffer, inverter or scan flop."""
    net = f"scan_out[{chain}]"
    flops = []
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net == f"scan_in[{chain}]":
            return flops[::-1], inverted, None
        driver = netlist.drivers.get(net)
        if driver is None:
            return flops[::-1], inverted, f"net {net} has no driver"
        instance, pin = driver
        if instance == "assign":
            net = pin
        elif gate_netlist.is_buffer(instance.cell):
            net = instance.pins["A"].net
        elif gate_netlist.is_inverter(instance.cell):
            net = instance.pins["A"].net
            inverted ^= 1
        elif gate_netlist.is_scan_flop(instance.cell) and pin == "Q":
            flops.append(instance)
            net = instance.pins["SCD"].net
        else:
            return flops[::-1], inverted, f"net {net} is driven by {instance.cell} {instance.name}"
    return flops[::-1], inverted, f"loop at net {net}"


def trace_chains(netlist):
    chains = []
    for chain in range(CHAINS):
        forward, inverted, forward_fault = trace_forward(netlist, chain)
        backward, back_inverted, backward_fault = trace_backward(netlist, chain)
        fault = forward_fault or backward_fault
        if fault is None and forward != backward:
            fault = "forward and backward traces disagree"
        # A broken chain is shifted with the flops stitched on both sides of
        # the break, so the simulation shows the break as well.
        length = len(forward) if fault is None else len(forward) + len(backward)
        chains.append({
            "index": chain,
            "length": length,
            "inverted": inverted if fault is None else 0,
            "first": (forward or backward)[0].name if (forward or backward) else "-",
            "last": (backward or forward)[-1].name if (backward or forward) else "-",
            "fault": fault,
        })
    return chains


# =============================================================================
# Planted fault
# =============================================================================

def break_link(netlist, chain, path):
    """Copy of the netlist with the scan input of the middle flop of a chain tied low."""
    forward, _, fault = trace_forward(netlist, chain)
    if fault is not None or len(forward) < 3:
        raise SystemExit(f"scan-shift: chain {chain} cannot be broken: {fault or 'too short'}")
    victim = forward[len(forward) // 2]
    netlist.write_with(path, [(victim.name, "SCD", "1'b0")])
    print(f"planted: SCD of {victim.name} (flop {len(forward) // 2 + 1} of chain {chain}) tied low in {path}")


# =============================================================================
# Run
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and shifts a pattern through each.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--break-link", type=int, metavar="CHAIN",
                        help="shift a copy with one link of this chain broken")
    arguments = parser.parse_args()

    begin = time.time()
    if not os.path.isfile(arguments.netlist):
        raise SystemExit(f"scan-shift: netlist {arguments.netlist} not found")
    os.makedirs(arguments.work, exist_ok=True)

    netlist = gate_netlist.Netlist(arguments.netlist)
    if arguments.break_link is not None:
        copy = os.path.join(arguments.work, "broken_link.v")
        break_link(netlist, arguments.break_link, copy)
        netlist = gate_netlist.Netlist(copy)

    # Trace
    chains = trace_chains(netlist)
    failed = False
    with open(os.path.join(arguments.work, "chains.txt"), "w") as report:
        for chain in chains:
            line = (f"chain {chain['index']}: {chain['length']} flops, "
                    f"{'inverting' if chain['inverted'] else 'non-inverting'}, "
                    f"{chain['first']} to {chain['last']}")
            if chain["fault"]:
                line += f", BROKEN: {chain['fault']}"
                failed = True
            print(line)
            report.write(line + "\n")
    if any(chain["length"] == 0 for chain in chains):
        print("SCAN SHIFT FAIL: a chain has no flops")
        return 1

    # Shift
    plusargs = []
    for chain in chains:
        plusargs.append(f"+chain{chain['index']}_length={chain['length']}")
        plusargs.append(f"+chain{chain['index']}_invert={chain['inverted']}")
    passed, _ = sim_check.run("scan_shift_tb", [netlist.path, os.path.join(ROOT, "tests", "scan_shift_tb.sv")],
                              os.path.join(arguments.work, "sim.log"), "SCAN SHIFT", r"^chain \d+:",
                              netlist=True, plusargs=plusargs)
    failed = failed or not passed

    print(f"scan-shift: {'FAIL' if failed else 'PASS'} in {time.time() - begin:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except gate_netlist.NetlistError as error:
        print(f"scan-shift: FAIL, {error}")
        sys.exit(1)
