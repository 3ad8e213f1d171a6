#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# tree_probe.sh    clock tree settings tried on one placement
# -----------------------------------------------------------------------------

# Usage: tree_probe.sh SETTINGS_FILE
# Each line of the settings file names a trial and the tree builder's
# arguments. Every trial starts from a copy of the placed work folder BASE,
# builds the tree and the global route with the release's own settings, and
# is judged by scripts/clock_probe.tcl on the global route's estimates.

set -u

cd "$(dirname "$0")/.."

: "${BASE:?}" "${PLATFORM_DIR:?}" "${PROBE_DIR:?}" "${FLOW_SETTINGS:?}" "${RTL_FILES:?}" "${PROBE_RUN:?}" "${LIB_FILES:?}" \
  "${LAYER_RC:?}" "${POWER_LIBS:?}" "${ACTIVITY:?}" "${PARALLEL:=4}" "${CORES:=2}"
settings=$1
if [ ! -f "$BASE/3_place.def" ]; then
  echo "tree probe: $BASE holds no placement" >&2
  exit 2
fi

mkdir -p "$PROBE_DIR"
trials=()
while read -r name arguments; do
  case "$name" in ''|'#'*) continue ;; esac
  trials+=("$name")
  rm -rf "${PROBE_DIR:?}/$name"
  cp -r "$BASE" "$PROBE_DIR/$name"
  rm -f "$PROBE_DIR/$name"/{cts,grt,route,gds}.stamp
  echo "$arguments" > "$PROBE_DIR/$name/arguments"
done < "$settings"
if [ ${#trials[@]} -eq 0 ]; then
  echo "tree probe: no trial in $settings" >&2
  exit 2
fi

# Trials side by side
run_trial() {
  local name=$1 work=$PROBE_DIR/$1
  make --no-print-directory WORK="$work" FLOW_SETTINGS="$FLOW_SETTINGS" RTL_FILES="$RTL_FILES" \
    NUM_CORES="$CORES" CTS_ARGS="$(cat "$work/arguments")" grt > "$work/flow.log" 2>&1 || return 1
  ODB=$work/results/ihp-sg13g2/csi2_pec/base/5_1_grt.odb \
    LIB_FILES="$LIB_FILES" SDC_FILES="constraints/csi2_pec_func.sdc constraints/csi2_pec_scan.sdc" \
    LAYER_RC="$LAYER_RC" ESTIMATE=global_routing $PROBE_RUN scripts/clock_probe.tcl > "$work/probe.log" 2>&1 || return 1
  ODB=$work/results/ihp-sg13g2/csi2_pec/base/5_1_grt.odb LIB_FILES="$POWER_LIBS" ACTIVITY="$ACTIVITY" \
    SDC_FILES="constraints/csi2_pec_func.sdc constraints/csi2_pec_scan.sdc" LAYER_RC="$LAYER_RC" \
    ESTIMATE=global_routing $PROBE_RUN scripts/power_probe.tcl > "$work/power.log" 2>&1
}
export -f run_trial
export PLATFORM_DIR PROBE_DIR FLOW_SETTINGS RTL_FILES CORES LIB_FILES LAYER_RC PROBE_RUN POWER_LIBS ACTIVITY
printf '%s\n' "${trials[@]}" | xargs -P "$PARALLEL" -I{} bash -c 'run_trial {} || echo "{}: failed" > "$PROBE_DIR/{}/failed"'

# Summary
failed=0
for name in "${trials[@]}"; do
  if [ -f "$PROBE_DIR/$name/failed" ] || ! grep -q '^summary:' "$PROBE_DIR/$name/probe.log" \
      || ! grep -q '^power:' "$PROBE_DIR/$name/power.log"; then
    echo "$name: failed, see $PROBE_DIR/$name"
    failed=$((failed + 1))
    continue
  fi
  echo "$name ($(cat "$PROBE_DIR/$name/arguments"))"
  sed -n 's/^summary: /  /p' "$PROBE_DIR/$name/probe.log"
  echo "  $(sed -n 's/^power: //p' "$PROBE_DIR/$name/power.log"), clock network $(awk '/^Clock/ {printf "%.3f mW", 1000 * $5}' "$PROBE_DIR/$name/power.log")"
done
[ $failed -eq 0 ]
