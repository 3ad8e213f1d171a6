#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flow_cases.sh    flow check against each bad placement case
# -----------------------------------------------------------------------------

# A case named flow_KIND_*.sdc is read after the mode constraints, and one
# named flow_KIND_*.tcl edits a copy of the placed database. Each must fail
# the flow check with a fault of its KIND.

set -u

declare -A fault_of=([sdc]=constraint [timing]=timing [macro]=macro [supply]=supply)

mkdir -p "$CASE_DIR"
expected=0
missed=0

for case in "$@"; do
  name=$(basename "${case%.*}")
  kind=${name#flow_}
  kind=${kind%%_*}
  fault=${fault_of[$kind]:-}
  log=$CASE_DIR/$name.log
  if [ -z "$fault" ]; then
    echo "$name: no fault kind '$kind'"
    missed=$((missed + 1))
    continue
  fi

  # Bad input
  odb=$ODB
  sdc_files=$SDC_FILES
  case $case in
    *.sdc)
      sdc_files="$SDC_FILES $case"
      ;;
    *.tcl)
      odb=$CASE_DIR/$name.odb
      if ! ODB_IN=$ODB ODB_OUT=$odb $LAYOUT_RUN "$case" > "$CASE_DIR/$name.edit.log" 2>&1; then
        echo "$name: the edit failed, see $CASE_DIR/$name.edit.log"
        missed=$((missed + 1))
        continue
      fi
      ;;
  esac

  # Check
  if ODB=$odb SDC_FILES=$sdc_files $LAYOUT_RUN scripts/check_flow.tcl > "$log" 2>&1; then
    echo "$name: passed the flow check"
    missed=$((missed + 1))
  elif grep -q "^FAULT $fault:" "$log"; then
    echo "$name: failed as expected"
    grep "^FAULT" "$log" | head -3 | sed 's/^/    /'
    expected=$((expected + 1))
  else
    echo "$name: failed, but with no $fault fault, see $log"
    missed=$((missed + 1))
  fi
done

echo "cases: $expected failed as expected, $missed did not"
[ "$missed" -eq 0 ]
