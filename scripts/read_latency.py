#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# read_latency.py    line buffer read latency in a block simulation
# -----------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_check  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXTRA_STAGE_PATCH = os.path.join(ROOT, "tests", "cases", "read_extra_stage.patch")
EXTRA_STAGE_DEFINE = "READ_EXTRA_STAGE"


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


def main():
    parser = argparse.ArgumentParser(description="Measures the expected line buffer read latency.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--extra-stage", action="store_true",
                        help="run a copy of the RTL with one more read stage and a matching payload delay")
    arguments = parser.parse_args()

    begin = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]

    defines = []
    sources = [os.path.join(ROOT, name) for name in files]
    if arguments.extra_stage:
        sources = rtl_copy_with_extra_stage(arguments.work, files)
        defines = [EXTRA_STAGE_DEFINE]

    sources += [os.path.join(ROOT, "tb", "csi2_pec_model.sv"), os.path.join(ROOT, "tests", "read_latency_tb.sv")]
    passed, shown = sim_check.run("read_latency_tb", sources, os.path.join(arguments.work, "sim.log"),
                                  "READ LATENCY", r"^(buffer \d|all words)", defines=defines)
    with open(os.path.join(arguments.work, "latency.txt"), "w") as report:
        report.write("\n".join(shown) + "\n")
    failed = not passed

    print(f"read-latency: {'FAIL' if failed else 'PASS'} in {time.time() - begin:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
