#!/usr/bin/env bash
# ============================================================================
# lane_rate.sh : lane cycles per one-beat segment, by kind
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/lane_rate
mkdir -p "$out"

mapfile -t files < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 3 --Mdir "$out/obj" --top-module ame_tb -o bench \
     -Itb -Irtl tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv \
     "${files[@]}" > "$out/build.log" 2>&1; then
  echo "LANE-RATE FAIL: the bench does not build, see $out/build.log"
  exit 1
fi

# The rate program is not one of sign-off's runs. Its plain window is inside
# the tolerance and checked, the others are past it and only measured.
# RATE_TEST names another program, for the check's bad input
program="${RATE_TEST:-rate}"
"$out/obj/bench" +test="$program" +period_ns=0.96 > "$out/rate.log" 2>&1
grep -E "^NOTE (lane_cycles_per_segment|ingress_extra_stall_cycles)" "$out/rate.log"
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/rate.log" | tail -1)
figures=$(grep -c "^NOTE lane_cycles_per_segment" "$out/rate.log")
echo "${verdict:-no verdict}"

if [ "$verdict" != "BENCH PASS" ] || [ "$figures" -ne 5 ]; then
  grep -m 5 "ERROR" "$out/rate.log"
  echo "LANE-RATE FAIL: $figures of 5 figures, see $out/rate.log"
  exit 1
fi
echo "LANE-RATE PASS"
