#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grade_source.py    patched sources at another core clock period
# -----------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="Copies a patched source folder for a speed grade of its own.")
    parser.add_argument("--source", required=True, help="patched copy whose RTL and bench are taken unchanged")
    parser.add_argument("--target", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True, help="period that the bench runs")
    parser.add_argument("--target-ns", type=float, help="period that the layout is timed at, the bench's if not given")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints that the flow reads")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.source, "design.json")) as handle:
        design = json.load(handle)

    # Sign-off runs the bench at the period of the first clock alone
    if not design["clocks"] or design["clocks"][0]["port"] != arguments.clock:
        sys.exit(f"grade-source: {arguments.clock} is not the first clock of {arguments.source}/design.json")
    for path in arguments.sdc:
        if not os.path.isfile(path):
            sys.exit(f"grade-source: {path} not found")

    # RTL and bench, byte for byte
    shutil.rmtree(arguments.target, ignore_errors=True)
    os.makedirs(arguments.target)
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(arguments.source, folder), os.path.join(arguments.target, folder))

    source = arguments.source.rstrip("/") + "/"
    target = arguments.target.rstrip("/") + "/"

    def moved(path):
        if not path.startswith(source):
            return path
        if not path.startswith((source + "rtl/", source + "tb/")):
            sys.exit(f"grade-source: {path} lies outside the copied folders")
        return target + path[len(source):]

    # Design description
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    design["clocks"][0]["period_ns"] = arguments.period_ns
    design["clocks"][0]["target_ns"] = arguments.target_ns or arguments.period_ns
    design["flow"]["sdc"] = arguments.sdc

    with open(os.path.join(arguments.target, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    print(f"grade-source: {arguments.target} holds the RTL and bench of {arguments.source}, "
          f"{arguments.clock} at {arguments.period_ns} ns in the bench, {arguments.target_ns or arguments.period_ns} ns in layout")


if __name__ == "__main__":
    main()
