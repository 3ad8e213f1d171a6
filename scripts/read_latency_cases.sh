#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# read_latency_cases.sh    netlist read latency against planted faults
# -----------------------------------------------------------------------------

# Each case runs on a copy of the netlist and must fail with every one of its
# report lines. A run that fails without them is a miss.

set -u

: "${GATE_NETLIST:?}" "${CASE_DIR:?}" "${PYTHON:=python3}" "${SIM_PERIOD_NS:=8.333}"
mkdir -p "$CASE_DIR"
expected=0
missed=0

run_case() {
  local name=$1
  shift
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  local log=$CASE_DIR/$name.log
  if "$PYTHON" "$@" > "$log" 2>&1; then
    echo "$name: passed the check"
    missed=$((missed + 1))
    return
  fi
  for pattern in "${patterns[@]}"; do
    if ! grep -Eq "$pattern" "$log"; then
      echo "$name: failed, but without '$pattern', see $log"
      missed=$((missed + 1))
      return
    fi
  done
  echo "$name: failed as expected"
  grep -E "^planted|$(IFS='|'; echo "${patterns[*]}")" "$log" | head -8 | sed 's/^/    /'
  expected=$((expected + 1))
}

# One expected and one stimulus bank with their SRAM output a cycle late
run_case read_bank_held \
  '^buffer 0 word  512 bank 1 \(u_exp0_bank1\): .*latency 5 cycles: FAIL$' \
  '^stimulus 1 word    0 bank 0 \(u_stim1_bank0\): .*latency 4 cycles: FAIL$' -- \
  scripts/read_latency.py --netlist "$GATE_NETLIST" --work "$CASE_DIR/read_bank_held" \
  --hold-bank u_exp_buffer.u_exp0_bank1 --hold-bank u_stim_buffer.u_stim1_bank0 --period-ns "$SIM_PERIOD_NS"

# Compare flag register a cycle late, which only the byte errors can show
run_case read_flag_late \
  '^buffer 0 word    0 bank 0 \(u_exp0_bank0\), byte error: .*latency 5 cycles: FAIL$' -- \
  scripts/read_latency.py --netlist "$GATE_NETLIST" --work "$CASE_DIR/read_flag_late" \
  --hold-register u_packet_checker.compare_flag --period-ns "$SIM_PERIOD_NS"

# Compare flag register renamed, so its probe finds no flop
run_case read_probe_missing \
  'probe u_packet_checker\.compare_flag: 1 of 1 bits have no flop' -- \
  scripts/read_latency.py --netlist "$GATE_NETLIST" --work "$CASE_DIR/read_probe_missing" \
  --rename-register u_packet_checker.compare_flag --period-ns "$SIM_PERIOD_NS"

echo "read latency cases: $expected failed as expected, $missed did not"
[ "$missed" -eq 0 ]
