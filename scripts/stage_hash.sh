#!/bin/sh
# ============================================================================
# stage_hash.sh
# Rewrites a stage stamp when its inputs' content changes
# ============================================================================

# Usage: stage_hash.sh STAMP FILE... (settings text in STAGE_SETTINGS)
# File names enter the hash relative to the checkout, so a fresh clone in
# another folder reuses the cached stages.

set -eu

stamp=$1
shift

digest=$(
  {
    for file in "$@"; do
      # The published slice views are named by absolute path
      printf '%s\n' "${file#"$PWD"/}"
      if [ -f "$file" ]; then
        cat "$file"
      else
        printf 'missing\n'
      fi
    done
    printf '%s\n' "${STAGE_SETTINGS:-}"
  } | sha256sum | cut -d ' ' -f 1
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  printf '%s\n' "$digest" > "$stamp"
  echo "stage inputs changed: $stamp"
fi
