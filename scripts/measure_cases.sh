#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# measure_cases.sh    clock and utilization checks against bad inputs
# -----------------------------------------------------------------------------

# Each case gives one check a bad input, and the check must fail on that
# input's fault, seen by its own report line. A run that fails for another
# reason is a miss.

set -u

: "${LAYOUT_RUN:?}" "${CASE_DIR:?}" "${PLATFORM_DIR:?}" "${DEF:?}" "${PLACED_DEF:?}"
: "${SPEF:?}" "${LIB_FILES:?}" "${SDC_FILES:?}"
export PLATFORM_DIR LIB_FILES
mkdir -p "$CASE_DIR"
expected=0
missed=0

run_case() {
  local name=$1 pattern=$2
  shift 2
  local log=$CASE_DIR/$name.log
  if env "$@" > "$log" 2>&1; then
    echo "$name: passed the check"
    missed=$((missed + 1))
  elif grep -Eq "$pattern" "$log"; then
    echo "$name: failed as expected"
    grep -E "$pattern" "$log" | head -3 | sed 's/^/    /'
    expected=$((expected + 1))
  else
    echo "$name: failed, but not on its fault, see $log"
    missed=$((missed + 1))
  fi
}

# Runs a case's edit of a DEF, the placed one unless named, or counts a miss
edit_def() {
  local name=$1 source=${2:-$PLACED_DEF}
  if ! DEF=$source DEF_OUT=$CASE_DIR/$name.def $LAYOUT_RUN "tests/cases/$name.tcl" > "$CASE_DIR/$name.edit.log" 2>&1; then
    echo "$name: the edit failed, see $CASE_DIR/$name.edit.log"
    missed=$((missed + 1))
    return 1
  fi
}

# =============================================================================
# SRAM clock arrival
# =============================================================================

# One SRAM clock made late
run_case sram_clock_late '^FAULT: u_exp1_bank1 is clocked [0-9]+ ps after' \
  DEF="$DEF" SPEF="$SPEF" SDC_FILES="$SDC_FILES tests/cases/clock_sram_late.sdc" \
  $LAYOUT_RUN scripts/sram_clock.tcl

# No parasitics
rm -f "$CASE_DIR/absent.spef"
run_case sram_clock_no_spef 'cannot read .*absent\.spef' \
  DEF="$DEF" SPEF="$CASE_DIR/absent.spef" SDC_FILES="$SDC_FILES" \
  $LAYOUT_RUN scripts/sram_clock.tcl

# Parasitics cut off after their name map, which do not parse
truncated=$CASE_DIR/truncated.spef
sed '/^\*D_NET/,$d' "$SPEF" > "$truncated"
run_case sram_clock_truncated_spef 'truncated\.spef.*syntax error' \
  DEF="$DEF" SPEF="$truncated" SDC_FILES="$SDC_FILES" \
  $LAYOUT_RUN scripts/sram_clock.tcl

# Parasitics of the first net alone, so the clock nets have none
first_net=$CASE_DIR/first_net.spef
awk '/^\*D_NET/ { nets++ } nets <= 1 { print }' "$SPEF" > "$first_net"
run_case sram_clock_bare_clock_nets 'clock nets lack parasitics' \
  DEF="$DEF" SPEF="$first_net" SDC_FILES="$SDC_FILES" \
  $LAYOUT_RUN scripts/sram_clock.tcl

# SRAM clock pin off its net. The parasitics are copied after the edit, so
# that they are newer than the layout.
if edit_def sram_clock_pin_off "$DEF"; then
  cp "$SPEF" "$CASE_DIR/sram_clock_pin_off.spef"
  run_case sram_clock_pin_off 'u_exp1_bank1\.u_macro/A_CLK has no clock arrival' \
    DEF="$CASE_DIR/sram_clock_pin_off.def" SPEF="$CASE_DIR/sram_clock_pin_off.spef" SDC_FILES="$SDC_FILES" \
    $LAYOUT_RUN scripts/sram_clock.tcl
fi

# Parasitics older than the layout
stale=$CASE_DIR/stale.spef
cp "$SPEF" "$stale"
touch -d "@$(( $(stat -c %Y "$DEF") - 3600 ))" "$stale"
run_case sram_clock_stale_spef 'stale\.spef is older than' \
  DEF="$DEF" SPEF="$stale" SDC_FILES="$SDC_FILES" \
  $LAYOUT_RUN scripts/sram_clock.tcl

# =============================================================================
# Clock trees
# =============================================================================

# Clock path slew limit that no tree meets
run_case clock_slew_limit '^FAULT: (clk|hclk) (rise|fall) slew .* over the limit' \
  DEF="$DEF" SPEF="$SPEF" SDC_FILES="$SDC_FILES tests/cases/clock_slew_limit.sdc" \
  $LAYOUT_RUN scripts/clock_report.tcl

# No parasitics
rm -f "$CASE_DIR/absent.spef"
run_case clock_report_no_spef 'cannot read .*absent\.spef' \
  DEF="$DEF" SPEF="$CASE_DIR/absent.spef" SDC_FILES="$SDC_FILES" \
  $LAYOUT_RUN scripts/clock_report.tcl

# =============================================================================
# Utilization
# =============================================================================

if edit_def utilization_start_high; then
  run_case utilization_start_high '^FAULT: starting utilization is 5[5-9]\.' \
    DEF="$CASE_DIR/utilization_start_high.def" ROUTED_DEF="$DEF" $LAYOUT_RUN scripts/utilization.tcl
fi

if edit_def utilization_start_low; then
  run_case utilization_start_low '^FAULT: starting utilization is ([0-9]|[1-4][0-9])\.' \
    DEF="$CASE_DIR/utilization_start_low.def" ROUTED_DEF="$DEF" $LAYOUT_RUN scripts/utilization.tcl
fi

if edit_def utilization_region_full; then
  run_case utilization_region_full '^FAULT: channel exp0 is 7[0-9]\.[0-9]% full' \
    DEF="$CASE_DIR/utilization_region_full.def" ROUTED_DEF="$DEF" $LAYOUT_RUN scripts/utilization.tcl
fi

run_case utilization_no_routed_def 'cannot read .*absent\.def' \
  DEF="$PLACED_DEF" ROUTED_DEF="$CASE_DIR/absent.def" $LAYOUT_RUN scripts/utilization.tcl

echo "cases: $expected failed as expected, $missed did not"
[ "$missed" -eq 0 ]
