#!/usr/bin/env bash
# Usage: run_top_smoke.sh [+drift=N] [+stalls=1] [+overflow=1]
# LANES=2 builds the small variant, SIM=icarus runs it four-state.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
lanes=${LANES:-4}
sim=${SIM:-verilator}
build="$root/build/unit_top/$sim-lanes$lanes"
mkdir -p "$build"
cd "$root"

sources=(
  tb/cells/icg_cells.sv
  tb/models/fakeregfile_128x64.sv
  tb/models/fakeram7_256x32.sv
  rtl/*.sv
  tb/unit/fdr_top_smoke_tb.sv
)

if [ "$sim" = icarus ]; then
  echo '`timescale 1ns/1ps' > "$build/timescale.sv"
  iverilog -g2012 -s fdr_top_smoke_tb -P fdr_top_smoke_tb.LANES="$lanes" \
    -o "$build/fdr_top_smoke_tb.vvp" "$build/timescale.sv" "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "top smoke bench did not build"
    exit 1
  }
  vvp -n "$build/fdr_top_smoke_tb.vvp" "$@" | tee "$build/run.log"
else
  verilator --binary --timing -j 3 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module fdr_top_smoke_tb -GLANES="$lanes" \
    -Mdir "$build/obj" -o fdr_top_smoke_tb \
    "${sources[@]}" > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "top smoke bench did not build"
    exit 1
  }
  "$build/obj/fdr_top_smoke_tb" "$@" | tee "$build/run.log"
fi

if grep -q "BENCH FAIL" "$build/run.log" || ! grep -qx "BENCH PASS" "$build/run.log"; then
  echo "top smoke bench failed"
  exit 1
fi
