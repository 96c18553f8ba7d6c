#!/usr/bin/env bash
# ============================================================================
# bench_cut_gate.sh : scan run must catch a cut test enable
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cut="${1:?usage: bench_cut_gate.sh PATH_TEXT}"
out=build/bench_cut_gate
mkdir -p "$out"

# Design and bench files of design.json, with the kit's gate replaced
mapfile -t files < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$out/obj" --top-module ame_tb -o bench \
     -Itb -Irtl tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tests/cases/icg_test_enable_cut.sv \
     "${files[@]}" > "$out/build.log" 2>&1; then
  echo "CUT-GATE FAIL: the bench does not build, see $out/build.log"
  exit 1
fi

# The same build with no gate cut, then with the gates named
verdict() { grep -E "^BENCH (PASS|FAIL)" "$1" | tail -1; }
"$out/obj/bench" +test=scan +period_ns=0.96 > "$out/intact.log" 2>&1
"$out/obj/bench" +test=scan +cut_gate="$cut" +period_ns=0.96 > "$out/cut.log" 2>&1
cut_count=$(grep -c "test enable cut" "$out/cut.log")
echo "no gate cut: $(verdict "$out/intact.log")"
echo "$cut_count test enables cut at $cut: $(verdict "$out/cut.log")"
grep -m 5 "ERROR" "$out/cut.log"

if [ "$(verdict "$out/intact.log")" != "BENCH PASS" ]; then
  echo "CUT-GATE FAIL: the scan run fails with no gate cut"
  exit 1
fi
if [ "$cut_count" -eq 0 ] || [ "$(verdict "$out/cut.log")" != "BENCH FAIL" ]; then
  echo "CUT-GATE FAIL: the scan run misses the cut test enable"
  exit 1
fi
echo "CUT-GATE PASS"
