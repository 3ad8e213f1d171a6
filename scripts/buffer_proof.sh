#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# buffer_proof.sh    port proof of one line buffer, 1.2 against 1.3
# -----------------------------------------------------------------------------

# Exit 0 on a proof, 1 on a counterexample, 2 on anything else (an undecided
# proof, a timeout or a tool error).

set -uo pipefail

cd "$(dirname "$0")/.."

buffer=$1
released=$2
gated=$3
work=$4

# The proof engine can stall with a long temporary path
export TMPDIR=/tmp

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# Miter of the two releases
if ! BUFFER=$buffer RELEASED_RTL=$released GATED_RTL=$gated MITER=$work/buffer_ports.il \
     yosys -q -l "$work/miter.log" -c formal/buffer_ports.tcl > /dev/null 2>&1; then
  echo "buffer-proof: $buffer, the miter was not built (log $work/miter.log)"
  exit 2
fi

# Unbounded proof
cp formal/buffer_ports.sby "$work/"
(cd -P "$work" && sby -f buffer_ports.sby > sby.log 2>&1)
verdict=$(awk '{print $1}' "$work/buffer_ports/status" 2>/dev/null)
echo "buffer-proof: $buffer ${verdict:-no verdict} after $((SECONDS - start)) s (log $work/sby.log)"

case $verdict in
  PASS) exit 0 ;;
  FAIL) grep -m 5 "Assert failed\|failed assertion" "$work/sby.log"; exit 1 ;;
  *)    exit 2 ;;
esac
