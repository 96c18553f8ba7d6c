#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content hash of a stage's inputs, rewritten on change
# ============================================================================
set -euo pipefail

stamp="${1:?usage: stamp.sh STAMP [--text STRING]... FILE...}"
shift

digest_inputs() {
  while [ "$#" -gt 0 ]; do
    if [ "$1" = "--text" ]; then
      printf 'text %s\n' "$2"
      shift 2
      continue
    fi
    if [ ! -f "$1" ]; then
      echo "stamp.sh: input $1 is missing" >&2
      return 1
    fi
    printf 'file %s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)"
    shift
  done
}

listing=$(digest_inputs "$@")
digest=$(printf '%s\n' "${listing}" | sha256sum | cut -d' ' -f1)

# The stamp's date moves only when the digest does, so make follows content
if [ -f "${stamp}" ] && [ "$(head -1 "${stamp}")" = "${digest}" ]; then
  exit 0
fi
mkdir -p "$(dirname "${stamp}")"
printf '%s\n%s\n' "${digest}" "${listing}" > "${stamp}"
echo "inputs changed: ${stamp}"
