#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# read_latency.py    line buffer read latency, RTL and netlist
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import sim_check  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXTRA_STAGE_PATCH = os.path.join(ROOT, "tests", "cases", "read_extra_stage.patch")
EXTRA_STAGE_DEFINE = "READ_EXTRA_STAGE"
NETLIST_DEFINE = "NETLIST_PROBES"
BENCH = os.path.join(ROOT, "tests", "read_latency_tb.sv")
MODEL = os.path.join(ROOT, "tb", "csi2_pec_model.sv")
REPORT = r"^(clk period|buffer \d|stimulus \d|all (stimulus words|words|byte errors))"

# Probe ports of the bench and the RTL registers behind them
PROBES = [
    ("exp_enable",      "u_exp_buffer.u_control.channel_enable_q",   4),
    ("exp_write",       "u_exp_buffer.u_control.channel_write_q",    2),
    ("exp_address",     "u_exp_buffer.u_control.channel_address_q",  18),
    ("compare_write",   "u_packet_checker.compare_write",            1),
    ("compare_operand", "u_packet_checker.read_data",                64),
    ("compare_flag",    "u_packet_checker.compare_flag",             1),
    ("stim_enable",     "u_stim_buffer.u_control.channel_enable_q",  4),
    ("stim_write",      "u_stim_buffer.u_control.channel_write_q",   2),
    ("stim_address",    "u_stim_buffer.u_control.channel_address_q", 18),
    ("stim_read_data",  "u_packet_builder.read_data",                64),
]

LIMITS = {"buffer": 4, "stimulus": 3}
ENDS = {"buffer": "compare flag", "stimulus": "read data"}


# =============================================================================
# RTL with a planted extra stage
# =============================================================================

def rtl_copy_with_extra_stage(work, files):
    """Copy of the RTL with the patch that adds a fifth read stage behind a define."""
    copy = os.path.join(work, "rtl_extra_stage")
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), os.path.join(copy, name))
    with open(EXTRA_STAGE_PATCH) as patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", copy],
                                stdin=patch, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise SystemExit(f"read-latency: {EXTRA_STAGE_PATCH} does not apply to the RTL")
    print(f"planted: {os.path.basename(EXTRA_STAGE_PATCH)} applied to a copy in {copy}, define {EXTRA_STAGE_DEFINE}")
    return [os.path.join(copy, name) for name in files]


# =============================================================================
# Netlist probes
# =============================================================================

def register_name(instance_name):
    """RTL name of a flop instance, without the escape and the synthesis suffix."""
    return re.sub(r"\$_\w+$", "", instance_name.lstrip("\\"))


def find_flops(netlist, register, bits):
    """Flop of every bit of a register, by name. Any bit that is missing,
    found twice or found on a cell without Q and CLK stops the run."""
    pattern = re.compile(re.escape(register) + (r"\[(\d+)\]" if bits > 1 else "()") + "$")
    found = {}
    for instance in netlist.instances.values():
        match = pattern.match(register_name(instance.name))
        if not match:
            continue
        bit = int(match.group(1)) if bits > 1 else 0
        if bit >= bits:
            raise SystemExit(f"read-latency: FAIL, {instance.name} is outside the {bits} bits of {register}")
        if bit in found:
            raise SystemExit(f"read-latency: FAIL, bit {bit} of {register} is on both {found[bit].name} and "
                             f"{instance.name}")
        if "Q" not in instance.pins or "CLK" not in instance.pins:
            raise SystemExit(f"read-latency: FAIL, {instance.name} ({instance.cell}) is not a flop with Q and CLK")
        found[bit] = instance
    missing = [bit for bit in range(bits) if bit not in found]
    if missing:
        shown = ", ".join(str(bit) for bit in missing[:8])
        raise SystemExit(f"read-latency: FAIL, probe {register}: {len(missing)} of {bits} bits have no flop of that "
                         f"name in {netlist.path} (bits {shown})")
    return [found[bit] for bit in range(bits)]


def write_probes(netlist, path, listing):
    """Module that reads the Q pin of every probed flop of the netlist by its
    escaped instance name, from the bench's top down."""
    lines = [
        "// " + "-" * 77,
        f"// {os.path.basename(path)}    probed netlist registers",
        "// " + "-" * 77,
        "",
        "module read_latency_probes (",
    ]
    lines += [f"  output logic [{bits - 1}:0] {port}," for port, _, bits in PROBES]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    rows = []
    flops = 0
    for port, register, bits in PROBES:
        for bit, instance in enumerate(find_flops(netlist, register, bits)):
            lines.append(f"  assign {port}[{bit}] = read_latency_tb.dut.{instance.name} .Q;")
            rows.append(f"{port}[{bit}]\t{instance.name}\t{instance.cell}")
            flops += 1
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    with open(listing, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"probes: {len(PROBES)} registers, {flops} flops found by name in {netlist.path}")


# =============================================================================
# Planted netlist faults
# =============================================================================

def reference(net):
    """A net as it may stand in a connection, with the space that ends an escaped name."""
    return net + " " if net.startswith("\\") else net


