#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# sim_bench.sh    bench runs in Poppy, four-state
# -----------------------------------------------------------------------------

set -uo pipefail

cd "$(dirname "$0")/.."

RUNS=${*:-workload dphy_frame cphy_frame errors byte_errors skew line_lengths registers resets reset_scan random_start reset_release}
WORK=${BENCH_DIR:-${WORK:-build/csi2_pec}/sim_bench}
DESIGN_JSON=${DESIGN_JSON:-design.json}
THREADS=${SIM_THREADS:-2}
PERIOD_NS=${SIM_PERIOD_NS:-8.333}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$WORK"

# Kit models of the clock gate cell and the SRAM, then the RTL and the bench
# of the design description, which may be a patched copy's
{
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
    "$DESIGN_JSON"
} > "$WORK/files.f" || exit 3

# The RTL has no delays, so the SRAM model's timing checks are off. A random
# start draws every state bit of the design in two states, once per seed.
SEEDS=${SEEDS:-1 2 3 4 5 6}
failed=0
for run in $RUNS; do
  starts=(four-state)
  if [ "$run" = random_start ]; then
    starts=($SEEDS)
  fi
  for start in "${starts[@]}"; do
    options=()
    log="$WORK/$run.log"
    if [ "$start" != four-state ]; then
      options=(--two-state=random:$start --two-state-module csi2_pec)
      log="$WORK/$run.$start.log"
    fi
    poppy sim -f "$WORK/files.f" --top csi2_pec_tb --seed 1 -notimingchecks --threads "$THREADS" \
      --build-threads "$THREADS" "${options[@]}" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
      failed=1
    fi
    echo "$run ($start): ${verdict:-no verdict}, exit $status"
  done
done
exit $failed
