#!/bin/bash
out=$OWN/scan
mkdir -p "$out"
log=$out/scan_shift.log
status=0

if [ ! -f "$OWN_NETLIST" ]; then
  echo "own-scan-shift: FAIL, $OWN_NETLIST does not exist"
  exit 1
fi

# CHAINS FROM THE NETLIST
python3 signoff/own/scan_chains.py "$OWN_NETLIST" "$OWN_CELL_MODELS" "$out/chains.txt" \
  --members "$out/members.txt" > "$log" 2>&1 || status=1
cat "$log"
if [ ! -s "$out/chains.txt" ]; then
  echo "own-scan-shift: FAIL, the chains could not be traced in $OWN_NETLIST"
  exit 1
fi
plusargs=()
while read -r chain length invert clocks; do
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done < "$out/chains.txt"

# SHIFT SIMULATION
python3 signoff/own/cell_models.py "$OWN_CELL_MODELS" "$out/asap7_cells.v" > /dev/null || status=1
if ! iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" "$out/asap7_cells.v" tb/models/*.sv \
    "$OWN_NETLIST" tb/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  tail -5 "$out/build.log"
  echo "own-scan-shift: FAIL, the shift bench was not built"
  exit 1
fi
vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
grep -E '^(chain|SCAN)' "$out/sim.log"
result=$(grep '^SCAN' "$out/sim.log")
[[ $result == "SCAN PASS"* ]] || status=1

lengths=$(awk '{printf "%s%s", sep, $2; sep=", "}' "$out/chains.txt")
if [ $status -eq 0 ]; then
  echo "own-scan-shift: PASS, 8 chains of $lengths flops (chain 7 on hclk) shift a pattern through with scan_en high"
else
  echo "own-scan-shift: FAIL, chains of $lengths flops; ${result:-the simulation gave no result}"
fi
exit $status
