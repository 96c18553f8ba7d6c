#!/usr/bin/env bash
# ============================================================================
# check_no_256x64.sh : fail on any netlist or LEF naming 256x64
# ============================================================================
set -uo pipefail

if [ "$#" -eq 0 ]; then
  echo "usage: check_no_256x64.sh FILE..." >&2
  exit 2
fi

withdrawn="fakeram[0-9]*_256x64"
failures=0

for file in "$@"; do
  if [ ! -r "${file}" ]; then
    echo "FAIL ${file}: missing or unreadable"
    failures=$((failures + 1))
    continue
  fi

  # Compressed views are searched as text
  hits=$(zgrep -nE "${withdrawn}" "${file}" | head -5)
  if [ -n "${hits}" ]; then
    echo "FAIL ${file}: names a withdrawn 256x64 macro"
    echo "${hits}" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
done

if [ "${failures}" -ne 0 ]; then
  echo "check-no-256x64: ${failures} of $# files failed"
  exit 1
fi
echo "check-no-256x64: $# files clean"
