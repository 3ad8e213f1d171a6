#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_table.py    workload power by corner, as one table
# -----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", nargs="+", help="power_CORNER.tsv of each corner")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    report = json.load(open(os.path.join(options.signoff, "report.json")))
    figures = report["figures"]
    with open(os.path.join(options.signoff, "activity", "run.log.cmd")) as command:
        run = command.read().split("&&")[-1].strip()
    words = run.split()
    start = next((index for index, word in enumerate(words) if word.endswith("/bench")), 0)
    run = " ".join([os.path.basename(words[start])] + [word for word in words[start + 1:] if not word.startswith("+so_")])

    rows = []
    for path in options.results:
        with open(path) as lines:
            for line in lines:
                corner, internal, switching, leakage, total, macros = line.split("\t")
                rows.append((corner, *map(float, (internal, switching, leakage, total, macros))))
    if not rows:
        print("FAULT power: no results")
        return 1

    lines = [
        f"Workload power of {report['top']}, from the activity of the sign-off run in {options.signoff}",
        f"(SIGNOFF {report['verdict']}), over {figures.get('workload_ns', 0) / 1e3:.1f} us of the bench run",
        f"  {run}",
        "",
        f"{'corner':18s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'SRAMs':>9s}  (mW)",
    ]
    for corner, internal, switching, leakage, total, macros in rows:
        lines.append(f"{corner:18s} {internal:9.2f} {switching:9.2f} {leakage:9.3f} {total:9.2f} {macros:9.2f}")
    if "power_mw" in figures:
        lines.append(f"{'sign-off, typical':18s} {figures['internal_power_mw']:9.2f} "
                     f"{figures['switching_power_mw']:9.2f} {figures['leakage_power_mw']:9.3f} "
                     f"{figures['power_mw']:9.2f} {figures['macro_power_mw']:9.2f}")
    text = "\n".join(lines) + "\n"
    open(options.output, "w").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
