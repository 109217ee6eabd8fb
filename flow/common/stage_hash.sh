#!/bin/bash
# Usage: stage_hash.sh HASH_FILE INPUT...
# Each input is a file, hashed by its content, or a NAME=VALUE setting. The
# hash file is rewritten only when the digest changes, so make reruns a stage
# on a change of content and never on a change of date alone.
set -euo pipefail

hash_file=$1
shift

digest=$(
  for input in "$@"; do
    if [ -f "$input" ]; then
      printf '%s ' "$input"
      sha256sum < "$input"
    else
      case $input in
        *=*) printf '%s\n' "$input" ;;
        *) echo "stage_hash.sh: no file $input" >&2; exit 1 ;;
      esac
    fi
  done | sha256sum | cut -d' ' -f1
)

if [ ! -f "$hash_file" ] || [ "$(cat "$hash_file")" != "$digest" ]; then
  mkdir -p "$(dirname "$hash_file")"
  echo "$digest" > "$hash_file"
fi
