#!/bin/bash
mode=$1
mkdir -p "$OWN/logs"
log=$OWN/logs/floorplan_$mode.log
name=$(basename "$OWN_ODB")

if [ ! -f "$OWN_ODB" ] || [ ! -f "$OWN_FLOORPLAN_DB" ]; then
  echo "own-$mode: FAIL, $OWN_ODB or $OWN_FLOORPLAN_DB does not exist"
  exit 1
fi
FLOORPLAN_DB=$OWN_FLOORPLAN_DB CHECK_DB=$OWN_ODB $OPENROAD flow/check_floorplan.tcl > "$log" 2>&1

# Items of this target: each pattern must match exactly one line, and that line must pass.
if [ "$mode" = pins ]; then
  patterns=("every pin is on its interface's edge" "front-end pins lie north of the crossing bus"
    "crossing bus pins lie south of the equalizer" "fe_data pins are in lane order"
    "xbi_data pins are in lane order" "eq_data pins are in lane order" "xbo_data pins are in lane order"
    "te_smp_data pins are in lane order" "te_bin_data pins are in lane order")
else
  patterns=("floorplan utilization" "core aspect")
fi
passed=0
for pattern in "${patterns[@]}"; do
  lines=$(grep -E '^(PASS|FAIL): ' "$log" | grep -F -- "$pattern")
  if [ "$(grep -c . <<< "$lines")" -eq 1 ] && [[ $lines == PASS* ]]; then
    passed=$((passed + 1))
  else
    echo "  ${lines:-no line for: $pattern}"
  fi
done

# The check's other items are only listed here, as is a stop after this
# target's items.
others=$(grep '^FAIL' "$log" | grep -vF "${patterns[@]/#/-e}" | sed 's/^FAIL: //' | paste -sd ';' -)
if ! grep -qE '^[0-9]+ failed$' "$log"; then
  others="${others:+$others; }the check stopped early ($(grep -m1 '^Error' "$log" | cut -c1-100))"
fi
if [ "$mode" = pins ]; then
  figure="$passed of ${#patterns[@]} pin items (sides by interface, order along the west and east edges, lane order of six buses) on $name"
  [ "$passed" -eq ${#patterns[@]} ]
  verdict=$?
else
  final=$($OPENROAD signoff/own/utilization.tcl 2>&1 | grep '^utilization')
  aspect=$(grep -F 'core aspect' "$log" | sed 's/^[A-Z]*: //')
  starting=$(grep -F 'floorplan utilization' "$log" | sed 's/^[A-Z]*: //')
  figure="$aspect; $starting; final ${final:-utilization not measured} on $name"
  [ "$passed" -eq ${#patterns[@]} ] && [ -n "$final" ]
  verdict=$?
fi
if [ -n "$others" ]; then
  figure="$figure; note: $others"
fi
if [ $verdict -eq 0 ]; then
  echo "own-$mode: PASS, $figure"
else
  echo "own-$mode: FAIL, $figure; log in $log"
  exit 1
fi
