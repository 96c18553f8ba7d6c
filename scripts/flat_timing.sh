#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing sessions by corner and mode
# ============================================================================
set -u -o pipefail

out_dir=$1
root=$(cd "$(dirname "$0")/.." && pwd)
sessions="WC:func WC:scan_shift BC:func BC:scan_shift"
failures=()

mkdir -p "$out_dir"

# ----------------------------------------------------------------------------
# One sta session a corner and mode
# ----------------------------------------------------------------------------
for session in $sessions; do
  corner=${session%%:*}
  mode=${session#*:}
  report_dir=$out_dir/${corner}_$mode
  rm -rf "$report_dir"
  mkdir -p "$report_dir"
  echo "flat timing: $corner $mode"
  start=$SECONDS
  CORNER=$corner MODE=$mode REPORT_DIR=$report_dir FLOW_ROOT=$root \
    sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$report_dir/sta.log" 2>&1
  status=$?
  grep -E '^(FLAT|FAIL) ' "$report_dir/sta.log"
  echo "flat timing: $corner $mode took $((SECONDS - start)) s, sta exit $status"
  if [ $status -ne 0 ]; then
    failures+=("$corner $mode: sta exit $status (see $report_dir/sta.log)")
  fi
done

# ----------------------------------------------------------------------------
# Summaries
# ----------------------------------------------------------------------------
number='-?[0-9]+(\.[0-9]+)?'
for session in $sessions; do
  corner=${session%%:*}
  mode=${session#*:}
  summary=$out_dir/${corner}_$mode/summary.txt
  tag="$corner $mode"
  if [ ! -s "$summary" ]; then
    failures+=("$tag: no summary")
    continue
  fi

  done_seen=0
  failed=0
  slacks=0
  while IFS= read -r line; do
    if [[ $line =~ ^FAIL\ (.*)$ ]]; then
      failures+=("${BASH_REMATCH[1]}")
      failed=1
    elif [[ $line == "DONE $tag" ]]; then
      done_seen=1
    elif [[ $line =~ ^"$tag "linked\ u_engine[0-3]\ ame_engine\ cells\ [0-9]+$ ]]; then
      :
    elif [[ $line =~ ^"$tag "reference\ (core_clk|fabric_clk)\ [^\ ]+$ ]]; then
      :
    elif [[ $line =~ ^"$tag "unconstrained\ [0-9]+$ ]]; then
      :
    elif [[ $line =~ ^"$tag "annotation\ unannotated\ [0-9]+\ partial\ [0-9]+\ without_load\ [0-9]+$ ]]; then
      :
    elif [[ $line =~ ^"$tag "(setup|hold)\ wns\ ($number)\ tns\ ($number)$ ]]; then
      check=${BASH_REMATCH[1]}
      wns=${BASH_REMATCH[2]}
      slacks=$((slacks + 1))
      if [[ $wns == -* ]]; then
        failures+=("$tag: $check WNS $wns ps")
      fi
    elif [[ $line =~ ^"$tag "cross\ (setup|hold)\ (into|out_of)\ [0-9]+\ slack\ ($number)\ from\ [^\ ]+\ to\ [^\ ]+$ ]]; then
      check=${BASH_REMATCH[1]}
      direction=${BASH_REMATCH[2]}
      slack=${BASH_REMATCH[3]}
      if [[ $slack == -* ]]; then
        failures+=("$tag: $check path $direction an engine at $slack ps")
      fi
    else
      failures+=("$tag: unparsed summary line: $line")
    fi
  done < "$summary"

  # Setup and hold at WC, hold alone at BC
  expected=$([ "$corner" = WC ] && echo 2 || echo 1)
  if [ $done_seen -eq 0 ] && [ $failed -eq 0 ]; then
    failures+=("$tag: session did not finish")
  elif [ $done_seen -eq 1 ] && [ $slacks -ne $expected ]; then
    failures+=("$tag: $slacks slack lines, $expected expected")
  fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ ${#failures[@]} -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "FAIL $failure"
  done
  echo "flat timing: FAIL (${#failures[@]} failures)"
  exit 1
fi
echo "flat timing: PASS"
