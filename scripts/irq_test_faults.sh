#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# irq_test_faults.sh    planted IRQ_TEST faults against their bench runs
# -----------------------------------------------------------------------------

# Each fault file is a patch of the 1.2 sources with a line "# Bench runs:"
# that names the runs which must catch it. A fault is caught when one of its
# runs ends in BENCH FAIL. A run that ends with no verdict catches nothing
# and fails the script, as does a fault file that does not apply.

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

# Faulty copies and the runs of each
faults=()
declare -A runs_of
all_runs=()
for file in "$@"; do
  fault=$(basename "$file" .patch)
  runs=$(sed -n 's/^# Bench runs: *//p' "$file")
  if [ -z "$runs" ]; then
    echo "$fault: no bench runs named in $file"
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

# Verdict of one run: pass, fail or none
verdict_of() {
  local result=$1
  if grep -Eq ': BENCH PASS, exit 0$' "$result"; then
    echo pass
  elif grep -Eq ': BENCH FAIL' "$result"; then
    echo fail
  else
    echo none
  fi
}

# Baseline
for run in ${runs_of[$baseline]}; do
  verdict=$(verdict_of "$CASE_DIR/$baseline/$run.result")
  if [ "$verdict" != pass ]; then
    echo "$baseline: $run did not pass ($verdict), see $CASE_DIR/$baseline/$run"
    errors=$((errors + 1))
  fi
done

# Faults
caught=0
missed=0
for fault in "${faults[@]}"; do
  catchers=()
  passed=()
  for run in ${runs_of[$fault]}; do
    result=$CASE_DIR/$fault/$run.result
    case $(verdict_of "$result") in
      fail) catchers+=("$run ($(grep -Eo '[0-9]+ errors' "$result" | head -1))") ;;
      pass) passed+=("$run") ;;
      *)
        echo "$fault: $run gave no verdict, see $CASE_DIR/$fault/$run"
        errors=$((errors + 1))
        ;;
    esac
  done
  if [ ${#catchers[@]} -gt 0 ]; then
    caught=$((caught + 1))
    line="$fault: caught by $(printf '%s, ' "${catchers[@]}")"
    line=${line%, }
    if [ ${#passed[@]} -gt 0 ]; then
      line="$line; passed ${passed[*]}"
    fi
    echo "$line"
    grep -ho '^ERROR [0-9.]* ns \[[^]]*\]' "$CASE_DIR/$fault"/*/*.log | sed 's/^ERROR [0-9.]* ns //; s/cycle [0-9]*/cycle N/' | \
      sort -u | sed 's/^/    /'
  elif [ ${#passed[@]} -eq $(wc -w <<< "${runs_of[$fault]}") ]; then
    missed=$((missed + 1))
    echo "$fault: not caught, every run passed (${runs_of[$fault]% })"
  else
    echo "$fault: not judged"
  fi
done

echo "irq-test-faults: $caught of ${#faults[@]} faults caught, $missed not caught, $errors errors"
[ "$missed" -eq 0 ] && [ "$errors" -eq 0 ] && [ ${#faults[@]} -eq $# ]
