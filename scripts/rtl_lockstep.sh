#!/bin/bash
# ============================================================================
# rtl_lockstep.sh : HTTP scanner RTL and netlist in lockstep from reset
# ============================================================================
# usage: scripts/rtl_lockstep.sh OUT_DIR NETLIST [--break]
set -o pipefail

out=$1
netlist=$2
broken=$3
root=$(cd "$(dirname "$0")/.." && pwd)
start=${SECONDS}

if [ -z "$out" ] || [ -z "$netlist" ]; then
  echo "FAIL: usage: scripts/rtl_lockstep.sh OUT_DIR NETLIST [--break]"
  exit 1
fi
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

rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Scanner modules of the netlist
# ============================================================================
# LVT and SLVT cells are mapped onto the RVT models, which have the same
# function. --break turns every twentieth NAND2 of the scanner into a NOR2,
# the bad input on which the check must fail.
python3 - "$netlist" "$out/scanner_netlist.v" "$broken" <<'PY' || { echo "FAIL: no HTTP scanner in $netlist"; exit 1; }
import re
import sys

source, target, broken = sys.argv[1], sys.argv[2], sys.argv[3]
modules = re.split(r"(?m)^(?=module )", open(source).read())
kept = [text for text in modules
        if text.startswith("module") and "$ame_engine.u_http_scanner" in text.split("(")[0]]
scanner = [index for index, text in enumerate(kept)
           if text.split("(")[0].strip() == "module \\ame_http_scanner$ame_engine.u_http_scanner"]
if not scanner:
    sys.exit(1)
text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", "\n".join(kept))
if broken == "--break":
    head = text.index("module \\ame_http_scanner$ame_engine.u_http_scanner ")
    tail = text.index("endmodule", head)
    body = text[head:tail].split("NAND2x1_ASAP7_75t_R")
    body = "".join(part + ("NOR2x1_ASAP7_75t_R" if index % 20 == 0 else "NAND2x1_ASAP7_75t_R")
                   for index, part in enumerate(body[:-1])) + body[-1]
    text = text[:head] + body + text[tail:]
open(target, "w").write(text)
print(f"{len(kept)} modules of the scanner taken from {source}")
PY

# The project's models of the clock gate and the flops replace the kit's
awk '/^module (ICG|SDFHx1_|DFFHQNx1_)/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/seq_cells.v"

# ============================================================================
# Build
# ============================================================================
# The RTL's assertions hold for the engine's inputs only, and the stimulus
# here is free, so they are left out.
verilator --binary --timing --no-assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial 0 --x-assign 0 -j 2 \
  --Mdir "$out/obj" --top-module ame_lockstep_tb -o lockstep_tb \
  "$root"/rtl/ame_pkg.sv $(ls "$root"/rtl/*.sv | grep -v ame_pkg.sv) \
  "$out/scanner_netlist.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$out/seq_cells.v" \
  "$root"/tb/models/SDFHx1_ASAP7_75t_R.sv "$root"/tb/models/DFFHQNx1_ASAP7_75t_R.sv \
  "$root"/tb/models/ICGx1_ASAP7_75t_R.sv "$root"/tb/models/fakeram7_256x32.sv \
  "$root"/tb/ame_lockstep_tb.sv --MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL: build"; exit 1; }
echo "built in $((SECONDS - start)) s"

# ============================================================================
# Runs
# ============================================================================
status=0
for run in "0 1" "1 2" "2 3"; do
  set -- $run
  "$out/obj/lockstep_tb" +mode=$1 +seed=$2 +cycles=${LOCKSTEP_CYCLES:-500000} > "$out/run_$1.log" 2>&1
  grep -v '^-' "$out/run_$1.log" | grep -v "^LOCKSTEP" | tail -11
  if [ "$(grep -v '^-' "$out/run_$1.log" | tail -1)" != "LOCKSTEP PASS" ]; then
    status=1
  fi
done
echo "ran in $((SECONDS - start)) s"
if [ $status -ne 0 ]; then
  echo "FAIL: the netlist's HTTP scanner differs from the RTL"
  exit 1
fi
echo "PASS: the netlist's HTTP scanner follows the RTL in every run"
