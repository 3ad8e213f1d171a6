#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# correlation.py    layout flow's timing beside sign-off's
# -----------------------------------------------------------------------------

import argparse
import statistics
import sys


def read_side(path, side):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"correlation: cannot read {path}: {error.strerror}")
    clocks = {}
    endpoints = {}
    named = None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "side" and len(fields) == 2:
                named = fields[1]
            elif fields[0] == "clock" and len(fields) == 5:
                clocks[fields[1]] = (fields[2], float(fields[3]), fields[4])
            elif fields[0] == "endpoint" and len(fields) == 4:
                endpoints[fields[1]] = (fields[2], float(fields[3]))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"correlation: {path}:{number}: cannot read: {line}")
    if named != side:
        sys.exit(f"correlation: {path} holds side {named}, not {side}")
    if not clocks or not endpoints:
        sys.exit(f"correlation: {path} holds {len(clocks)} clock pins and {len(endpoints)} endpoints")
    return clocks, endpoints


def figure(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--pins", type=int, default=20)
    parser.add_argument("--endpoints", type=int, default=100)
    parser.add_argument("--optimism", type=float, default=0.050, help="ns")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    flow_clocks, flow_ends = read_side(args.flow, "flow")
    signoff_clocks, signoff_ends = read_side(args.signoff, "signoff")
    rows = []
    text = []
    if args.title:
        text += [args.title, ""]

    # =========================================================================
    # Clock network edges
    # =========================================================================

    worst = {}
    tables = {}
    for side, own, other in (("flow", flow_clocks, signoff_clocks), ("signoff", signoff_clocks, flow_clocks)):
        slowest = sorted(own, key=lambda pin: -own[pin][1])[: args.pins]
        worst[side] = slowest[0]
        table = []
        for rank, pin in enumerate(slowest, 1):
            kind = own[pin][0]
            flow = flow_clocks.get(pin)
            signoff = signoff_clocks.get(pin)
            difference = flow[1] - signoff[1] if flow and signoff else None
            table.append((rank, pin, kind, signoff, flow, difference))
            rows.append([f"clock_{side}", str(rank), pin, kind,
                         figure(signoff and signoff[1], 6), signoff[2] if signoff else "-",
                         figure(flow and flow[1], 6), flow[2] if flow else "-", figure(difference, 6)])
        tables[side] = table

    text.append("Slowest clock network edges (clk and hclk, every pin), transition in ns")
    for side in ("signoff", "flow"):
        pin = worst[side]
        kind, slew, edge = (signoff_clocks if side == "signoff" else flow_clocks)[pin]
        text.append(f"  worst at {'sign-off' if side == 'signoff' else 'flow':8s} {slew:.3f} {edge} at {pin} ({kind})")
    only_flow = sorted(set(flow_clocks) - set(signoff_clocks))
    only_signoff = sorted(set(signoff_clocks) - set(flow_clocks))
    text.append(f"  clock pins: {len(signoff_clocks)} at sign-off, {len(flow_clocks)} in the flow, "
                f"{len(only_signoff)} only at sign-off, {len(only_flow)} only in the flow")
    for side in ("signoff", "flow"):
        text.append("")
        text.append(f"{args.pins} slowest at {'sign-off' if side == 'signoff' else 'the flow'}")
        text.append(f"  {'Rank':>4s}  {'Sign-off':>9s}  {'Flow':>9s}  {'Flow-SO':>7s}  Pin (cell/pin)")
        for rank, pin, kind, signoff, flow, difference in tables[side]:
            text.append(f"  {rank:4d}  {figure(signoff and signoff[1]):>5s} {signoff[2] if signoff else '-':3s}  "
                        f"{figure(flow and flow[1]):>5s} {flow[2] if flow else '-':3s}  {figure(difference):>7s}  "
                        f"{pin} ({kind})")
    for pin in only_signoff[:10]:
        text.append(f"  only at sign-off: {pin}")
    for pin in only_flow[:10]:
        text.append(f"  only in the flow: {pin}")

    # =========================================================================
    # Worst setup endpoints at sign-off
    # =========================================================================

    chosen = sorted(signoff_ends, key=lambda pin: signoff_ends[pin][1])[: args.endpoints]
    differences = []
    missing = []
    for rank, pin in enumerate(chosen, 1):
        role, signoff = signoff_ends[pin]
        flow = flow_ends.get(pin)
        if flow is None:
            missing.append(pin)
            rows.append(["endpoint", str(rank), pin, role, f"{signoff:.6f}", "-", "-", "-", "-"])
            continue
        difference = flow[1] - signoff
        differences.append((difference, rank, pin, role, signoff, flow[1]))
        rows.append(["endpoint", str(rank), pin, role, f"{signoff:.6f}", "-", f"{flow[1]:.6f}", "-",
                     f"{difference:.6f}"])
    if not differences:
        sys.exit("correlation: none of the worst endpoints at sign-off is timed in the flow")

    values = [entry[0] for entry in differences]
    median = statistics.median(values)
    largest = max(differences)
    optimistic = sum(1 for value in values if value > args.optimism)
    summary = [
        ("endpoints", len(chosen)),
        ("missing_in_flow", len(missing)),
        ("signoff_worst_ns", signoff_ends[chosen[0]][1]),
        ("flow_worst_ns", min(slack for role, slack in flow_ends.values())),
        ("median_difference_ns", median),
        ("max_difference_ns", largest[0]),
        ("min_difference_ns", min(values)),
        (f"optimistic_over_{args.optimism * 1000:.0f}ps", optimistic),
        ("signoff_worst_clock_ns", signoff_clocks[worst["signoff"]][1]),
        ("flow_worst_clock_ns", flow_clocks[worst["flow"]][1]),
    ]
    for name, value in summary:
        rows.append(["summary", "-", name, "-", "-", "-", "-", "-",
                     f"{value:.6f}" if isinstance(value, float) else str(value)])

    last = signoff_ends[chosen[-1]][1]
    text.append("")
    text.append(f"Setup slack of the {len(chosen)} worst endpoints at sign-off (down to {last:.3f} ns), "
                "flow minus sign-off")
    text.append(f"  worst slack          sign-off {summary[2][1]:.3f} ns, flow {summary[3][1]:.3f} ns (any endpoint)")
    text.append(f"  median difference    {median:+.3f} ns")
    text.append(f"  largest difference   {largest[0]:+.3f} ns at {largest[2]}")
    text.append(f"  smallest difference  {min(values):+.3f} ns")
    text.append(f"  flow optimistic by more than {args.optimism * 1000:.0f} ps: {optimistic} of {len(differences)}")
    text.append(f"  missing in the flow: {len(missing)}")
    for pin in missing[:10]:
        text.append(f"    {pin}")
    text.append("")
    text.append("Largest flow optimism among them")
    text.append(f"  {'Rank':>4s}  {'Sign-off':>8s}  {'Flow':>7s}  {'Flow-SO':>7s}  Endpoint (check)")
    for difference, rank, pin, role, signoff, flow in sorted(differences, reverse=True)[:10]:
        text.append(f"  {rank:4d}  {signoff:8.3f}  {flow:7.3f}  {difference:+7.3f}  {pin} ({role})")

    with open(args.tsv, "w") as output:
        output.write("table\trank\tname\tkind\tsignoff_ns\tsignoff_edge\tflow_ns\tflow_edge\tdifference_ns\n")
        for row in rows:
            output.write("\t".join(row) + "\n")
    with open(args.text, "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
