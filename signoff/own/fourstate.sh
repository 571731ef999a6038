#!/bin/bash
out=$OWN/fourstate
mkdir -p "$out"
status=0
results=()

# Known messages: Icarus's note on constant selects in the RTL, and the kit's
# asynchronous-reset flop, whose specify block Icarus cannot read. That flop
# is on the flow's don't-use list.
known='sorry: constant selects in always_\* processes|sorry: ifnone with an edge-sensitive path'

simulate() {
  local name=$1
  shift
  local log=$out/$name.log
  if ! iverilog -g2012 -s fourstate_tb -o "$out/$name.vvp" "$@" tb/fourstate_tb.sv > "$log" 2>&1; then
    grep -vE "$known" "$log" | head -5
    results+=("$name: not built")
    status=1
    return
  fi
  grep -vE "$known" "$log" | head -5
  vvp -n "$out/$name.vvp" >> "$log" 2>&1
  grep '^UNKNOWN' "$log"
  local result
  result=$(grep '^FOURSTATE' "$log")
  results+=("$name: ${result:-no result}")
  [[ $result == "FOURSTATE PASS"* ]] || status=1
}

simulate rtl $OWN_RTL tb/models/*.sv tb/cells/icg_cells.sv

if [ -f "$OWN_NETLIST" ]; then
  python3 signoff/own/cell_models.py "$OWN_CELL_MODELS" "$out/asap7_cells.v" > /dev/null || status=1
  simulate netlist "$out/asap7_cells.v" tb/models/*.sv "$OWN_NETLIST"
else
  results+=("netlist: $OWN_NETLIST does not exist")
  status=1
fi

summary=$(printf '%s; ' "${results[@]}" | sed 's/FOURSTATE //g; s/; $//')
if [ $status -eq 0 ]; then
  echo "own-fourstate: PASS, $summary"
else
  echo "own-fourstate: FAIL, $summary"
fi
exit $status
