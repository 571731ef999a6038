#!/bin/bash
# Usage: tb/run_bench.sh [--stub] [test ...]
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${BENCH_OUT:-$ROOT/build/tb}
cd "$ROOT"

mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
MODELS=(tb/models/*.sv tb/cells/icg_cells.sv)

if [ "${1:-}" = "--stub" ]; then
  shift
  mkdir -p "$ROOT/build/tb_stub"
  sed -n '1,/^);/p' rtl/mukdahan_fdr.sv > "$ROOT/build/tb_stub/mukdahan_fdr.sv"
  echo "endmodule" >> "$ROOT/build/tb_stub/mukdahan_fdr.sv"
  SOURCES=("$ROOT/build/tb_stub/mukdahan_fdr.sv")
  OUT=$ROOT/build/tb/stub
else
  SOURCES=("${RTL[@]}" "${MODELS[@]}")
fi

ALL_TESTS=("+test=workload +seed=1" "+test=stalls +seed=2" "+test=stalls +seed=3" "+test=core_reset +seed=4"
           "+test=fabric_reset +seed=5" "+test=table_load +seed=6" "+test=overflow +seed=7"
           "+test=stall_drops +seed=8" "+test=ahb +seed=9" "+test=vectors +seed=10"
           "+test=slow_core +seed=11 +clk_ns=4.3" "+test=counter_carries +seed=12 +clk_ns=0.3")

mkdir -p "$OUT"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -O1 -MAKEFLAGS "OPT_FAST=${OPT_FAST:--O1} OPT_GLOBAL=-O1" --x-initial unique --x-assign unique --top-module mukdahan_fdr_tb -Itb --Mdir "$OUT/obj" -o bench \
  "${SOURCES[@]}" tb/mukdahan_fdr_tb.sv > "$OUT/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 "%Error" "$OUT/build.log"
  echo "build failed, see $OUT/build.log"
  exit 1
fi

if [ $# -gt 0 ]; then
  TESTS=()
  for name in "$@"; do
    for entry in "${ALL_TESTS[@]}"; do
      case "$entry" in "+test=$name "*) TESTS+=("$entry") ;; esac
    done
  done
else
  TESTS=("${ALL_TESTS[@]}")
fi

status=0
for entry in "${TESTS[@]}"; do
  log=$OUT/run.$(echo "$entry" | tr -d '+' | tr ' =' ',_').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$OUT/obj/bench" +verilator+seed+1 $entry +period_ns=0.888 > "$log" 2>&1
  end=$(date +%s.%N)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  [ -n "$verdict" ] || verdict="no verdict"
  case "$verdict" in "BENCH PASS") ;; *) status=1 ;; esac
  printf "%-32s %6.1f s  %s\n" "$entry" "$(echo "$end - $start" | bc)" "$verdict"
  grep -E "^FIGURE (reader|rotator)" "$log"
done
exit $status
