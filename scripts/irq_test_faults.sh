#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# irq_test_faults.sh    planted IRQ_TEST faults against their bench runs
# -----------------------------------------------------------------------------

# A fault counts as caught only where the bench check that its file names
# reports it. A named run that fails on other checks alone has not caught it,
# and a run with no verdict, or whose error lines cannot be read, fails the
# script, as does a fault file that does not apply.

set -u

cd "$(dirname "$0")/.."

: "${SOURCE:?}" "${CASE_DIR:?}" "${PARALLEL:=4}"
if [ $# -eq 0 ]; then
  echo "irq-test-faults: no fault given" >&2
  exit 2
fi
if [ ! -f "$SOURCE/design.json" ]; then
  echo "irq-test-faults: $SOURCE holds no patched sources" >&2
  exit 2
fi

rm -rf "$CASE_DIR"
mkdir -p "$CASE_DIR"
errors=0

# Copy of the sources under its own design description
copy_source() {
  local target=$1
  mkdir -p "$target"
  cp -r "$SOURCE/rtl" "$SOURCE/tb" "$target/"
  python3 - "$SOURCE" "$target" <<'PYTHON'
import json
import os
import sys

source, target = sys.argv[1:]
with open(f"{source}/design.json") as handle:
    design = json.load(handle)

def moved(path):
    if not path.startswith(source + "/"):
        sys.exit(f"irq-test-faults: {path} lies outside {source}")
    return target + path[len(source):]

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for path in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(path):
        sys.exit(f"irq-test-faults: {path} is missing from the copy")

with open(f"{target}/design.json", "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PYTHON
}

# Faulty copies, the runs of each and the check that must report it
faults=()
declare -A runs_of
declare -A check_of
all_runs=()
for file in "$@"; do
  fault=$(basename "$file" .patch)
  runs=$(sed -n 's/^# Bench runs: *//p' "$file")
  if [ -z "$runs" ]; then
    echo "$fault: no bench runs named in $file"
    errors=$((errors + 1))
    continue
  fi
  if [ "$(grep -c '^# Bench check: ' "$file")" -ne 1 ]; then
    echo "$fault: $file must name exactly one bench check"
    errors=$((errors + 1))
    continue
  fi
  check=$(sed -n 's/^# Bench check: *//p' "$file")
  grep -Eq -- "$check" /dev/null
  if [ $? -eq 2 ] || [ -z "$check" ]; then
    echo "$fault: the bench check of $file is not an extended regular expression"
    errors=$((errors + 1))
    continue
  fi
  if ! copy_source "$CASE_DIR/$fault/src"; then
    errors=$((errors + 1))
    continue
  fi
  if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet \
      -d "$CASE_DIR/$fault/src" < "$file"; then
    echo "$fault: $file does not apply to $SOURCE"
    errors=$((errors + 1))
    continue
  fi
  faults+=("$fault")
  runs_of[$fault]=$runs
  check_of[$fault]=$check
  all_runs+=($runs)
done

# The unchanged copy runs every named run and must pass them all
baseline=unchanged
copy_source "$CASE_DIR/$baseline/src" || exit 2
runs_of[$baseline]=$(printf '%s\n' "${all_runs[@]}" | sort -u | tr '\n' ' ')

# One run a process, PARALLEL side by side
run_bench() {
  local fault=$1 run=$2
  DESIGN_JSON=$CASE_DIR/$fault/src/design.json BENCH_DIR=$CASE_DIR/$fault/$run SIM_THREADS=1 SEEDS=1 \
    bash tools/sim_bench.sh "$run" > "$CASE_DIR/$fault/$run.result" 2>&1
}

for fault in "$baseline" "${faults[@]}"; do
  for run in ${runs_of[$fault]}; do
    while [ "$(jobs -rp | wc -l)" -ge "$PARALLEL" ]; do
      wait -n
    done
    run_bench "$fault" "$run" &
  done
done
wait

# Verdict of one run against a check, and the errors that the bench counted.
# The bench prints only its first errors, so a check that is not among them
# leaves the run undecided (hidden) rather than failed for another reason.
verdict_of() {
  local fault=$1 run=$2 check=$3
  local result=$CASE_DIR/$fault/$run.result
  local passed="^$run \(([^)]+)\): BENCH PASS, exit 0$"
  local failed="^$run \(([^)]+)\): BENCH FAIL \(([0-9]+) errors in $run\), exit [0-9]+$"
  local error_line="^ERROR [0-9]+\.[0-9]+ ns \[$run/[^]]*\] .+$"
  local line start count log shown verdict=pass total=0 rank=0
  local -A rank_of=([pass]=0 [other]=1 [hidden]=2 [check]=3 [none]=4)

  if [ ! -s "$result" ]; then
    echo none 0
    return
  fi
  while IFS= read -r line; do
    if [[ $line =~ $passed ]]; then
      continue
    elif [[ ! $line =~ $failed ]]; then
      echo none 0
      return
    fi
    start=${BASH_REMATCH[1]}
    count=${BASH_REMATCH[2]}
    total=$((total + count))
    if [ "$start" = four-state ]; then
      log=$CASE_DIR/$fault/$run/$run.log
    else
      log=$CASE_DIR/$fault/$run/$run.$start.log
    fi
    shown=$(grep -c '^ERROR ' "$log" 2> /dev/null)
    if [ ! -f "$log" ] || grep '^ERROR ' "$log" | grep -Evq -- "$error_line" || [ "$shown" -gt "$count" ]; then
      line=none
    elif grep '^ERROR ' "$log" | sed -E 's/^ERROR [0-9.]+ ns //' | grep -Eq -- "$check"; then
      line=check
    elif [ "$shown" -lt "$count" ]; then
      line=hidden
    else
      line=other
    fi
    if [ "${rank_of[$line]}" -gt "$rank" ]; then
      verdict=$line
      rank=${rank_of[$line]}
    fi
  done < "$result"
  echo "$verdict $total"
}

# Error lines of a run's logs without their time
errors_of() {
  grep -h '^ERROR ' "$CASE_DIR/$1/$2"/*.log 2> /dev/null | sed -E 's/^ERROR [0-9.]+ ns //'
}

# Baseline
for run in ${runs_of[$baseline]}; do
  read -r verdict total < <(verdict_of "$baseline" "$run" '^$')
  if [ "$verdict" != pass ]; then
    echo "$baseline: $run did not pass ($verdict, $total errors), see $CASE_DIR/$baseline/$run"
    errors=$((errors + 1))
  fi
done

# Faults
caught=0
other=0
missed=0
declare -A summary
for fault in "${faults[@]}"; do
  check=${check_of[$fault]}
  reporting=()
  failing=()
  hidden=()
  passed=()
  unjudged=0
  for run in ${runs_of[$fault]}; do
    read -r verdict total < <(verdict_of "$fault" "$run" "$check")
    counted="$total errors"
    [ "$total" -eq 1 ] && counted="1 error"
    case $verdict in
      check)  reporting+=("$run ($counted)") ;;
      other)  failing+=("$run ($counted)") ;;
      hidden) hidden+=("$run ($counted)") ;;
      pass)   passed+=("$run") ;;
      *)
        echo "$fault: $run gave no verdict or an unreadable error line, see $CASE_DIR/$fault/$run"
        unjudged=1
        ;;
    esac
  done

  if [ $unjudged -eq 1 ]; then
    errors=$((errors + 1))
    summary[$fault]="not judged"
    echo "$fault: not judged"
  elif [ ${#reporting[@]} -gt 0 ]; then
    caught=$((caught + 1))
    summary[$fault]="caught"
    line="$fault: caught by its check in $(printf '%s, ' "${reporting[@]}")"
    echo "${line%, }"
  elif [ ${#hidden[@]} -gt 0 ]; then
    errors=$((errors + 1))
    summary[$fault]="not judged"
    line="$fault: not judged, its check is not among the errors shown by $(printf '%s, ' "${hidden[@]}")"
    echo "${line%, }"
  elif [ ${#failing[@]} -gt 0 ]; then
    other=$((other + 1))
    summary[$fault]="other check"
    line="$fault: not caught by its check, failed for another reason in $(printf '%s, ' "${failing[@]}")"
    echo "${line%, }"
  else
    missed=$((missed + 1))
    summary[$fault]="not caught"
    echo "$fault: not caught, every run passed (${runs_of[$fault]% })"
  fi

  echo "    check     $check"
  for run in ${runs_of[$fault]}; do
    [ -d "$CASE_DIR/$fault/$run" ] || continue
    first=$(errors_of "$fault" "$run" | grep -E -m 1 -- "$check")
    if [ -n "$first" ]; then
      echo "    reported  $first"
    else
      first=$(errors_of "$fault" "$run" | head -1)
      [ -n "$first" ] && echo "    failed    $first"
    fi
  done
  if [ ${#passed[@]} -gt 0 ]; then
    echo "    passed    ${passed[*]}"
  fi
done

# Summary table
echo
printf '%-26s %-30s %s\n' Fault Runs Verdict
for fault in "${faults[@]}"; do
  printf '%-26s %-30s %s\n' "$fault" "$(echo ${runs_of[$fault]})" "${summary[$fault]}"
done
echo
echo "irq-test-faults: $caught of ${#faults[@]} faults caught by their check, $other failed for another reason," \
     "$missed not caught, $errors errors"
[ "$caught" -eq ${#faults[@]} ] && [ "$errors" -eq 0 ] && [ ${#faults[@]} -eq $# ]