class Delays:
    """Cells and wires that delay nets by one clk cycle through two registers
    on the falling edge. Falling edges keep the zero-delay simulation free of
    races with the rising-edge flops around them."""

    def __init__(self):
        self.wires = []
        self.cells = []
        self.edits = []
        self.count = 0

    def chain(self, clock, source, sink):
        prefix = f"held{self.count}"
        self.count += 1
        self.wires += [f"{prefix}_fall", f"{prefix}_mid"]
        self.cells += [
            f" sg13g2_inv_1 {prefix}_inv (.A({reference(clock)}), .Y({prefix}_fall));",
            f" sg13g2_dfrbpq_1 {prefix}_first (.CLK({prefix}_fall), .D({reference(source)}), .RESET_B(1'b1), "
            f".Q({prefix}_mid));",
            f" sg13g2_dfrbpq_1 {prefix}_second (.CLK({prefix}_fall), .D({prefix}_mid), .RESET_B(1'b1), "
            f".Q({reference(sink)}));",
        ]

    def bank(self, netlist, bank):
        """The bank's SRAM output reaches its bank output register a cycle late."""
        macro = netlist.instances.get("\\" + bank + ".u_macro")
        if macro is None:
            raise SystemExit(f"read-latency: no macro {bank}.u_macro in {netlist.path}")
        clock = macro.pins["A_CLK"].net
        outputs = netlist.text[macro.pins["A_DOUT"].start:macro.pins["A_DOUT"].end]
        nets = [net.strip() for net in outputs.strip("{}").split(",")]
        if clock is None or len(nets) != 64:
            raise SystemExit(f"read-latency: cannot read A_CLK and 64 A_DOUT nets of {macro.name}")
        macro_nets = []
        for net in nets:
            fresh = f"held{self.count}_source"
            self.wires.append(fresh)
            self.chain(clock, fresh, net)
            macro_nets.append(fresh)
        self.edits.append((macro.name, "A_DOUT", "{" + ", ".join(macro_nets) + "}"))

    def register(self, netlist, register):
        """Every flop of the register takes its D input a cycle late."""
        pattern = re.compile(re.escape(register) + r"(\[\d+\])?$")
        flops = [instance for instance in netlist.instances.values()
                 if pattern.match(register_name(instance.name)) and "D" in instance.pins and "CLK" in instance.pins]
        if not flops:
            raise SystemExit(f"read-latency: no flop of {register} in {netlist.path}")
        for flop in flops:
            source = flop.pins["D"].net
            clock = flop.pins["CLK"].net
            if source is None or clock is None:
                raise SystemExit(f"read-latency: cannot read the D and CLK nets of {flop.name}")
            fresh = f"held{self.count}_sink"
            self.wires.append(fresh)
            self.chain(clock, source, fresh)
            self.edits.append((flop.name, "D", fresh))
        return len(flops)


def write_faulty(netlist, path, banks, registers, renamed):
    """Netlist copy with held bank outputs or register inputs, and renamed
    registers."""
    delays = Delays()
    for bank in banks:
        delays.bank(netlist, bank)
        print(f"planted: DOUT of {bank}.u_macro held one more cycle by two falling-edge registers in {path}")
    for register in registers:
        count = delays.register(netlist, register)
        print(f"planted: D of the {count} flops of {register} held one more cycle by two falling-edge registers in "
              f"{path}")
    netlist.write_with(path, delays.edits)

    with open(path) as handle:
        text = handle.read()
    for register in renamed:
        pattern = re.compile(r"\\" + re.escape(register) + r"(\[\d+\])?\$_\w+ ")
        count = 0

        def rename(match):
            nonlocal count
            count += 1
            return f"moved_flop_{count}_ "
        text = pattern.sub(rename, text)
        if count == 0:
            raise SystemExit(f"read-latency: no flop of {register} to rename in {netlist.path}")
        print(f"planted: {count} flops of {register} renamed in {path}")

    # Wires ahead of their first use, cells at the end
    if delays.cells:
        end = text.rindex("endmodule")
        text = text[:end] + "\n".join(delays.cells) + "\n" + text[end:]
        first_wire = re.search(r"^ *wire ", text, re.M).start()
        text = text[:first_wire] + "".join(f" wire {wire};\n" for wire in delays.wires) + text[first_wire:]
    with open(path, "w") as handle:
        handle.write(text)


# =============================================================================
# Report
# =============================================================================

def figures(shown):
    """Latency of each probed word by bank, from the bench's report lines."""
    banks = {}
    line_pattern = re.compile(r"^(buffer|stimulus) (\d) word +(\d+) bank (\d) \((\w+)\)(, byte error)?: (.*)$")
    for line in shown:
        match = line_pattern.match(line)
        if not match:
            continue
        kind, _, word, _, bank, _, rest = match.groups()
        latency = re.search(r"latency (\d+) cycles", rest)
        owner = "u_exp_buffer" if kind == "buffer" else "u_stim_buffer"
        entry = banks.setdefault(f"{owner}.{bank}", {"kind": kind, "words": {}})
        entry["words"].setdefault(int(word), []).append(latency.group(1) if latency else "none")
    return banks


