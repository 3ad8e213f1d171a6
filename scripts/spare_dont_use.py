#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_dont_use.py    logic cells that no spare cluster holds
# -----------------------------------------------------------------------------

"""Print every combinational cell of the Liberty files that is not one of the
spare masters, space-separated, for synthesis to bar.

Registers, clock gates, ties and physical cells are left to the normal
synthesis settings, since the ECO maps each new register onto a spare scan
flop and ties and clock gates are not placed as logic.
"""

import argparse
import sys

from eco_netlist import EcoError, read_liberty


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file, once each")
    parser.add_argument("--spare", required=True, action="append", help="master held by the spare clusters")
    arguments = parser.parse_args()

    try:
        masters = read_liberty(arguments.liberty)
    except (OSError, EcoError) as error:
        print(f"spare_dont_use: {error}", file=sys.stderr)
        return 1

    unknown = [name for name in arguments.spare if name not in masters]
    if unknown:
        print(f"spare_dont_use: spare masters not in the Liberty: {' '.join(unknown)}", file=sys.stderr)
        return 1
    not_logic = [name for name in arguments.spare if masters[name].kind not in ("logic", "register")]
    if not_logic:
        print(f"spare_dont_use: spare masters that are neither logic nor registers: {' '.join(not_logic)}",
              file=sys.stderr)
        return 1

    barred = sorted(name for name, master in masters.items()
                    if master.kind == "logic" and name not in arguments.spare)
    allowed = sorted(name for name, master in masters.items()
                     if master.kind == "logic" and name in arguments.spare)
    if not barred or not allowed:
        print("spare_dont_use: the Liberty gives no logic cell to bar or to keep", file=sys.stderr)
        return 1
    print(" ".join(barred))
    print(f"spare_dont_use: {len(barred)} logic cells barred, {len(allowed)} kept: {' '.join(allowed)}",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
