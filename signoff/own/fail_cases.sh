#!/bin/bash
cases=$OWN/cases
mkdir -p "$cases" "$OWN/logs"
failures=0

# expect NAME SYMPTOM TARGET [VARIABLE=VALUE...]: the target must fail and print the symptom.
expect() {
  local name=$1 symptom=$2
  shift 2
  local log=$OWN/logs/case_$name.log
  # Each case writes its results under its own folder, so that it never
  # overwrites those of the check's real run.
  if $MAKE -s "$@" OWN="$cases/results_$name" > "$log" 2>&1; then
    echo "case $name: FAIL, $1 passed a damaged input"
    failures=$((failures + 1))
  elif ! grep -qF -- "$symptom" "$log"; then
    tail -5 "$log"
    echo "case $name: FAIL, $1 failed without '$symptom', log in $log"
    failures=$((failures + 1))
  else
    echo "case $name: $1 rejected it as it should ($(grep -m1 -F -- "$symptom" "$log" | sed 's/^ *//' | cut -c1-160))"
  fi
}

# generate NAME COMMAND...: a case that cannot be made counts as a failure.
generate() {
  local name=$1
  shift
  if ! "$@" > "$OWN/logs/case_${name}_generate.log" 2>&1; then
    tail -5 "$OWN/logs/case_${name}_generate.log"
    echo "case $name: FAIL, the damaged input could not be made"
    failures=$((failures + 1))
    return 1
  fi
}

# FOUR-STATE
rtl=$(for file in $OWN_RTL; do [ "$(basename "$file")" = fdr_link_out.sv ] && echo "$cases/fourstate/fdr_link_out.sv" || echo "$file"; done)
generate fourstate python3 tests/cases/own_fourstate_lost_reset.py rtl/fdr_link_out.sv "$cases/fourstate/fdr_link_out.sv" &&
  expect fourstate "UNKNOWN te_smp_last" own-fourstate OWN_RTL="$(echo $rtl)"

# DATABASE CASES
for case in "slvt_swapped|own-slvt|own-slvt: FAIL, SLVT" \
    "outline_squeezed|own-outline|FAIL: core aspect" \
    "pins_lanes_swapped|own-pins|FAIL: te_smp_data pins are in lane order" \
    "scan_timing_unclocked|own-scan-timing-ss|scan flops are unclocked"; do
  IFS='|' read -r name target symptom <<< "$case"
  generate "$name" env SOURCE_DB="$OWN_ODB" DAMAGED_DB="$cases/$name.odb" $OPENROAD "tests/cases/own_$name.tcl" &&
    expect "$name" "$symptom" "$target" OWN_ODB="$cases/$name.odb"
done

# STALL
generate stall_multicycle bash tests/cases/own_stall_multicycle.sh constraints/func.sdc "$cases/stall_multicycle.sdc" &&
  expect stall_multicycle "set_multicycle_path covers a stall path" own-stall \
    OWN_SDC="$cases/stall_multicycle.sdc" OWN_OTHER_SDCS=

# A target that the stall paths cannot meet
expect stall_target "ps target" own-stall OWN_STALL_TARGET=1000

# SCAN SHIFT
generate scan_shift_cut python3 signoff/own/scan_chains.py "$OWN_NETLIST" "$OWN_CELL_MODELS" \
    "$cases/scan_chains.txt" --members "$cases/scan_members.txt" &&
  generate scan_shift_cut python3 tests/cases/own_scan_shift_cut.py "$OWN_NETLIST" "$cases/scan_members.txt" \
    "$cases/scan_shift_cut.v" &&
  expect scan_shift_cut "SCAN FAIL" own-scan-shift OWN_NETLIST="$cases/scan_shift_cut.v"

if [ $failures -eq 0 ]; then
  echo "own-checks-fail: PASS, every own check rejected its damaged input"
else
  echo "own-checks-fail: FAIL, $failures cases were not rejected as they should be"
  exit 1
fi
