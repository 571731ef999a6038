#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_rotator"
seed=${1:-1}
simulator=${2:-verilator}
log="$build/run_${simulator}_seed$seed.log"
sources=(
  tb/cells/icg_cells.sv
  tb/models/fakeram7_256x32.sv
  rtl/fdr_clock_gate.sv
  rtl/fdr_table_ram.sv
  rtl/fdr_rotator_lane.sv
  tb/unit/fdr_rotator_lane_tb.sv
)

mkdir -p "$build"
cd "$root"

case "$simulator" in
  verilator)
    verilator --binary --timing -j 2 --timescale 1ns/1ps \
      --top-module fdr_rotator_lane_tb \
      -Mdir "$build/obj" -o fdr_rotator_lane_tb \
      "${sources[@]}" > "$build/build.log"
    "$build/obj/fdr_rotator_lane_tb" "+seed=$seed" | tee "$log"
    ;;
  icarus)
    # Four-state run on a hundredth of the traffic, to keep it short.
    iverilog -g2012 -s fdr_rotator_lane_tb -o "$build/fdr_rotator_lane_tb.vvp" "${sources[@]}"
    vvp -n "$build/fdr_rotator_lane_tb.vvp" "+seed=$seed" +scale=1 | tee "$log"
    ;;
  *)
    echo "unknown simulator: $simulator"
    exit 1
    ;;
esac

if grep -q "BENCH FAIL" "$log" || ! grep -qx "BENCH PASS" "$log"; then
  echo "rotator lane unit bench failed (seed $seed, $simulator)"
  exit 1
fi
