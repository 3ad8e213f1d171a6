# -----------------------------------------------------------------------------
# sim_check.py    harness run through the simulator wrapper
# -----------------------------------------------------------------------------

import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRAPPER = os.path.join(ROOT, "tools", "sim_run.sh")


def run(top, sources, log, verdict, show, netlist=False, defines=(), plusargs=()):
    """Runs one harness and prints its report lines. A run passes only with
    exit 0 and a last verdict line of '<verdict> PASS'."""
    command = [WRAPPER]
    if netlist:
        command.append("--netlist")
    for define in defines:
        command += ["--define", define]
    command += ["--top", top, "--log", log] + list(sources) + list(plusargs)
    if os.path.exists(log):
        os.remove(log)
    status = subprocess.run(command).returncode

    lines = []
    if os.path.exists(log):
        with open(log, errors="replace") as handle:
            lines = handle.read().splitlines()
    shown = [line for line in lines if re.search(show, line) or f"{verdict} " in line]
    for line in shown:
        print(line)

    verdicts = [line for line in lines if f"{verdict} " in line]
    passed = status == 0 and verdicts and f"{verdict} PASS" in verdicts[-1]
    if not verdicts:
        print(f"{top}: the simulation gave no verdict (exit {status}), see {log}")
        for line in lines[-15:]:
            print("  " + line)
    return passed, shown
