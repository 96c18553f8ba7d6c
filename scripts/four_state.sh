#!/usr/bin/env bash
# ============================================================================
# four_state.sh : four-state reset simulation of ame_top in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/four_state
mkdir -p "${work}"

# RTL from the design's own file list, with the macro and clock gate models
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

start=${SECONDS}

# Icarus has no concurrent assertions, so they are skipped here. Its
# warnings on constant selects in always_comb only widen sensitivity.
if ! iverilog -g2012 -gsupported-assertions -o "${work}/ame_four_state_tb.vvp" \
    -s ame_four_state_tb ${rtl} tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/ame_four_state_tb.sv \
    > "${work}/compile.log" 2>&1; then
  grep -v "constant selects in always_" "${work}/compile.log" | head -20
  echo "FOUR-STATE FAIL: compile error (${work}/compile.log)"
  exit 1
fi

vvp -n "${work}/ame_four_state_tb.vvp" "$@" > "${work}/run.log" 2>&1
grep -E "^(NOTE|UNKNOWN|FOUR-STATE)" "${work}/run.log"
echo "elapsed $((SECONDS - start)) s"

# A run without a verdict line fails.
grep -q "^FOUR-STATE PASS$" "${work}/run.log" || {
  grep -q "^FOUR-STATE FAIL" "${work}/run.log" || echo "FOUR-STATE FAIL: no verdict (${work}/run.log)"
  exit 1
}
