#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# xcheck.py    four-state reset simulation of the gate netlist
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import sim_check  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# =============================================================================
# Planted fault
# =============================================================================

def driver_flop(netlist, net):
    """The flop behind an output port bit, through buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, f"{net} has no driver"
        instance, pin = driver
        if instance == "assign":
            net = pin
        elif gate_netlist.is_buffer(instance.cell) or gate_netlist.is_inverter(instance.cell):
            net = instance.pins["A"].net
        elif gate_netlist.is_scan_flop(instance.cell):
            return instance, None
        else:
            return None, f"{net} is driven by {instance.cell} {instance.name}, not a flop"
    return None, f"loop at {net}"


def register_flop(netlist, register):
    """The flop of an RTL register, by its name without the synthesis suffix."""
    for instance in netlist.instances.values():
        if gate_netlist.is_scan_flop(instance.cell) and re.sub(r"\$_\w+$", "", instance.name.lstrip("\\")) == register:
            return instance
    return None


def tie_reset(netlist, target, path):
    if target in netlist.drivers or target in netlist.ports:
        flop, fault = driver_flop(netlist, target)
        if flop is None:
            raise SystemExit(f"xcheck: cannot plant the fault on {target}: {fault}")
    else:
        flop = register_flop(netlist, target)
        if flop is None:
            raise SystemExit(f"xcheck: {target} is neither an output port nor a register of the netlist")
    if "RESET_B" not in flop.pins:
        raise SystemExit(f"xcheck: {flop.name} has no reset pin")
    netlist.write_with(path, [(flop.name, "RESET_B", "1'b1")])
    print(f"planted: RESET_B of {flop.name} tied high in {path}")


# =============================================================================
# Run
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks that no control output is unknown after reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tie-reset", metavar="PORT_OR_REGISTER",
                        help="run a copy in which this output's driver flop, or this register, has no reset")
    parser.add_argument("--period-ns", type=float, default=8.333, help="clk period of the harness")
    arguments = parser.parse_args()

    begin = time.time()
    if not os.path.isfile(arguments.netlist):
        raise SystemExit(f"xcheck: netlist {arguments.netlist} not found")
    os.makedirs(arguments.work, exist_ok=True)

    netlist_path = arguments.netlist
    if arguments.tie_reset:
        netlist = gate_netlist.Netlist(arguments.netlist)
        netlist_path = os.path.join(arguments.work, "reset_tied.v")
        tie_reset(netlist, arguments.tie_reset, netlist_path)

    passed, _ = sim_check.run("xcheck_tb", [netlist_path, os.path.join(ROOT, "tests", "xcheck_tb.sv")],
                              os.path.join(arguments.work, "sim.log"), "XCHECK",
                              r"^(clk period|before reset|resets low|\w+(\[\d\])?: in reset)", netlist=True,
                              plusargs=[f"+period_ns={arguments.period_ns}"])
    failed = not passed

    print(f"xcheck: {'FAIL' if failed else 'PASS'} in {time.time() - begin:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except gate_netlist.NetlistError as error:
        print(f"xcheck: FAIL, {error}")
        sys.exit(1)
