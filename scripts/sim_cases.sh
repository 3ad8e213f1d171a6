#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sim_cases.sh    simulation checks against their planted faults
# -----------------------------------------------------------------------------

# Each check runs on a copy with its fault and must fail on that fault, seen
# by its own report line. A run that fails for another reason is a miss.

set -u

: "${GATE_NETLIST:?}" "${CASE_DIR:?}" "${PYTHON:=python3}" "${SIM_PERIOD_NS:=8.333}"
mkdir -p "$CASE_DIR"
expected=0
missed=0

run_case() {
  local name=$1 pattern=$2
  shift 2
  local log=$CASE_DIR/$name.log
  if "$PYTHON" "$@" > "$log" 2>&1; then
    echo "$name: passed the check"
    missed=$((missed + 1))
  elif grep -Eq "$pattern" "$log"; then
    echo "$name: failed as expected"
    grep -E "^planted|$pattern" "$log" | head -4 | sed 's/^/    /'
    expected=$((expected + 1))
  else
    echo "$name: failed, but not on its fault, see $log"
    missed=$((missed + 1))
  fi
}

# Scan link broken in the middle of chain 3
run_case scan_broken_link '^chain 3: .*FAIL$' \
  scripts/scan_shift.py --netlist "$GATE_NETLIST" --work "$CASE_DIR/scan_broken_link" --break-link 3

# Reset pin of the flop behind fill_exp_ready tied off
run_case xcheck_reset_tied '^fill_exp_ready: .*UNKNOWN' \
  scripts/xcheck.py --netlist "$GATE_NETLIST" --work "$CASE_DIR/xcheck_reset_tied" --tie-reset fill_exp_ready \
  --period-ns "$SIM_PERIOD_NS"

# Fifth read stage with a matching payload delay
run_case read_extra_stage 'latency 5 cycles: FAIL$' \
  scripts/read_latency.py --work "$CASE_DIR/read_extra_stage" --extra-stage --period-ns "$SIM_PERIOD_NS"

echo "cases: $expected failed as expected, $missed did not"
[ "$missed" -eq 0 ]
