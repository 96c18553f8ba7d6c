#!/bin/bash
# ============================================================================
# restore_latency.sh : build and run the restore latency testbench
# ============================================================================
# usage: scripts/restore_latency.sh OUT_DIR [--netlist NETLIST] [verilator options]
set -o pipefail

out=$1
shift
netlist=
if [ "$1" = "--netlist" ]; then
  netlist=$2
  shift 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
start=${SECONDS}

rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Design: RTL, or a final netlist on the kit's cell models
# ============================================================================
if [ -z "$netlist" ]; then
  design=("$root"/rtl/ame_pkg.sv $(ls "$root"/rtl/*.sv | grep -v ame_pkg.sv))
else
  if [ ! -r "$netlist" ]; then
    echo "FAIL: no netlist $netlist"
    exit 1
  fi
  cells=${PLATFORM_DIR:-$root/build/platform/asap7}/verilog/stdcell
  for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    if [ ! -r "$cells/asap7sc7p5t_$file.v" ]; then
      echo "FAIL: no cell models $cells/asap7sc7p5t_$file.v"
      exit 1
    fi
  done

  # The kit ships Verilog for its RVT cells only, and LVT and SLVT cells
  # have the same function, so the netlist's copy is mapped onto RVT.
  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "$netlist" > "$out/netlist_rvt.v"
  slots=$(sed -n 's/.*SEGMENT_SLOTS *= *\([0-9]*\);.*/\1/p' "$root/rtl/ame_pkg.sv")
  python3 "$root/scripts/restore_probes.py" "$out/netlist_rvt.v" --slots "$slots" > "$out/restore_probes.svh" \
    || { echo "FAIL: entry flags not found in $netlist"; exit 1; }

  # The project's models of the clock gate and the scan flop replace the
  # kit's, which are filtered out of its file.
  awk '/^module (ICG|SDFHx1_)/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_cells.v"
  design=("$root"/rtl/ame_pkg.sv "$out/netlist_rvt.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
          "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
          "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$out/seq_cells.v" "$root"/tb/models/SDFHx1_ASAP7_75t_R.sv
          -DGATE_LEVEL -I"$out" --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
fi

# ============================================================================
# Build and run
# ============================================================================
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
  --Mdir "$out/obj" --top-module ame_restore_tb -o restore_tb "$@" \
  "${design[@]}" \
  "$root"/tb/models/fakeram7_256x32.sv "$root"/tb/models/ICGx1_ASAP7_75t_R.sv \
  "$root"/tb/restore/ame_restore_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo FAIL; exit 1; }
echo "built in $((SECONDS - start)) s"

"$out/obj/restore_tb" +verilator+seed+1 2>&1 | tee "$out/run.log"
status=$?
echo "run ended after $((SECONDS - start)) s"
last=$(grep -v '^-' "$out/run.log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "PASS" ]; then
  exit 1
fi
