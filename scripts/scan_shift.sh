#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift of a placed engine or top netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Engine chains 0 to 7 by default, or with --top the top's own chains 32
# to 39 with the engines as black boxes
level=engine
if [ "${1:-}" = "--top" ]; then
  level=top
  shift
fi
if [ "$#" -lt 1 ]; then
  echo "usage: scan_shift.sh [--top] NETLIST [PLUSARG...]" >&2
  exit 2
fi
netlist="$1"
shift

if [ "${level}" = "top" ]; then
  work=build/scan_shift_top
  bench=ame_top_scan_shift_tb
  trace_args=(--first 32 --chains 8)
  models=(tb/models/fakeram_256x128.sv tb/models/ame_engine_shell.sv)
else
  work=build/scan_shift
  bench=ame_scan_shift_tb
  trace_args=(--chains 8)
  models=(tb/models/fakeram7_256x32.sv)
fi
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "${work}"
start=${SECONDS}

if [ ! -r "${netlist}" ]; then
  echo "SCAN-SHIFT FAIL: no netlist ${netlist}"
  exit 1
fi

# ============================================================================
# Chains in the netlist
# ============================================================================
python3 scripts/trace_scan_chains.py "${trace_args[@]}" "${netlist}" | tee "${work}/chains.txt"
if grep -q "^TRACE FAIL" "${work}/chains.txt"; then
  echo "SCAN-SHIFT FAIL: chains do not trace (${work}/chains.txt)"
  exit 1
fi
expected=$(awk '$1 == "chain" { printf " +length%s=%s +inversions%s=%s", $2, $4, $2, $6 }' "${work}/chains.txt")

# ============================================================================
# Cell models
# ============================================================================
# The kit ships Verilog for its RVT cells only. LVT and SLVT cells have the
# same function, so the netlist's copy is mapped onto the RVT names.
sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "${netlist}" > "${work}/netlist_rvt.v"

# The project's clock gate model replaces the kit's ICG cells, which are
# filtered out of the kit's file as it is read.
if ! iverilog -g2012 -o "${work}/${bench}.vvp" -s "${bench}" \
    "tb/${bench}.sv" "${work}/netlist_rvt.v" \
    "${models[@]}" tb/models/ICGx1_ASAP7_75t_R.sv \
    "${cells}/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "${cells}/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "${cells}/asap7sc7p5t_OA_RVT_TT_201020.v" \
    "${cells}/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "${cells}/empty.v" \
    <(awk '/^module ICG/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
        "${cells}/asap7sc7p5t_SEQ_RVT_TT_220101.v") \
    > "${work}/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "${work}/compile.log" | head -20
  echo "SCAN-SHIFT FAIL: compile error (${work}/compile.log)"
  exit 1
fi
echo "compiled in $((SECONDS - start)) s"

# ============================================================================
# Shift
# ============================================================================
# Plusargs given here come first, so they override the traced values.
vvp -n "${work}/${bench}.vvp" "$@" ${expected} > "${work}/run.log" 2>&1
grep -E "^(NOTE|chain|SCAN-SHIFT)" "${work}/run.log"
echo "elapsed $((SECONDS - start)) s"

grep -q "^SCAN-SHIFT PASS$" "${work}/run.log" || {
  grep -q "^SCAN-SHIFT FAIL" "${work}/run.log" || echo "SCAN-SHIFT FAIL: no verdict (${work}/run.log)"
  exit 1
}
