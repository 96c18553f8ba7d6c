#!/usr/bin/env bash
# ============================================================================
# ci.sh : sign-off function checks, engine flow, early sign-off
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
  local name="$1"
  shift
  mkdir -p build/ci
  echo "=== ${name}: $*"
  if "$@" > "build/ci/${name}.log" 2>&1; then
    echo "ok   ${name}"
    passed=$((passed + 1))
  else
    echo "FAIL ${name} (build/ci/${name}.log)"
    tail -30 "build/ci/${name}.log"
    failed=$((failed + 1))
  fi
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF) " "build/ci/${name}.log" || true
}

# Own check that must fail on its bad input
expect_failure() {
  local name="$1"
  shift
  mkdir -p build/ci
  echo "=== ${name}: $* (must fail)"
  if "$@" > "build/ci/${name}.log" 2>&1; then
    echo "FAIL ${name}: passed on a bad input"
    failed=$((failed + 1))
  elif [ ! -s "build/ci/${name}.log" ]; then
    echo "FAIL ${name}: no output, so the failure was not the check's"
    failed=$((failed + 1))
  else
    echo "ok   ${name}"
    passed=$((passed + 1))
  fi
}

expect_failure no_256x64_bad_input scripts/check_no_256x64.sh tests/cases/netlist_with_256x64.v
expect_failure restore_bad_input  scripts/restore_latency.sh build/restore_bad -GCONTEXT_DELAY=1
expect_failure four_state_bad_input make four-state FOUR_STATE_ARGS=+core_reset_ns=0
expect_failure scan_shift_bad_input make scan-shift SCAN_NETLIST=tests/cases/scan_flop_without_enable.v
expect_failure scan_shift_top_bad_input make scan-shift-top SCAN_TOP_NETLIST=tests/cases/top_scan_flop_without_enable.v
expect_failure scan_trace_top_bad_input make scan-shift-top SCAN_TOP_NETLIST=tests/cases/top_scan_chain_across_clocks.v
expect_failure bank_map_top_bad_input make bank-map-top-bad-input

# Four-state simulation after both resets
step four_state      make four-state
step scan_cut_gate   make bench-cut-gate
step restore_latency make restore-latency
expect_failure lane_rate_bad_input make lane-rate RATE_TEST=table
step lane_rate       make lane-rate

# Function checks in the background, beside the flow below
function_started=$(date +%s)
signoff run signoff/ame_top.toml --only lock,design,bench,coverage,mutants --out build/ci/so_function_top \
  > build/ci/function_top.log 2>&1 &
function_top_pid=$!
signoff run signoff/ame_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/so_function_engine \
  > build/ci/function_engine.log 2>&1 &
function_engine_pid=$!

# Engine flow through global placement, with its checks
step platform        make platform
expect_failure channels_bad_input make check-channels-bad-input
# The IR bad input must fail on a measured drop, not on a broken run.
expect_failure ir_bad_input make check-ir-bad-input
step ir_bad_input_measured grep -qE "^FAIL (VDD|VSS) worst drop" build/ci/ir_bad_input.log
step engine_gpl      make PLACE_QUICK=1 build/flow/ame_engine/3_gpl.odb
step rtl_lockstep    make rtl-lockstep
expect_failure rtl_lockstep_bad_input make rtl-lockstep-bad-input
step no_256x64       make check-no-256x64
step floorplan       make PLACE_QUICK=1 check-floorplan-engine-gpl
step scan_shift      make PLACE_QUICK=1 SCAN_ODB=build/flow/ame_engine/3_gpl.odb scan-shift

# Early sign-off of both levels
step synth_top       make synth-top
step early_engine    signoff run signoff/ame_engine.toml --early build/flow/ame_engine/3_gpl.odb
step early_top       signoff run signoff/ame_top.toml --early build/flow/ame_top/1_synth.v

# Function check results
collect() {
  local name="$1"
  local pid="$2"
  echo "=== ${name}: signoff run --only lock,design,bench,coverage,mutants"
  if wait "${pid}"; then
    echo "ok   ${name}"
    passed=$((passed + 1))
  else
    echo "FAIL ${name} (build/ci/${name}.log)"
    tail -30 "build/ci/${name}.log"
    failed=$((failed + 1))
  fi
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF) " "build/ci/${name}.log" || true
}
collect function_top    "${function_top_pid}"
collect function_engine "${function_engine_pid}"
echo "function checks took $(( $(date +%s) - function_started )) s"

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
