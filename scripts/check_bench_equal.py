#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_bench_equal.py    patched bench byte-equal to another release's
# -----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def bench_entries(copy):
    """Bench lines of a copy's design description, with the copy's own folder
    taken off the paths inside it. A path into another copy stays whole."""
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)
    prefix = copy.rstrip("/") + "/"

    def own(path):
        return path[len(prefix):] if path.startswith(prefix) else path

    bench = dict(design["bench"])
    bench["files"] = [own(path) for path in bench["files"]]
    return {"bench": bench, "model": own(design["model"])}


def main():
    parser = argparse.ArgumentParser(description="Bench of a patched copy against another copy's")
    parser.add_argument("--reference", required=True, help="copy whose bench is kept")
    parser.add_argument("--patched", required=True, help="copy whose bench must equal it")
    args = parser.parse_args()

    faults = []

    # Bench files, byte by byte
    names = {}
    for copy in (args.reference, args.patched):
        folder = os.path.join(copy, "tb")
        if not os.path.isdir(folder):
            sys.exit(f"bench-equal: FAIL, {folder} is missing")
        names[copy] = sorted(os.listdir(folder))
    for name in sorted(set(names[args.reference]) ^ set(names[args.patched])):
        faults.append(f"tb/{name} is in one copy only")
    for name in sorted(set(names[args.reference]) & set(names[args.patched])):
        with open(os.path.join(args.reference, "tb", name), "rb") as handle:
            reference = handle.read()
        with open(os.path.join(args.patched, "tb", name), "rb") as handle:
            patched = handle.read()
        if reference != patched:
            offset = next((index for index, pair in enumerate(zip(reference, patched)) if pair[0] != pair[1]),
                          min(len(reference), len(patched)))
            faults.append(f"tb/{name} differs from byte {offset}")

    # Bench lines of the design description
    reference = bench_entries(args.reference)
    patched = bench_entries(args.patched)
    if reference["model"] != patched["model"]:
        faults.append(f"design.json model: {patched['model']} against {reference['model']}")
    for key in sorted(set(reference["bench"]) | set(patched["bench"])):
        if reference["bench"].get(key) != patched["bench"].get(key):
            faults.append(f"design.json bench {key}: {patched['bench'].get(key)} against {reference['bench'].get(key)}")

    count = len(names[args.patched])
    if faults:
        for fault in faults:
            print(f"bench-equal: {fault}")
        print(f"bench-equal: FAIL, {args.patched} differs from {args.reference} in {len(faults)} of its items")
        sys.exit(1)
    print(f"bench-equal: PASS, {count} bench files and the bench lines of {args.patched} equal those of "
          f"{args.reference}")


if __name__ == "__main__":
    main()