def table(results, netlist_label):
    """Per-bank figures as a reStructuredText table."""
    modes = list(results)
    names = sorted({bank for banks in results.values() for bank in banks},
                   key=lambda name: (not name.startswith("u_exp"), name))
    header = ["Bank instance", "Read ends at", "Words"] + [mode.upper() if mode == "rtl" else "Netlist"
                                                          for mode in modes] + ["Limit"]
    rows = []
    for name in names:
        first = next(results[mode][name] for mode in modes if name in results[mode])
        words = sorted(first["words"])
        row = [name, ENDS[first["kind"]], " and ".join(f"{word:,}" for word in words)]
        for mode in modes:
            entry = results[mode].get(name)
            values = [value for word in words for value in entry["words"].get(word, ["none"])] if entry else ["none"]
            row.append(" and ".join(sorted(set(values), key=lambda value: (not value.isdigit(), len(value), value))))
        row.append(str(LIMITS[first["kind"]]))
        rows.append(row)
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    title = "Read latency per bank in clk cycles, from the bank address register"
    if netlist_label:
        title += f", netlist {netlist_label}"
    return [title, ""] + text


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


# =============================================================================
# Run
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Measures the line buffer read latency on the RTL and a netlist.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="also measure on this gate netlist")
    parser.add_argument("--design", default="design.json",
                        help="design description that lists the RTL, such as a patched copy's")
    parser.add_argument("--extra-stage", action="store_true",
                        help="run a copy of the RTL with one more read stage and a matching payload delay")
    parser.add_argument("--hold-bank", action="append", default=[], metavar="BANK",
                        help="run the netlist with this bank's SRAM output held one more cycle")
    parser.add_argument("--hold-register", action="append", default=[], metavar="REGISTER",
                        help="run the netlist with the D inputs of this register held one more cycle")
    parser.add_argument("--rename-register", action="append", default=[], metavar="REGISTER",
                        help="run the netlist with the flops of this register renamed")
    parser.add_argument("--period-ns", type=float, default=8.333, help="clk period of the harness")
    arguments = parser.parse_args()

    begin = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(ROOT, arguments.design)) as handle:
        files = json.load(handle)["files"]
    planted_netlist = arguments.hold_bank or arguments.hold_register or arguments.rename_register
    if planted_netlist and not arguments.netlist:
        raise SystemExit("read-latency: --hold-bank, --hold-register and --rename-register need --netlist")
    if arguments.extra_stage and arguments.netlist:
        raise SystemExit("read-latency: --extra-stage changes the RTL only and takes no --netlist")

    results = {}
    failed = False
    netlist_label = None
    period = [f"+period_ns={arguments.period_ns}"]

    # RTL
    if not planted_netlist:
        started = time.time()
        defines = []
        sources = [os.path.join(ROOT, name) for name in files]
        if arguments.extra_stage:
            sources = rtl_copy_with_extra_stage(arguments.work, files)
            defines = [EXTRA_STAGE_DEFINE]
        work = os.path.join(arguments.work, "rtl")
        os.makedirs(work, exist_ok=True)
        print("=== RTL")
        passed, shown = sim_check.run("read_latency_tb", sources + [MODEL, BENCH], os.path.join(work, "sim.log"),
                                      "READ LATENCY", REPORT, defines=defines, plusargs=period)
        results["rtl"] = figures(shown)
        failed |= not passed
        print(f"RTL: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")

    # Netlist
    if arguments.netlist:
        started = time.time()
        if not os.path.isfile(arguments.netlist):
            raise SystemExit(f"read-latency: FAIL, netlist {arguments.netlist} not found")
        work = os.path.join(arguments.work, "netlist")
        os.makedirs(work, exist_ok=True)
        print(f"=== netlist {arguments.netlist}")
        netlist = gate_netlist.Netlist(arguments.netlist)
        netlist_path = arguments.netlist
        netlist_label = f"{arguments.netlist} (sha256 {digest(arguments.netlist)})"
        if planted_netlist:
            netlist_path = os.path.join(work, "planted.v")
            write_faulty(netlist, netlist_path, arguments.hold_bank, arguments.hold_register,
                         arguments.rename_register)
            netlist = gate_netlist.Netlist(netlist_path)
        probes = os.path.join(work, "read_latency_probes.sv")
        write_probes(netlist, probes, os.path.join(work, "probes.tsv"))

        sources = [netlist_path, probes, MODEL, BENCH]
        passed, shown = sim_check.run("read_latency_tb", sources, os.path.join(work, "sim.log"), "READ LATENCY",
                                      REPORT, netlist=True, defines=[NETLIST_DEFINE], plusargs=period)
        results["netlist"] = figures(shown)
        failed |= not passed
        print(f"netlist: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s")

    report = table(results, netlist_label)
    print()
    print("\n".join(report))
    with open(os.path.join(arguments.work, "latency.rst"), "w") as handle:
        handle.write("\n".join(report) + "\n")

    print(f"read-latency: {'FAIL' if failed else 'PASS'} in {time.time() - begin:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except gate_netlist.NetlistError as error:
        print(f"read-latency: FAIL, {error}")
        sys.exit(1)
