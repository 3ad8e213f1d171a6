#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# bench_faults.sh    bench tests run against the faults they test
# -----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."

# Each argument is CHECK:RUN. On sources that have the fault, the run must
# end without BENCH PASS and its log must report the check by name.
if [ $# -eq 0 ]; then
  echo "bench-faults: no CHECK:RUN given" >&2
  exit 2
fi
WORK=${BENCH_DIR:?BENCH_DIR names the folder of the runs}
runs=$(printf '%s\n' "$@" | cut -d: -f2 | sort -u)

# =============================================================================
# Runs
# =============================================================================

mkdir -p "$WORK"
BENCH_DIR=$WORK bash tools/sim_bench.sh $runs | tee "$WORK/summary.txt"

# =============================================================================
# Verdicts
# =============================================================================

caught=0
missed=0
errors=0
for pair in "$@"; do
  check=${pair%%:*}
  run=${pair#*:}
  log=$WORK/$run.log
  if [ ! -s "$log" ]; then
    echo "$check: no log of run $run"
    errors=$((errors + 1))
  elif ! grep -q '^BENCH \(PASS\|FAIL\)' "$log"; then
    echo "$check: run $run ended with no verdict"
    errors=$((errors + 1))
  elif grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    echo "$check: not caught, run $run passed"
    missed=$((missed + 1))
  elif grep -q "$check" "$log"; then
    echo "$check: caught in run $run: $(grep -m1 "$check" "$log")"
    caught=$((caught + 1))
  else
    echo "$check: run $run failed, but not on this check"
    missed=$((missed + 1))
  fi
done
echo "$caught of $# checks caught, $missed not caught, $errors errors"
[ $missed -eq 0 ] && [ $errors -eq 0 ]
