#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# views_cases.sh    view checks against faulty copies of the views
# -----------------------------------------------------------------------------

# Each case swaps one view for a faulty copy, and the check of that view must
# fail with a fault of the case's kind.

set -u

mkdir -p "$CASE_DIR"
expected=0
missed=0

read -r -a libraries <<< "$LIBERTY_FILES"
slow=${libraries[0]}
fast_index=$((${#libraries[@]} - 1))
fast=${libraries[$fast_index]}

# case, edit, source, fault
cases=(
  "lef_pin       $ABSTRACT pins"
  "lef_size      $ABSTRACT size"
  "lef_supply    $ABSTRACT supply"
  "lib_direction $fast     direction"
  "lib_corner    $slow     clock-to-output"
)

for row in "${cases[@]}"; do
  read -r kind source fault <<< "$row"
  name=views_$kind
  log=$CASE_DIR/$name.log

  # Faulty copy, named as the view it replaces
  case $kind in
    lef_*) copy=$CASE_DIR/$name/$(basename "$ABSTRACT") ;;
    lib_*) copy=$CASE_DIR/$name/$(basename "$fast") ;;
  esac
  mkdir -p "$(dirname "$copy")"
  if ! $PYTHON tests/cases/views_bad.py "$kind" "$source" "$copy" > "$log" 2>&1; then
    echo "$name: the copy failed, see $log"
    missed=$((missed + 1))
    continue
  fi

  # Check
  case $kind in
    lef_*)
      ABSTRACT=$copy $LAYOUT_RUN scripts/check_abstract.tcl >> "$log" 2>&1
      ;;
    lib_*)
      views=("${libraries[@]}")
      views[$fast_index]=$copy
      LIBERTY_FILES="${views[*]}" CHECK_DIR=$CASE_DIR/$name $STA_RUN scripts/check_timing_views.tcl >> "$log" 2>&1
      ;;
  esac
  status=$?

  if [ $status -eq 0 ]; then
    echo "$name: passed the check"
    missed=$((missed + 1))
  elif grep -q "^FAULT $fault:" "$log"; then
    echo "$name: failed as expected"
    grep "^FAULT $fault:" "$log" | head -2 | sed 's/^/    /'
    expected=$((expected + 1))
  else
    echo "$name: failed, but with no $fault fault, see $log"
    missed=$((missed + 1))
  fi
done

echo "cases: $expected failed as expected, $missed did not"
[ "$missed" -eq 0 ]
