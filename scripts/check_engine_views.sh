#!/usr/bin/env bash
# ============================================================================
# check_engine_views.sh : engine views equal those the top was built on
# ============================================================================
set -uo pipefail

if [ "$#" -lt 2 ]; then
  echo "usage: check_engine_views.sh TOP_STAMP_DIR VIEW..." >&2
  exit 2
fi
stamps="$1"
shift

final="${stamps}/6_final.sha256"
if [ ! -r "${final}" ]; then
  echo "FAIL ${final}: missing, so the views the top read are unknown"
  exit 1
fi

failures=0
for view in "$@"; do
  if [ ! -r "${view}" ]; then
    echo "FAIL ${view}: missing or unreadable"
    failures=$((failures + 1))
    continue
  fi
  digest=$(sha256sum < "${view}" | cut -d' ' -f1)

  # Each stamp names the view by the path that make gave the top
  read_by=$(awk -v path="${view}" '$1 == "file" && $2 == path { print FILENAME, $3 }' "${stamps}"/*.sha256)
  stages=$(printf '%s\n' "${read_by}" | grep -c . )
  differing=$(printf '%s\n' "${read_by}" | awk -v digest="${digest}" 'NF && $2 != digest { print $1 }')

  if ! printf '%s\n' "${read_by}" | grep -q "^${final} "; then
    echo "FAIL ${view}: not read by the top's final stage"
    failures=$((failures + 1))
  elif [ -n "${differing}" ]; then
    echo "FAIL ${view}: differs from the copy read by $(echo ${differing} | wc -w) of ${stages} top stages"
    printf '%s\n' ${differing} | head -3 | sed 's/^/    /'
    failures=$((failures + 1))
  else
    echo "PASS ${view}: read by ${stages} top stages, sha256 ${digest}"
  fi
done

if [ "${failures}" -ne 0 ]; then
  echo "check-engine-views: ${failures} of $# views failed"
  exit 1
fi
echo "check-engine-views: $# views are those the top was built on"
