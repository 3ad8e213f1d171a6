#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gate_enable_table.py    configuration gate enable slack by release
# -----------------------------------------------------------------------------

import argparse
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rows")
    parser.add_argument("--releases", nargs="+", required=True)
    parser.add_argument("--period-release", required=True)
    parser.add_argument("--periods", nargs="*", default=[])
    args = parser.parse_args()

    figures = {}
    with open(args.rows) as rows:
        for line in rows:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                sys.exit(f"gate enable table: unparsed row: {line.strip()}")
            release, period, corner, setup, setup_kind, setup_source, hold, hold_kind, hold_source = fields
            figures[(release, period, corner)] = {
                "setup": (float(setup), setup_kind, setup_source),
                "hold": (float(hold), hold_kind, hold_source),
            }

    # Every release at sign-off, then the one release at each other period
    wanted = [(release, "sign-off") for release in args.releases]
    wanted += [(args.period_release, period) for period in args.periods]
    missing = [f"{release} {period} {corner}"
               for release, period in wanted
               for corner in ([SLOW, FAST] if period == "sign-off" else [SLOW])
               if (release, period, corner) not in figures]
    if missing:
        sys.exit("gate enable table: no figure for " + ", ".join(missing))

    print("Path u_cdc_bridge.held_command[0] to u_cdc_bridge.u_config_gate.u_cell/GATE, functional mode")
    print(f"{'Release':<9}{'clk period':<12}{'Setup, slow':>13}{'Hold, fast':>13}  {'Timed as':<13}Figures from")
    for release, period in wanted:
        setup, setup_kind, setup_source = figures[(release, period, SLOW)]["setup"]
        if period == "sign-off":
            hold, hold_kind, hold_source = figures[(release, period, FAST)]["hold"]
            hold_text = f"{hold:+.3f} ns"
            kinds = {setup_kind, hold_kind}
            sources = f"setup {setup_source}, hold {hold_source}"
        else:
            hold_text = "n/a"
            kinds = {setup_kind}
            sources = f"setup {setup_source}"
        period_text = "signed off" if period == "sign-off" else f"{period} ns"
        kind = kinds.pop() if len(kinds) == 1 else "mixed"
        print(f"{release:<9}{period_text:<12}{setup:>+10.3f} ns{hold_text:>13}  {kind:<13}{sources}")


if __name__ == "__main__":
    main()
