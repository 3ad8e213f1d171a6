#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# clock_edge_table.sh    slowest clock edge of each mode and corner
# -----------------------------------------------------------------------------

# Each log is one clock report session, named MODE_CORNER.log. A session
# passes only on its own pass line, so a crash or a missing result line
# counts as a failure.

set -u

limit=$1
shift
failed=0
rows=()
faults=()

for log in "$@"; do
  session=$(basename "${log%.log}")
  mode=${session%%_*}
  corner=${session#*_}
  result=$(grep -m1 "^clock edge at $corner in $mode mode: " "$log" 2>/dev/null)
  if [[ $result =~ worst\ ([0-9.]+)\ ns\ at\ ([^ ]+)\ on\ ([^ ,]+),\ ([0-9]+)\ of\ ([0-9]+)\ pins ]]; then
    worst=${BASH_REMATCH[1]}
    pin=${BASH_REMATCH[2]}
    clock=${BASH_REMATCH[3]}
    over=${BASH_REMATCH[4]}
    pins=${BASH_REMATCH[5]}
  else
    worst=-
    pin="no result, see $log"
    clock=-
    over=-
    pins=-
  fi
  if grep -q "^clock report at $corner in $mode mode: passed" "$log" 2>/dev/null && [ "$worst" != - ]; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
    while IFS= read -r line; do
      faults+=("$mode $corner: $line")
    done < <(grep '^FAULT: ' "$log" 2>/dev/null | grep -v ' slew .* over the limit of \| more clock pin slews over' |
             sed 's/^FAULT: //'
             awk -v limit="$limit" '/^Slowest edges/ { listed = 1; next }
                                    listed && NF == 3 && $2 + 0 > limit + 0 { print $3 " " $2 " ns on " $1; if (++n == 5) exit }
                                    listed && NF != 3 { exit }' "$log" 2>/dev/null)
  fi
  rows+=("$(printf '%-6s %-16s %7s  %-6s %6s %6s  %-5s %s' "$mode" "$corner" "$worst" "$clock" "$over" "$pins" \
    "$verdict" "$pin")")
done

# =============================================================================
# Report
# =============================================================================

echo "Clock network edges, larger of rise and fall, in ns against $limit ns"
printf '%-6s %-16s %7s  %-6s %6s %6s  %-5s %s\n' Mode Corner Worst Clock Over Pins Check "Worst pin"
printf '%s\n' "${rows[@]}"
if [ ${#faults[@]} -gt 0 ]; then
  echo ""
  echo "Faults and the slowest pins over the limit, worst first in each session:"
  printf '  %s\n' "${faults[@]}"
fi
echo ""
if [ $failed -gt 0 ]; then
  echo "clock edges: $failed of $# sessions failed"
  exit 1
fi
echo "clock edges: every pin within $limit ns in $# sessions"
