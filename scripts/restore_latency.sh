#!/bin/bash
# ============================================================================
# restore_latency.sh : build and run the restore latency testbench
# ============================================================================
# usage: scripts/restore_latency.sh OUT_DIR [verilator options]
set -o pipefail

out=$1
shift
root=$(cd "$(dirname "$0")/.." && pwd)

rm -rf "$out"
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --top-module ame_restore_tb -o restore_tb "$@" \
  "$root"/rtl/ame_pkg.sv $(ls "$root"/rtl/*.sv | grep -v ame_pkg.sv) \
  "$root"/tb/models/fakeram7_256x32.sv "$root"/tb/models/ICGx1_ASAP7_75t_R.sv \
  "$root"/tb/restore/ame_restore_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo FAIL; exit 1; }

"$out/obj/restore_tb" +verilator+seed+1 2>&1 | tee "$out/run.log"
status=$?
last=$(grep -v '^-' "$out/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "PASS" ]; then
  exit 1
fi
