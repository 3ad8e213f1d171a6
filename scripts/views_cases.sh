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

read -r -a corners <<< "$CORNERS"
slow=${corners[0]}
fast=${corners[${#corners[@]} - 1]}

view() {
  echo "$VIEWS/${DESIGN}$1"
}

# Copy of a Liberty view with the late or early clock-to-output arc of one
# output pin, or both, scaled by a factor. The early arc is the timing group
# with sdf_cond.
scale_arc() {
  awk -v arc="$3" -v pin="$4" -v factor="$5" '
    function scale(line,    head, body, tail, count, numbers, i) {
      head = substr(line, 1, index(line, "\"") )
      body = substr(line, index(line, "\"") + 1)
      tail = substr(body, index(body, "\""))
      body = substr(body, 1, index(body, "\"") - 1)
      count = split(body, numbers, ",")
      body = ""
      for (i = 1; i <= count; i++) {
        body = body (i > 1 ? "," : "") sprintf("%.5f", numbers[i] * factor)
      }
      return head body tail
    }
    index($0, "pin(\"" pin "\")") { inside = 1; print; next }
    inside && /^ *pin\(/ { inside = 0 }
    inside && /timing\(\) *\{/ { early = 0 }
    inside && /sdf_cond/ { early = 1 }
    inside && (arc == "both" || early == (arc == "early")) && /cell_(rise|fall)\(/ { table = 1 }
    table && /"/ { $0 = scale($0); scaled++ }
    table && /\);/ { table = 0 }
    { print }
    END {
      if (scaled == 0) { print "no " arc " arc of " pin " found" > "/dev/stderr"; exit 1 }
    }
  ' "$1" > "$2"
}

# case, view that is copied, fault. Both arcs of tx_data[11] are made 3 %
# later, the early one toward a launch path with more reconvergence credit
# than the earliest one, which a check that read the least-slack path would
# pass. The late arc moves with it, since in release 2.1 the two stand under
# 1 % apart, so that the early arc stays the earlier.
cases=(
  "lef_pin          .lef                       pins"
  "lef_size         .lef                       size"
  "lef_supply       .lef                       supply"
  "lef_obstruction  .lef                       obstruction"
  "lef_order        .lef                       order"
  "lef_layer        .lef                       layer"
  "gds_supply       .gds                       supply"
  "gds_macro        .gds                       macro"
  "netlist_cell     .v                         netlist"
  "spef_edit        _${slow}.spef              spef"
  "lib_direction    _func_${fast}.lib          direction"
  "lib_corner       _func_${slow}.lib          corner"
  "lib_arcs         _shift_${fast}.lib         arcs"
  "lib_scaled       _func_${slow}.lib          arc: tx_valid\[3\] late against clk"
  "lib_early        _func_${slow}.lib          arc: tx_data\[11\] early against clk"
  "sdc_source       _func_${slow}.sdc          self-contained"
  "sdc_budget       _func_${slow}.sdc          state"
  "sdc_reason       _shift_${slow}.sdc         reason"
  "activity_pin     activity                   activity"
)

for row in "${cases[@]}"; do
  read -r kind suffix fault <<< "$row"
  name=views_$kind
  log=$CASE_DIR/$name.log
  work=$CASE_DIR/$name
  mkdir -p "$work"

  # Faulty copy, named as the view it replaces
  if [ "$suffix" = activity ]; then
    source=$SIGNOFF_DIR/activity/activity.tcl
  else
    source=$(view "$suffix")
  fi
  case $kind in
    lib_corner) copy=$work/${DESIGN}_func_${fast}.lib ;;
    *)          copy=$work/$(basename "$source") ;;
  esac
  if [ "$kind" = lib_scaled ]; then
    scale_arc "$source" "$copy" late "tx_valid[3]" 1.05 > "$log" 2>&1
  elif [ "$kind" = lib_early ]; then
    scale_arc "$source" "$copy" both "tx_data[11]" 1.03 > "$log" 2>&1
  else
    $PYTHON tests/cases/views_bad.py "$kind" "$source" "$copy" "$LAYER_MAP" > "$log" 2>&1
  fi
  if [ $? -ne 0 ]; then
    echo "$name: the copy failed, see $log"
    missed=$((missed + 1))
    continue
  fi

  # Check of that view
  case $kind in
    lef_pin | lef_size | lef_supply | lef_obstruction)
      ABSTRACT=$copy $LAYOUT_RUN scripts/check_abstract.tcl >> "$log" 2>&1
      ;;
    lef_order | lef_layer)
      $PYTHON scripts/check_pin_order.py "$copy" "$(view _pin_order.txt)" --layer "south=$PIN_LAYER_SOUTH_NORTH" \
        --layer "north=$PIN_LAYER_SOUTH_NORTH" --layer "west=$PIN_LAYER_WEST" >> "$log" 2>&1
      ;;
    gds_*)
      $PYTHON_EXE scripts/check_gds_view.py "$copy" --final "$FINAL_GDS" --abstract "$(view .lef)" \
        --layer-map "$LAYER_MAP" --design "$DESIGN" --macro "$SRAM" --macros 8 \
        --signoff "$SIGNOFF_DIR/report.json" >> "$log" 2>&1
      ;;
    netlist_cell | spef_edit)
      netlist=$(view .v)
      spef=$(view "_${slow}.spef")
      [ "$kind" = netlist_cell ] && netlist=$copy
      [ "$kind" = spef_edit ] && spef=$copy
      $PYTHON scripts/check_netlist_spef.py --def "$DEF" --design "$DESIGN" --netlist "$netlist" \
        --physical-netlist "$(view _physical.v)" --lef ${LEF_FILES#* } --ties $TIES --signoff "$SIGNOFF_DIR" \
        --spef "$slow=$spef" >> "$log" 2>&1
      ;;
    lib_scaled | lib_early)
      mode=func
      MODE=$mode CORNER=$slow SIDE=block ODB=$ODB LIB_FILES="$SLOW_LIBS" SPEF=$(view "_${slow}.spef") \
        SDC=$VIEWS/model/${DESIGN}_${mode}_${slow}.lib.sdc FIGURES=$work/block.tsv \
        $LAYOUT_RUN scripts/compare_port_arcs.tcl >> "$log" 2>&1 &&
      MODE=$mode CORNER=$slow SIDE=view LIBERTY=$copy SDC=$VIEWS/model/${DESIGN}_${mode}_${slow}.lib.sdc \
        FIGURES=$work/block.tsv RESULT=$work/arcs.tsv $STA_RUN scripts/compare_port_arcs.tcl >> "$log" 2>&1
      ;;
    lib_*)
      mode=func
      [ "$kind" = lib_arcs ] && mode=shift
      views=()
      for corner in "${corners[@]}"; do
        if [ "$(basename "$copy")" = "${DESIGN}_${mode}_${corner}.lib" ]; then
          views+=("$copy")
        else
          views+=("$(view "_${mode}_${corner}.lib")")
        fi
      done
      MODE=$mode CORNERS="$CORNERS" LIBERTY_FILES="${views[*]}" CHECK_DIR=$work \
        $STA_RUN scripts/check_timing_views.tcl >> "$log" 2>&1
      ;;
    sdc_source | sdc_budget)
      pair=func_$slow
      SDC_FILES=$copy LIB_FILES="$SLOW_LIBS" NETLIST=$(view _physical.v) SPEF=$(view "_${slow}.spef") \
        RESULT=$work/flat.tsv EFFECTIVE=$work/flat.sdc $VIEW_STA_RUN scripts/time_flat_sdc.tcl >> "$log" 2>&1 &&
      $PYTHON scripts/check_sdc_views.py --view func "$slow" "$copy" "$VIEW_CHECKS/${pair}_project.tsv" \
        "$work/flat.tsv" "$VIEW_CHECKS/${pair}_project.sdc" "$work/flat.sdc" >> "$log" 2>&1
      ;;
    sdc_reason)
      pair=shift_$slow
      $PYTHON scripts/check_sdc_views.py --view shift "$slow" "$copy" "$VIEW_CHECKS/${pair}_project.tsv" \
        "$VIEW_CHECKS/${pair}_flat.tsv" "$VIEW_CHECKS/${pair}_project.sdc" "$VIEW_CHECKS/${pair}_flat.sdc" \
        >> "$log" 2>&1
      ;;
    activity_pin)
      CORNER=$slow LIB_FILES="$SLOW_LIBS" NETLIST=$(view _physical.v) SPEF=$(view "_${slow}.spef") \
        SDC=$(view "_func_${slow}.sdc") ACTIVITY=$copy RESULT=$work/power.tsv \
        $STA_RUN scripts/power_by_corner.tcl >> "$log" 2>&1
      ;;
  esac
  status=$?

  if [ $status -eq 0 ]; then
    echo "$name: passed the check"
    missed=$((missed + 1))
  elif grep -q "^FAULT $fault:" "$log"; then
    echo "$name: failed as expected"
    grep "^FAULT $fault:" "$log" | head -2 | cut -c1-160 | sed 's/^/    /'
    expected=$((expected + 1))
  else
    echo "$name: failed, but with no $fault fault, see $log"
    missed=$((missed + 1))
  fi
done

echo "cases: $expected failed as expected, $missed did not"
[ "$missed" -eq 0 ]
