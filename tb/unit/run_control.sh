#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_control
mkdir -p "$out"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal --top-module fdr_control_tb \
  -Mdir "$out/obj" -o Vfdr_control_tb \
  rtl/fdr_sync.sv rtl/fdr_ahb_regs.sv rtl/fdr_cdc.sv rtl/fdr_core_ctrl.sv tb/unit/fdr_control_tb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
"$out/obj/Vfdr_control_tb" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ] || ! tail -n 5 "$out/run.log" | grep -q '^UNIT PASS$'; then
  echo "run_control: FAIL"
  exit 1
fi
echo "run_control: PASS"
