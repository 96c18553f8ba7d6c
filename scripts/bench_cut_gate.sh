#!/usr/bin/env bash
# ============================================================================
# bench_cut_gate.sh : bench run with clock gate test enables cut
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

cut="${1:?usage: bench_cut_gate.sh PATH_TEXT [PLUSARGS...]}"
shift
plusargs=("$@")
[ ${#plusargs[@]} -gt 0 ] || plusargs=(+test=scan)
out=build/bench_cut_gate
mkdir -p "$out"

# design and bench files of design.json, with the kit's gate replaced
mapfile -t files < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$out/obj" --top-module ame_tb -o bench \
  -Itb -Irtl tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tests/cases/icg_test_enable_cut.sv \
  "${files[@]}" > "$out/build.log" 2>&1

"$out/obj/bench" "${plusargs[@]}" +cut_gate="$cut" +period_ns=0.96 > "$out/run.log" 2>&1 || true
echo "$(grep -c "test enable cut" "$out/run.log") test enables cut at $cut"
grep -m 10 "ERROR" "$out/run.log" || true
grep -E "^BENCH (PASS|FAIL)" "$out/run.log" | tail -1
tail -1 "$out/run.log" | grep -q "^BENCH PASS"
