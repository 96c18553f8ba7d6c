#!/usr/bin/env bash
# ============================================================================
# make_platform.sh : run-time ASAP7 platform copy without 256x64
# ============================================================================
set -euo pipefail

source_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
target_dir="${1:?usage: make_platform.sh TARGET_DIR}"
withdrawn="fakeram[0-9]*_256x64"

# Fresh copy
rm -rf "${target_dir}.partial"
mkdir -p "$(dirname "${target_dir}")"
cp -a "${source_dir}" "${target_dir}.partial"

# Withdrawn macro views
find "${target_dir}.partial" -regextype posix-extended \
  -regex ".*/fakeram[0-9]*_256x64[^/]*" -print -delete

# List entries that still name it
{ grep -rlE "${withdrawn}" "${target_dir}.partial" || true; } | while read -r listed; do
  echo "removing entries from ${listed}"
  sed -i -E "/${withdrawn}/d" "${listed}"
done

rm -rf "${target_dir}"
mv "${target_dir}.partial" "${target_dir}"
echo "platform copy ready in ${target_dir}"
