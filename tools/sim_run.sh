#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sim_run.sh    one Poppy run of a harness, RTL or netlist
# -----------------------------------------------------------------------------

set -uo pipefail

usage() {
  echo "usage: $0 [--netlist] [--define NAME[=VALUE]]... --top TOP --log LOG FILE... [+PLUSARG]..." >&2
  exit 2
}

netlist=0
top=
log=
defines=()
sources=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=1 ;;
    --define)  defines+=("+define+$2"); shift ;;
    --top)     top=$2; shift ;;
    --log)     log=$2; shift ;;
    +*)        plusargs+=("$1") ;;
    -*)        usage ;;
    *)         sources+=("$1") ;;
  esac
  shift
done
[ -n "$top" ] && [ -n "$log" ] && [ ${#sources[@]} -gt 0 ] || usage

if ! command -v poppy > /dev/null; then
  echo "$0: poppy is not on PATH" >&2
  exit 3
fi
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2/libs.ref" ]; then
  echo "$0: PDK_ROOT does not hold ihp-sg13g2" >&2
  exit 3
fi
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "$0: $source not found" >&2; exit 3; }
done

# Kit cell and SRAM models
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
)

# A netlist runs without the cells' specify blocks, in zero delay from X. RTL
# keeps the SRAM's output delay and drops only the timing checks, because the
# RTL has no delays of its own.
timing=(-notimingchecks)
if [ $netlist = 1 ]; then
  timing=(-nospecify)
fi

threads=${SIM_THREADS:-2}
mkdir -p "$(dirname "$log")"
poppy sim "${models[@]}" "${sources[@]}" --top "$top" --seed 1 --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" "${timing[@]}" "${defines[@]}" "${plusargs[@]}" \
  > "$log" 2>&1
status=$?
echo "$(basename "$0"): $top exit $status, log $log"
exit $status
