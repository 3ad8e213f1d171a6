#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco_source.sh    patched copy of the RTL and bench
# -----------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/.."

target=$1
shift

# A fresh copy of the released sources, then each patch exactly as written
rm -rf "$target"
mkdir -p "$target"
cp -r rtl tb "$target/"
for patch in "$@"; do
  if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet -d "$target" < "$patch"; then
    echo "eco-source: $patch does not apply to the released sources" >&2
    exit 1
  fi
done

# The design description of the copy, for synthesis and sign-off
python3 - "$target" <<'PYTHON'
import json
import sys

target = sys.argv[1]
with open("design.json") as handle:
    design = json.load(handle)

def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{target}/{path}"
    return path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(f"{target}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON

echo "eco-source: $target holds the patched RTL and bench"
